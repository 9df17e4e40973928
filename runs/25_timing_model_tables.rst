============================================================
Timing models: the writer's miss and tables from flat timing
============================================================

Release 1.2's model check failed on one figure: the grade's FF model gave
``l2_evict_ready`` +202.46 ps of setup slack where flat timing gave +200.25
ps, 2.21 ps apart against the check's 2.00 ps (runs 22 and 23). This run found
the cause, changed how the models are made, and checked the models of all
three releases again. No layout changed: the routed databases and
parasitics are those of runs 21 to 23 (final DEFs f3f6c857, a5ac7a94 and
34ae3a33), and the model writer's files of this run are byte for byte the
released 1.2 models (md5 a6895b7b, 7d3c99d5, 3b3c6fc5 for release 1.0 at SS,
TT and FF; 9309d943, fd96bc84, e2a221c4 for release 1.1; 0073a023,
081c9b6b, 66ab8c95 for the grade).

The facts
=========

``make model-arc-facts-grade`` (``scripts/model_arc_facts.tcl``) reads the
grade's routed layout and parasitics at one corner, with the views'
functional constraints, no driving cell, no clock uncertainty and an input
delay of 0 on the port. At every index point of the writer's tables for
``l2_evict_ready`` (clock slew on ``clk``, data slew on the port, both by
``set_input_transition``) it prints the writer's value and the flat value of
each endpoint: setup = period - slack, hold = - slack. The first and last
index points at each corner (ps); every index point of the four tables at
both corners, as routed and with the arcs below disabled, is in
``runs/25_facts/`` as the script wrote it:

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - data edge
     - clock / data slew
     - writer
     - ``eq_count[1]``
     - ``eq_count[2]``
     - port's worst endpoint
   * - FF
     - setup
     - rise
     - 0 / 0
     - 57.68
     - **59.79**
     - 57.68
     - 59.79
   * - FF
     - setup
     - rise
     - 317.8 / 319.4
     - 55.46
     - **57.65**
     - 55.55
     - 57.65
   * - FF
     - setup
     - fall
     - 0 / 0
     - 50.87
     - 47.40
     - 50.87
     - 50.87
   * - FF
     - hold
     - rise
     - 0 / 0
     - 101.87
     - 50.76
     - 42.79
     - 101.87
   * - SS
     - setup
     - rise
     - 0 / 0
     - 127.28
     - **127.64**
     - 124.73
     - 127.64
   * - SS
     - setup
     - fall
     - 0 / 0
     - 113.22
     - 108.18
     - 111.25
     - 113.22
   * - SS
     - hold
     - rise
     - 0 / 0
     - 131.27
     - 54.66
     - 46.99
     - 131.27

Over all 64 index points of each table, flat timing of the port's worst
endpoint exceeds the writer's setup value on the rising data edge by up to
2.20 ps at FF and 0.44 ps at SS, always at ``eq_count[1]``; on the falling
edge and for hold the writer's value is the port's worst within 0.09 ps.
The hold values of both counter bits lie 50 to 84 ps under the port's hold,
which another endpoint sets.

What differs between the two endpoints, from the setup reports at FF, clock
and data slew 0, data rising at the port::

  Endpoint: u_fill.eq_count[1]$_SDFF_PP0_
            9.352    0.139  142.411 v _096359_/CI (FAx1_ASAP7_75t_SL)
   1.940   37.948   16.674  159.085 ^ _096359_/CON (FAx1_ASAP7_75t_SL)
   0.676   22.855    7.966  167.051 v _096359_/SN (FAx1_ASAP7_75t_SL)
            6.419    0.050  181.977 v u_fill.eq_count[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
  10.991   12.993   12.382 1130.864 ^ clkbuf_leaf_25_clock_south_east_net/Y (BUFx6f_ASAP7_75t_SL)
           13.086    0.595 1131.458 ^ u_fill.eq_count[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                     0.000 1131.458   clock reconvergence pessimism
                    -9.271 1122.187   library setup time
                            940.210   slack (MET)
  Endpoint: u_fill.eq_count[2]$_SDFF_PP0_
            9.352    0.139  142.411 v _096359_/CI (FAx1_ASAP7_75t_SL)
   1.940   37.948   16.674  159.085 ^ _096359_/CON (FAx1_ASAP7_75t_SL)
           15.396    0.052  179.367 v u_fill.eq_count[2]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L)
  10.991   12.993   12.382 1130.864 ^ clkbuf_leaf_25_clock_south_east_net/Y (BUFx6f_ASAP7_75t_SL)
           13.159    0.776 1131.640 ^ u_fill.eq_count[2]$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_L)
                     0.000 1131.640   clock reconvergence pessimism
                    -9.957 1121.683   library setup time
                            942.316   slack (MET)

