==========================
ECO 1: the counter freeze
==========================

ECO 1 adds CONTROL.FREEZE, which stops the seven counters so that software
can read a consistent set (Interface, Registers and Counters). Release 1.0
stays as it is. The RTL and bench change is ``eco/freeze.patch``, applied to a
copy by ``make eco-src``, and the layout change is three stages on release
1.0's routed database: ``flow/eco1_edit.tcl``,
``flow/eco1_repair.tcl`` and ``flow/eco1_final.tcl``. The copy is synthesized
alone, as the reference of the equivalence checks. The release 1.0 database
that the stages read was rebuilt by ``make`` from release 1.0's RTL and
scripts, and its final DEF is identical by checksum to that of runs 16 and 17
(md5 f3f6c857). The ECO's final DEF has md5 a5ac7a94.

Goals
=====

The patch adds one register, an address decode, its next-state logic, seven
gates into the counters and a read-back gate. From that the goals in
``signoff/dsfb_eco1.toml`` were set before the first layout run: at most 40 cells
added, none removed or moved, and at most 120 nets rerouted.

The edit
========

The logic is written by hand into the database, since no tool computes a
functional patch. The script finds every object by its register name:

- FREEZE (``u_csr.freeze$_SDFFE_PP0P_``, the name synthesis gives it from the
  patched RTL) is a scan flop on the clock leaf of the CONTROL read-back
  register ``u_csr.read_hold[1]``, with its scan enable, and goes ahead of it
  in scan chain 11, which grows from 936 to 937 flops and now inverts.
- The decode of an access to CONTROL reads the register port's held address,
  the synchronized request, the acknowledge and the core reset. The reset is
  taken from the true-polarity leaf of its buffer tree nearest the read-back
  register (8.7 um).
- Each registered counter event reaches its counter through an OR with
  FREEZE, since the event register's output is inverted. Its scan chain keeps
  the register's own output.
- CONTROL read 0 in bit 1 before, so FREEZE is ORed into the read-back
  register's input for an access to CONTROL.

This came to 21 cells and 45 touched nets (``runs/images/19_eco1_cells.png``,
written by ``make eco-image`` from this run's layout, marks them), 24 of them routed nets that lost
their wires. Every standing cell was locked while the new ones were
legalized (largest move 0.7 um). The fillers were taken out and put back under
their own names, except 78 that new cells now cover, and 15 new fillers fill
the gaps. The router left no violation.

The first edit used LVT cells. The router's timer then gave +1.6 ps of setup
at SS, on FREEZE to ``u_csr.g_counter[5].count[31]``, against +60.8 ps on
release 1.0's worst path in the same timer:

::

  0.2479  u_csr.freeze$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  0.0781  u_csr.freeze$_SDFFE_PP0P_/QN  (SDFHx1_ASAP7_75t_L)
  0.0281  eco1_freeze/Y                 (INVx2_ASAP7_75t_L)
  0.0403  eco1_counted_5/Y              (OR2x2_ASAP7_75t_L)
          ... 33 stages of the counter's increment
  1.6 ps  slack (MET)

FREEZE enters the counters' increment at its start, through an inverter and
the OR, so its leg was 34 ps longer than the event register's. FREEZE, the
inverter and the seven ORs were made SLVT. The first netlist that the
sign-off read also stopped, because a net and a cell of the edit had the same
name, which Verilog does not allow. The cells now end in ``_gate``.

The repair stage found nothing to mend (setup +30.6 ps, hold +11.6 ps at FF,
no slew or capacitance violation in the router's timer), so it added no cell.

Results
=======

``signoff run signoff/dsfb_eco1.toml -j 8 --record`` on this layout:

::

  PASS  frozen       5 of 5 items passed, 318 s
  PASS  equiv        6 of 6 items passed, 383 s
  PASS  rtl          6 of 6 items passed, 679 s
  PASS  mutants      2 of 2 items passed, 1428 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS dsfb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: cells_added=21 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=46

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 16)
     - ECO 1 (this run)
   * - setup slack at SS (func)
     - +68.0 ps, ``u_csr.counter_event[5]`` to ``g_counter[5].count[31]``
     - +38.8 ps, ``u_csr.freeze`` to ``g_counter[5].count[31]``
   * - hold slack at FF
     - +11.0 ps
     - +11.0 ps
   * - static drop at SS
     - 2.24% VDD, 2.02% VSS
     - 2.24% VDD, 2.02% VSS
   * - power on the workload at SS
     - 141.0 mW
     - 141.0 mW
   * - cell area
     - 11,360.6 um2
     - 11,362.6 um2
   * - wire length
     - 757,093 um
     - 757,246 um
   * - mutants over all modules, control logic
     - 27 of 30, 16 of 20 (1.0 RTL)
     - 27 of 30, 17 of 20 (patched RTL)
   * - lines and branches covered
     - passed
     - 100%, 99.7% (patched RTL)

The 46 rerouted nets are the 21 new nets, the 24 touched ones and one more
(``_023006_``), which the router moved beside them. A comparison of the two
DEFs' routing, net by net, gives the same list.

The frozen items are ports, pins, pin order, outline and placement. The
netlist, its logic and the clock tree's sinks cannot stay as they were, and
the configuration gives that reason.

The ECO's worst path is FREEZE into the counter that was worst before. Its
setup at SS is 29 ps below release 1.0's, because FREEZE reaches the start
of the increment through two more stages than the event.

Other checks on the same layout:

- ``make equiv-eco`` proves the layout's netlist equal to the patched RTL as
  synthesized (EQUIVALENT, 106 s). Against the word-level reference of the
  patched RTL, the proof paired no partner for 1,110 registers, because the
  guidance of neither synthesis matches both designs, and it stopped
  NOT-EQUIVALENT on points that rest on them. That pairing was not pursued.
  The sign-off's equiv and rtl checks compare the layout with the
  synthesized netlist and with the patched RTL, register by register.
- ``make eco-scan-shift``: 16 chains, 13,958 flops, 1,193 shifts, passed.
- ``make eco-xcheck``: no unknown control output after either reset on the
  patched RTL.

Not covered
===========

- A FREEZE that reaches the counters one cycle late passes the bench. The
  Interface places the access's core edge only within the register port's
  window and allows 16 cycles for a count, so the ports cannot tell the two
  apart.
- The drc check drew 77 of the 384 windows in this run. The seeded draws on
  this layout are in their own record.
