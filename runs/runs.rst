==========
Run table
==========

One row for each run that decided something. Slacks are at SS with 5% OCV and
33 ps setup uncertainty, as the flow times them at that stage. Overflow is the
global router's count of overflowing tracks. Area is standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 10 10 8 12 8 14

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - synthesis
     - +4 (estimate)
     -
     -
     -
     -
     - 15,229
     - `First synthesis <01_first_synthesis.rst>`_
   * - 02
     - global route at placement
     - -102.1
     - -1,550
     - not timed
     - 464 (11 over the banks)
     - not run
     - 9,905 at entry
     - `First placement <02_first_placement.rst>`_