- Capture clock: the same path to the same leaf buffer
  (``clkbuf_leaf_25_clock_south_east_net``), arriving 1131.458 and 1131.640
  ps, with the same early and late derates (0.95 and 1.05 on cells and nets,
  from the views' constraints) on every shared stage.
- CRPR: 0.000 on both. A path from an input port shares no clock path with
  its capture clock.
- Data edge: the rising port gives a falling D at both flops.
- Setup time: 9.271 ps (SDFHx1, D slew 6.4 ps) and 9.957 ps (SDFHx3, D slew
  15.4 ps), each the table point of its own flop.
- Data path: both run through the same full adder ``_096359_`` to its carry
  output CON. ``eq_count[2]`` leaves CON for other cells. ``eq_count[1]``
  takes the adder's own arc from CON to its sum output SN, a timing arc
  whose start is an output pin of the same cell (ASAP7's FAx1 gives SN arcs
  from A, B, CI and from CON).
- One path per endpoint or per port and edge: with the CON-to-SN arc of all
  699 full adders disabled (``set_disable_timing``), the same sweep gives
  ``eq_count[1]`` 2.32 ps under the writer's value at FF, and the port's
  worst endpoint matches the writer's value within 0.09 ps at every index
  point and both corners. The writer keeps the worst path per port and data
  edge over the paths that it finds, and does not find the path through the
  CON-to-SN arc.

``make probe-model-writer`` (``tests/probes/adder_model.tcl``) reduces this
to one FAx1 whose CON drives 20 fF, between input ports and a flop, at FF:

::

  flat  ci rising, setup value 108.51 ps (worst path)
  flat  ci rising, setup value 108.51 ps (path through CI to CON to SN)
  flat  ci rising, setup value 33.01 ps (path from CI to SN with the arc from CON to SN disabled)
  model ci rising, setup value 34.63 ps (first index point)
  DIFFER by 73.88 ps: the model leaves out the path through CON

OpenSTA's own reader drops these arcs when it reads the kit's Liberty
("timing group from output port", warning 1212), so OpenROAD's model writer
cannot serve in its place either; the router's timer follows them.

The same comparison at the first index point for every input of the grade's
FF model (an exploratory session, not kept as a script) found three
optimistic arcs, each through a full adder's CON-to-SN arc: the setup of
``l2_evict_ready`` rising (2.11 ps), and the hold of ``tex_req_valid``
rising (4.36 ps) and ``l2_req_ready`` falling (3.30 ps). The check did not
see the last two, since it compares each group's worst port only.

The fix
=======

The writer has no setting for it: its options are the scene or corner and
the library and cell names. No change to what the views' session reads or
sets makes it follow the arc without changing the timing it models. The
project therefore fills the tables itself: ``flow/views_tables.tcl``,
sourced by ``flow/views.tcl`` in each corner's session after the writer,
keeps the writer's model as the frame (header, templates and index points,
pins, capacitances, limits, the clock pins' pulse width, minimum period and
tree latency) and fills every setup, hold and clock-to-output table again
from flat timing of the routed layout at the table's own index points:
setup = period - slack and hold = - slack at input delay 0 without
uncertainty, with the constraints' derates; clock-to-output = the latest or
earliest arrival at the port without derates, at each clock slew and load;
output transition = the port's slew at each load. The tables keep their
index points; the arcs' content changes where the writer missed a path.
The writer's minimum period for ``clk`` at FF (558.42 ps) equals
``report_clock_min_period`` of the same session, so that figure is kept.
The step fails on a port with a path but no arc, on a table it cannot read
and on a timing type it does not fill (``make views-tables-cases``).

