Runs
====

One row per run that decided something. Timing is at the slow corner with
the functional constraints (ideal clocks before the clock tree), worst
negative slack (WNS) and total negative slack (TNS) in ps on ``clk``.
Utilization is over the L-shaped core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - r01
     - 7fa87ef
     - synthesis, HTAPS 4, 3, 2
     - -131 (estimate)
     - 
     - 
     - 
     - 
     - 33,630 / 9,907 um2 at HTAPS 4
     - `r01_first_synthesis.rst <r01_first_synthesis.rst>`_
   * - r02
     - cd29d1a
     - global placement, scan stitched
     - -208.9 (-43.9 without scan paths)
     - -2,954
     - not timed
     - 0.098 (placement)
     - not run
     - 34,209 / 10,788 um2, 53.9%
     - `r02_trial_placement.rst <r02_trial_placement.rst>`_
   * - r03
     - dc2392c
     - GDS, whole sign-off
     - +31.7 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0 router, 178 deck markers
     - 43,586 / 7,379 um2, 48.9% of rows
     - `r03_first_full_pass.rst <r03_first_full_pass.rst>`_
   * - r04
     - 3bd98d1
     - GDS, whole sign-off, recorded
     - +37.2 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0 router, 64 deck markers
     - 39,734 / 6,770 um2, 47.0% of rows
     - `r04_grid_and_gating.rst <r04_grid_and_gating.rst>`_
   * - r05
     - e1fb71f
     - GDS, whole sign-off, recorded, SIGNOFF PASS
     - +33.0 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 40,817 / 6,758 um2, 47.0% of rows
     - `r05_reset_power_freeze.rst <r05_reset_power_freeze.rst>`_

   * - r06
     - 99cb31b
     - clean checkout, GDS and views, whole sign-off, recorded, SIGNOFF PASS
     - +33.0 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 40,817 / 6,758 um2, 47.0% of rows
     - `r06_outline_views.rst <r06_outline_views.rst>`_

   * - r07
     - 898a6f8 (v1.0)
     - release: clean checkout, GDS and views, whole sign-off with ``--release``, SIGNOFF PASS
     - +33.0 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 40,817 / 6,758 um2, 47.0% of rows
     - `r07_release.rst <r07_release.rst>`_

   * - r08
     - 2c193b3
     - release 1.0 and the ECO of release 1.1 from a clean checkout, GDS and views, whole sign-off of both, recorded, SIGNOFF PASS on both
     - +33.0 (sign-off, ECO)
     - 0
     - +11.9 (sign-off, ECO)
     - 0
     - 0 router, 0 deck markers
     - 40,956 / 6,777 um2 (139 cells added, none moved)
     - `r08_clip_eco.rst <r08_clip_eco.rst>`_

   * - r09
     - 8b1bdb4 (v1.1)
     - release: both layouts from a clean checkout, whole sign-off of both with ``--release``, SIGNOFF PASS on both
     - +33.0 (sign-off, ECO)
     - 0
     - +11.9 (sign-off, ECO)
     - 0
     - 0 router, 0 deck markers
     - 40,956 / 6,777 um2 (139 cells added, none moved)
     - `r09_release_1_1.rst <r09_release_1_1.rst>`_

   * - r10
     - 1d20124 to dc82d4e
     - 1.25 GHz grade on the working build: three layouts (pins by connectivity, release 1.0's pins, high synthesis effort), whole sign-off of the kept one, own checks
     - +26.9 (sign-off, grade)
     - 0
     - +11.6 (sign-off, grade)
     - 0
     - 0 router, 0 deck markers
     - 41,222 / 6,797 um2, 47.3% of rows
     - `r10_grade_1250.rst <r10_grade_1250.rst>`_

   * - r11
     - dc82d4e
     - release 1.0, the ECO of release 1.1 and the 1.25 GHz grade from a clean checkout, GDS and views, whole sign-off of all three, recorded, SIGNOFF PASS on each
     - +26.9 (sign-off, grade)
     - 0
     - +11.6 (sign-off, grade)
     - 0
     - 0 router, 0 deck markers
     - 41,222 / 6,797 um2, 47.3% of rows (grade)
     - `r11_record_1_2.rst <r11_record_1_2.rst>`_

   * - r12
     - 6f7be7d (v1.2)
     - release: all three layouts from a clean checkout, whole sign-off of all three with ``--release``, SIGNOFF PASS on each
     - +26.9 (sign-off, grade)
     - 0
     - +11.6 (sign-off, grade)
     - 0
     - 0 router, 0 deck markers
     - 41,222 / 6,797 um2, 47.3% of rows (grade)
     - `r12_release_1_2.rst <r12_release_1_2.rst>`_

   * - r13
     - 784286d to 0c597fe
     - testbench only, on the working build: reset guard, one stimulus per seed, seed regression (687 runs, and 6,600 on 1,000 seeds), bench cases, allowances; no layout change
     - 
     - 
     - 
     - 
     - 
     - 
     - `r13_bench_seeds.rst <r13_bench_seeds.rst>`_

   * - r14
     - aeb7348
     - release 1.0, the ECO of release 1.1 and the 1.25 GHz grade from a clean checkout with the new bench, whole sign-off of all three, recorded, SIGNOFF PASS on each; DEFs unchanged
     - +26.9 (sign-off, grade)
     - 0
     - +11.6 (sign-off, grade)
     - 0
     - 0 router, 0 deck markers
     - 41,222 / 6,797 um2, 47.3% of rows (grade)
     - `r14_record_1_3.rst <r14_record_1_3.rst>`_

   * - r15
     - 4cd796e (v1.3)
     - release: all three layouts from a clean checkout, whole sign-off of all three with ``--release``, SIGNOFF PASS on each; DEFs unchanged
     - +26.9 (sign-off, grade)
     - 0
     - +11.6 (sign-off, grade)
     - 0
     - 0 router, 0 deck markers
     - 41,222 / 6,797 um2, 47.3% of rows (grade)
     - `r15_release_1_3.rst <r15_release_1_3.rst>`_

   * - r16
     - 4cd796e (v1.3), report at 60657b6
     - release 1.1's layout measured again with the locked testbench: power by unit and group, hold buffers by stage and cause, area by unit, hold pairs
     - +33.0 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 
     - 40,956 / 6,777 um2
     - `r16_recovery_baseline.rst <r16_recovery_baseline.rst>`_

   * - r17
     - 2b631d3 to 776b9e5
     - trial layouts of the recovery to the final stage, own power check on each
     - +15.5 to +42.0 (flow)
     - 0
     - +6.3 to +11.6 (flow)
     - 
     - 
     - 6,445 to 6,764 um2
     - `r17_recovery_trials.rst <r17_recovery_trials.rst>`_

   * - r18
     - 5b8edaa, recorded at 610fe01
     - recovered layout: every stage, views, own checks, sign-off with ``--record``, SIGNOFF PASS; two own checks miss (power goals, three marginal hold buffers)
     - +39.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 router, 0 deck markers
     - 37,403 / 6,490 um2 with 490 spare cells, 44.1%
     - `r18_recovered_layout.rst <r18_recovered_layout.rst>`_

   * - r19
     - 610fe01 (v1.4)
     - release: all four layouts from a clean checkout, whole sign-off of all four with ``--release``, SIGNOFF PASS on each; three release DEFs unchanged, the recovered layout's equal to r18's; two own checks of the recovered layout miss (listed)
     - +39.3 (sign-off, recovered)
     - 0
     - +5.1 (sign-off, recovered)
     - 0
     - 0 router, 0 deck markers
     - 37,403 / 6,490 um2 with 490 spare cells (recovered)
     - `r19_release_1_4.rst <r19_release_1_4.rst>`_
   * - r20
     - e8a1fdb to 72f467d
     - release 1.4's idle floor by clock level and register class; trials t1 and t2 of the five gates ahead of the leaf gates to the final stage with the own power check, sign-off's slack, clocks and electrical checks on t2, enable slack and hold pairs (margin 8.3 ps)
     - +28.9 (flow, t2)
     - 0
     - +7.0 (flow, t2); +3.64 (sign-off, t2)
     - 0
     - not run
     - 6,455.2 um2 without spare cells (t2)
     - `r20_floor_trials.rst <r20_floor_trials.rst>`_
   * - r21
     - 58f9ded
     - release 1.5's recovered layout (trials t3 to t5), whole sign-off with ``--record``, SIGNOFF PASS, 29 checks; own checks, floor and recovery reports, enable slack, hold pairs, port comparison, gate checks
     - +37.8 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0 router; deck passes (markers of the stock block's classes only)
     - 37,533 / 6,497.1 um2 with 504 spare cells
     - `r21_recorded_layout.rst <r21_recorded_layout.rst>`_
   * - r22
     - e9d575e (v1.5)
     - release: all four layouts from a clean checkout, whole sign-off of all four with ``--release``, SIGNOFF PASS on each; all four DEFs equal to the earlier runs'; one own check of the recovered layout misses (release 1.4's full-load goal, listed)
     - +37.8 (sign-off, recovered)
     - 0
     - +4.7 (sign-off, recovered)
     - 0
     - 0 router; deck passes (markers of the stock block's classes only)
     - 37,533 / 6,497.1 um2 with 504 spare cells (recovered)
     - `r22_release_1_5.rst <r22_release_1_5.rst>`_
   * - r23
     - 17921be, 015e74b
     - metal-only ECO on release 1.5's routed layout, sign-off without record
     - +38.0 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 router; no marker judged
     - 0 cells added or moved, 16 nets rerouted, 9 masks; 6,497.1 um2 with spares
     - `r23_metal_eco.rst <r23_metal_eco.rst>`_
   * - r24
     - e9d07c3
     - metal layout signed off with ``--record``
     - +38.0 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 router; no marker judged
     - 0 cells added or moved, 16 nets rerouted; 6,497.1 um2 with spares
     - `r24_metal_recorded.rst <r24_metal_recorded.rst>`_
   * - r25
     - d2fe438
     - release 1.6: all five layouts from a clean checkout, ``--release``
     - +38.0 (metal, sign-off)
     - 0
     - +4.6 (metal, sign-off)
     - 0
     - 0 router; no marker judged
     - every routed DEF unchanged, the metal one equal to r23's
     - `r25_release_1_6.rst <r25_release_1_6.rst>`_
   * - r26
     - c853907
     - gate checks and directed bench only: ``scan_shift`` case, checks count ``scan_en``
     - 
     - 
     - 
     - 
     - 
     - no layout run
     - `r26_gate_checks_shift.rst <r26_gate_checks_shift.rst>`_

``signoff.csv`` holds the figures that the sign-off command recorded on the
last whole run (``make signoff SIGNOFF_FLAGS=--record``).
