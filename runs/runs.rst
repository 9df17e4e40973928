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
   * - 03
     - global route at placement
     - +18.0
     - 0
     - not timed
     - 10 (none over the banks)
     - not run
     - 9,730 at entry
     - `Overflow at placement <03_placement_overflow.rst>`_
   * - 04
     - GDS
     - +59.5
     - 0
     - +5.2 (FF)
     - 17 after the tree (none over the banks)
     - 0 (router)
     - 11,428
     - `First route <04_first_route.rst>`_
   * - 05
     - sign-off
     - +65.8
     - 0
     - +7.7
     - 
     - 13 (V1.S.3)
     - 11,229
     - `First sign-off <05_first_signoff.rst>`_
   * - 06
     - GDS
     - +49.0
     - 0
     - +9.6 (FF)
     - 112 at placement, 93 after the tree (none over the banks)
     - 0 (router)
     - 11,259
     - `IR drop of the macro stacks <06_macro_stacks_ir.rst>`_
   * - 07
     - sign-off
     - +64.3
     - 0
     - +8.6
     - 
     - 12 (V1.S.3)
     - 11,259
     - `Second sign-off <07_second_signoff.rst>`_
   * - 08
     - GDS
     - +40.0
     - 0
     - +11.1 (FF)
     - 179 at placement (none over the banks)
     - 0 (V1 check)
     - 
     - `V1 spacing and drop <08_v1_spacing_and_drop.rst>`_
   * - 09
     - sign-off
     - +55.1
     - 0
     - +10.6
     - 
     - 0
     - 11,432
     - `Third sign-off <09_final_signoff.rst>`_
   * - 11
     - sign-off, PASS
     - +55.1
     - 0
     - +10.6
     - 
     - 0
     - 11,432
     - `Sign-off that passes <11_signoff_pass.rst>`_
   * - 12
     - power and drop at SS on run 11's layout
     -
     -
     -
     -
     -
     - 11,432
     - `Power and static drop at SS <12_drop_at_ss.rst>`_
   * - 13
     - GDS, straps to the die edge
     - +68.0
     - 0
     - +11.0 (FF)
     -
     - 0 (router)
     -
     - `Straps to the die edge and the feed <13_supply_feed.rst>`_
   * - 14
     - hold buffers of run 13's layout
     -
     -
     - +11.6 (FF)
     -
     -
     -
     - `Where the hold buffers sit <14_hold_buffers.rst>`_
   * - 15
     - mutant survivors
     -
     -
     -
     -
     -
     -
     - `Survivors of the mutant draw <15_mutant_survivors.rst>`_
   * - 16
     - sign-off, PASS
     - +68.0
     - 0
     - +11.0
     -
     - 0
     - 11,361
     - `Sign-off at the targets' corner <16_signoff_ss.rst>`_
   * - 17
     - release 1.0 from a clean clone, PASS
     - +68.0
     - 0
     - +11.0
     -
     - 0
     - 11,361
     - `Release 1.0, clean clone <17_release.rst>`_
   * - 18
     - survivors of the control draw
     -
     -
     -
     -
     -
     -
     - `Survivors of the control draw <18_control_survivors.rst>`_
   * - 19
     - ECO 1 on release 1.0's routed database, sign-off PASS
     - +38.8
     - 0
     - +11.0
     -
     - 0
     - 11,363
     - `ECO 1: the counter freeze <19_eco1_freeze.rst>`_
   * - 20
     - seeded drc draws on release 1.1's layout
     -
     -
     -
     -
     - 0 in every draw
     -
     - `DRC windows drawn on release 1.1 <20_drc_windows.rst>`_
   * - 21
     - release 1.1 from a clean clone, PASS for both configurations
     - +38.8
     - 0
     - +11.0
     -
     - 0
     - 11,363
     - `Release 1.1, clean clone <21_release_1_1.rst>`_
   * - 22
     - the 1.0 GHz grade (release 1.2): synthesis at 1,000 ps, layout on release 1.1's floorplan, sign-off PASS
     - +27.9
     - 0
     - +9.9
     - 131
     - 0
     - 11,405
     - `The 1.0 GHz grade: paths and layout <22_grade_1g.rst>`_
   * - 23
     - release 1.2 from a clean clone, PASS for all three configurations; the grade's timing-model check open
     - +27.9
     - 0
     - +9.9
     -
     - 0
     - 11,405
     - `Release 1.2, clean clone <23_release_1_2.rst>`_
   * - 24
     - seeded drc draws on release 1.2's layout: 96.1% of the windows after the draws for release 1.2.1
     -
     -
     -
     -
     - 0 in every draw
     -
     - `DRC windows drawn on release 1.2 <24_drc_windows_1_2.rst>`_
   * - 25
     - timing models of all three releases filled from flat timing; the model check passes on each
     -
     -
     -
     -
     -
     -
     - `Timing models: the writer's miss and tables from flat timing <25_timing_model_tables.rst>`_
   * - 26
     - release 1.2.1 from a clean clone, PASS for all three configurations, every view check passing, no open row
     - +27.9
     - 0
     - +9.9
     -
     - 0
     - 11,405
     - `Release 1.2.1, clean clone <26_release_1_2_1.rst>`_
   * - 27
     - spare-cell stepping: 69 groups placed and fixed, placement from release 1.1's registers, port buffers by ECO, SIGNOFF PASS with --record
     - +44.1
     - 0
     - +13.3
     - 138
     - 0
     - 11,508
     - `Spare cells: the plan and the layout <27_spare_cells.rst>`_
   * - 28
     - release 1.3 from a clean clone, PASS for all four configurations, every own and view check passing, no open row
     - +44.1
     - 0
     - +13.3
     -
     - 0
     - 11,508
     - `Release 1.3, clean clone <28_release_1_3.rst>`_
   * - 29
     - ECO 2 in metal alone on release 1.3: 7 spares rewired, 15 nets rerouted, no cell added, moved, removed or resized; a TIEHI counted as added by the sign-off, replaced; 369 of 384 drc windows over 72 draws
     - +20.6 (router), +37.1 (sign-off)
     - 0
     - +13.3
     -
     - 0
     - 11,508
     - `ECO 2: the registration hold in metal <29_eco2_hold.rst>`_
   * - 30
     - CI in parallel groups with ECO 2's steps, the stepping placed from committed register places: 18 of 18 steps in 981 s on a shared machine
     -
     -
     -
     -
     -
     -
     - `CI in parallel groups <30_ci_groups.rst>`_
   * - 31
     - release 1.4 from a clean clone, PASS for all five configurations, every own and view check passing, no open row; the recipe ended early and was finished step by step
     - +37.1
     - 0
     - +13.3
     -
     - 0
     - 11,508
     - `Release 1.4, clean clone <31_release_1_4.rst>`_
   * - 32
     - compact derivative on a 207.36 x 138.24 um die: 12 attempts to the global route (overflow 849 to 39 tracks), the kept one routed clean with the version table's pairs parted and three-cut register-file stacks
     - +27.5 (flow)
     - 0
     - +12.5 (flow)
     - 55, none over the banks
     - 0
     - 11,272
     - `Compact derivative: attempts to the route <32_compact_attempts.rst>`_
   * - 33
     - release 1.5 from a clean clone in one unbroken run, PASS for all six configurations, every own and view check passing, 74 bad inputs rejected, no open row; 280 of 294 drc windows (95.2%) over 79 clean draws of the derivative, the last 12 drawn after the release run
     - +34.7
     - 0
     - +11.7
     -
     - 0
     - 11,272
     - `Release 1.5, clean clone <33_release_1_5.rst>`_
   * - 34
     - parity derivative on release 1.4's die: attempts on two stand-in netlists (overflow 227 to 17 tracks at global route), then the patched RTL with the kept settings, routed clean, with its added paths measured
     - +80.8 (flow)
     - 0
     - +12.2 (flow)
     - 16, none over the banks
     - 0
     - 11,724
     - `Parity derivative: attempts to the route <34_parity_attempts.rst>`_
   * - 35
     - parity derivative's whole sign-off with the record: every check passed but power and drop, which the locked limits stop (open); measured outside the sign-off at 142.7 mW and 2.81%; views, own checks and equivalence passed
     - +83.2
     - 0
     - +11.0
     -
     - 0
     - 11,724
     - `Parity derivative, sign-off <35_parity_signoff.rst>`_
   * - 36
     - parity derivative's 30 mutants, all caught after two bench additions; CI from a clean clone in 908 s with the mutants in two sets side by side (1,224 s with one set)
     -
     -
     -
     -
     -
     -
     - `Parity derivative, mutants and CI <36_parity_mutants_ci.rst>`_
   * - 37
     - defect fixes: a test for each of four RTL defects, failing before the fixes and passing after; the message model extended, with one more hang found and fixed; releases 1.5.1 and 1.6 routed clean, the compact one after a full route following the repair
     - +59.2, +34.4 (flow)
     - 0
     - +12.4, +12.4 (flow)
     - 81 and 15, none over the banks
     - 0
     - 11,316; 11,738
     - `Defect fixes: tests, fixes, models and layouts <37_defect_fixes.rst>`_
   * - 38
     - releases 1.5.1 and 1.6: whole sign-off with the record, SIGNOFF PASS on both; own checks, views, equivalence and check cases passed; CI from a clean clone in 745 s; release run from a clean clone of 6c1a905, SIGNOFF PASS under the release bars on both in 2,736 s
     - +66.8, +31.7
     - 0
     - +12.1, +11.9
     -
     - 0
     - 11,316; 11,738
     - `Releases 1.5.1 and 1.6, sign-off <38_release_1_5_1_and_1_6.rst>`_
   * - 39
     - waiting misses in order: a bench test failing before the fix and passing after, a first version of the fix that failed it on the parity copy, releases 1.5.2 and 1.6.1 laid out once each and signed off with the record; the parity layout's gate-level run found a race in the bench, mended; SIGNOFF PASS on both
     - +51.1, +66.5
     - 0
     - +12.0, +12.2
     - 59 and 13, none over the banks
     - 0
     - 11,295; 11,713
     - `Waiting misses in order: test, fix and layouts <39_miss_order.rst>`_
   * - 40
     - releases 1.5.2 and 1.6.1: CI from a clean clone in 1,045 s; release run from a clean clone of 29e81cd, SIGNOFF PASS under the release bars on both in 3,432 s, the same final DEFs; check cases passed
     - +51.1, +66.5
     - 0
     - +12.0, +12.2
     -
     - 0
     - 11,295; 11,713
     - `Releases 1.5.2 and 1.6.1, CI and release run <40_release_1_5_2_and_1_6_1.rst>`_
