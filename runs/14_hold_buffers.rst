==========================
Where the hold buffers sit
==========================

The hold buffers of run 13's routed layout were counted by class, and the
endpoints that each class feeds were timed at FF alone (FF views, routed SPEF,
the functional constraints after the tree), with ``make hold-buffers``. The hold
repair names every buffer it inserts ``hold<N>``. All of them are still in the
final layout: 5,420 from the two repair rounds after the tree and 740 from the
three on global routes (as the stage logs count them), with none from
the ECO. Run 04 had added 6,086 at the first route.

A buffer's class comes from the first rule that matches, tracing through
buffers of any kind:

- scan path: it drives a scan flop's ``SI`` pin, or is fed from ``scan_in``;
- port input: fed from an input port;
- macro output: fed from a macro's output pin;
- register to register: fed from a flop or logic, and drives a flop or logic;
- register to macro: fed from a flop or logic, and drives macro inputs only.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - share
     - worst FF hold slack, routed
     - estimated, with the buffers
     - estimated, without them
   * - scan path
     - 2,758
     - 44.8%
     - +12.6 ps
     - +16.5 ps
     - -24.7 ps
   * - port input
     - 1,090
     - 17.7%
     - +14.7 ps
     - +15.7 ps
     - -25.7 ps
   * - macro output
     - 0
     -
     -
     -
     -
   * - register to register
     - 1,941
     - 31.5%
     - +11.6 ps
     - +15.8 ps
     - -26.0 ps
   * - register to macro
     - 371
     - 6.0%
     - +17.5 ps
     - +21.9 ps
     - -22.5 ps

Every class ends between 11.6 and 17.5 ps above zero at FF, and the worst hold
slack of the block there is +11.6 ps in this timing (+11.0 ps at sign-off).
Without its buffers each class would miss by 22 to 26 ps.

- The scan paths take the largest share. The kit conditions the ``SI`` hold
  arc on ``SE``, but the timer checks it in the functional mode too, with
  ``scan_en`` held at 0, so each short path from a flop to the next flop's
  ``SI`` is padded to meet the fast corner in both modes.
- Most port-input buffers (989) guard the ``l2_`` fill data into ``u_fill``,
  since the minimum input delay of every port is 0.
- No buffer follows a macro output. Why was not looked into.

Not checked: whether the shift mode alone would need the scan-path buffers,
and how the classes share an endpoint that several of them feed. The figures
without the buffers take all of them out at once and use wires estimated from
the placement, so they are estimates.