One session a corner takes 11 to 15 s. Against the writer's values
(largest change per arc, from the views logs):

.. list-table::
   :header-rows: 1

   * - release
     - setup
     - hold
     - clock-to-output, late
     - clock-to-output, early
   * - 1.0 (SS, TT, FF)
     - +3.24 to +3.28 ps at ``rast_data[17]``
     - +2.83 to +3.79 ps at ``tex_req_valid``
     - -0.04 to -1.01 ps
     - -0.01 to +0.11 ps
   * - 1.1
     - +3.22 to +3.29 ps at ``rast_data[17]``
     - +3.20 to +3.78 ps at ``tex_req_valid``
     - -0.04 to -1.01 ps
     - -0.01 to +0.11 ps
   * - 1.2 (grade)
     - +2.20 ps at ``l2_evict_ready`` (FF)
     - +4.36 ps at ``tex_req_valid``, +3.30 at ``l2_req_ready`` (FF)
     - -0.06 to -0.48 ps
     - -0.01 to +0.12 ps

A positive change is a value the writer had too small: an optimistic
setup or hold arc. The writer's late clock-to-output values were 0.04 to
1.01 ps above flat timing at every table point (the most at SS), for a
cause not found; the new tables give flat timing's value there. The
ranges of the last two columns are over every table point of the three
corners (``make`` rebuilds the writer's model beside the new one, in
``model_writer/`` of each views folder).

The model check
===============

``make check-timing-models`` on each release's new views, the same check
and tolerance as before (2.00 ps or 1%, both directions, every group, SS and
FF), against its run on the released views in run 23's clean clone. Model
figure less flat figure, worst port of each group:

.. list-table::
   :header-rows: 1

   * - group, corner
     - 1.2 setup, before / after
     - 1.2 hold
     - 1.2 clock-to-output
     - 1.0 setup
     - 1.0 hold
     - 1.0 clock-to-output
   * - west SS
     - +0.07 / +0.05
     - -0.13 / -0.13
     - +0.48 / +0.09
     - +0.05 / +0.03
     - -0.14 / -0.14
     - +0.45 / +0.08
   * - east SS
     - -0.06 / +0.00
     - -0.05 / -0.02
     - +0.42 / +0.10
     - +0.05 / +0.02
     - -0.13 / -0.13
     - +0.53 / +0.07
   * - north SS
     - +0.40 / -0.03
     - -0.10 / -0.10
     - +0.29 / -0.09
     - +0.04 / -0.02
     - -0.12 / -0.12
     - +0.79 / -0.26
   * - south SS
     - -0.44 / -0.19
     - -0.25 / -0.25
     - +0.44 / +0.19
     - -0.28 / -0.12
     - -0.17 / -0.17
     - +0.28 / +0.12
   * - scan/reset SS
     - -0.45 / -0.16
     - -0.13 / -0.13
     - +0.45 / +0.16
     - -0.43 / -0.12
     - -0.17 / -0.17
     - +0.43 / +0.12
   * - west FF
     - +0.14 / +0.11
     - -0.20 / -0.20
     - +0.49 / +0.04
     - +0.12 / +0.10
     - -0.20 / -0.20
     - +0.48 / +0.04
   * - east FF
     - +0.08 / +0.09
     - -0.05 / -0.05
     - +0.40 / -0.00
     - +0.11 / +0.07
     - -0.19 / -0.19
     - +0.51 / +0.05
   * - north FF
     - **+2.21 / +0.01**
     - -0.18 / -0.18
     - +0.35 / -0.11
     - +0.11 / +0.04
     - -0.19 / -0.19
     - +0.51 / +0.05
   * - south FF
     - -0.58 / -0.42
     - -0.43 / -0.43
     - +0.58 / +0.42
     - -0.37 / -0.23
     - -0.25 / -0.25
     - +0.37 / +0.23
   * - scan/reset FF
     - -0.37 / +0.06
     - -0.43 / -0.43
     - +0.37 / -0.06
     - -0.56 / -0.08
     - -0.25 / -0.25
     - +0.56 / +0.08

A positive setup or hold difference is optimistic, a positive
clock-to-output difference pessimistic. Release 1.1's figures equal release
1.0's within 0.01 ps but for east SS clock-to-output (564.19 against
564.14 ps before, the same differences). All three checks now end ``PASS
timing models``; before, the grade's failed on north FF. The check's bad
cases are still rejected (seven of seven, ``make
check-timing-models-cases``).

Port by port
============

The check compares each group's worst figure. ``scripts/model_differences.py``
reads the same figure files port by port (most optimistic and most
pessimistic port of each group and corner, over setup slack, hold slack and
clock-to-output; positive is optimistic):

::

  views          group       corner  most optimistic (ps)  port, figure                        most pessimistic (ps)  port, figure
  1.2 released   north       FF                     +2.21  l2_evict_ready, setup                               -0.60  l2_req_tile[0], clock-to-output
  1.2 now        north       FF                     +0.12  l2_req_valid, setup                                 -0.24  l2_fill_valid, setup
  1.2 now        south       FF                     +0.36  reg_ack, hold                                       -0.49  reg_rdata[25], setup
  1.2 now        north       SS                     +0.25  l2_req_tile[5], setup                               -0.21  l2_req_tile[2], hold
  1.0 released   west        SS                     +3.27  rast_data[17], hold                                 -2.62  rast_data[17], setup
  1.0 now        west        SS                     +3.27  rast_data[17], hold                                 -5.66  rast_data[17], setup
  1.0 now        west        FF                     +2.93  rast_data[17], hold                                 -5.56  rast_data[17], setup
  1.1 now        west        SS                     +3.27  rast_data[17], hold                                 -5.65  rast_data[17], setup

On the grade every port is within 0.36 ps optimistic and 0.49 ps
pessimistic at both corners. On releases 1.0 and 1.1 one port stands out,
``rast_data[17]``, whose model pin carries 9.71 fF at FF (its neighbours
about 8): at the check's driver the model's hold is 3.27 ps (SS) and 2.93 ps
(FF) optimistic and its setup 5.6 ps pessimistic. The tables match flat
timing at their index points; the gap comes from the top's driver seeing
the port's net as a lumped pin capacitance where flat timing sees its
resistance, which makes the driver slower and the pin's slew larger in the
model. The released models had the same hold gap and a setup arc 3.3 ps too
small that hid the setup gap. The check, which compares group worsts,
passes; the port is listed as a known limit of releases 1.0 and 1.1 in the
Integration notes.

Commands
========

The views' model files were rebuilt by ``make`` (their content sums include
the new step), each corner in a session of 4 threads, for release 1.0
(``build/views``), release 1.1 (``VIEWS_DIR=build/eco1/views
VIEW_RESULTS=build/eco1/layout``) and the grade (the grade's variables, as
``make views-grade`` passes them). Then, for each release, ``make
check-timing-models`` with the same variables; ``make
check-timing-models-cases`` and ``make views-tables-cases`` on release 1.0's
views; ``make model-arc-facts`` with the grade's variables (since then
``make model-arc-facts-grade``); ``make probe-model-writer``; and
``scripts/model_differences.py`` on the three check folders of this run and
of run 23's clean clone. The model step is commit 9c5a687; the probe, the
facts target and the per-port table are commit 7a6c6c6.
