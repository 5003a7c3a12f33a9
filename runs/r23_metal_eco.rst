r23: release 1.6's metal-only ECO
=================================

The plan's queries, three routing attempts and the first sign-off of the
metal layout. The ECO stages (``metal/eco.tcl``, ``metal/final.tcl``) are
those of commit 17921be, on release 1.5's routed database (DEF sha256
``9a6fe21b...5d2e``, rebuilt unchanged), at the flow's eight threads.
Sign-off ran without ``--record`` on the working tree of commit 015e74b
(ECO, bench patch and configuration as committed).

.. image:: r23_eco_area.png

The area around spare group g21 (``make metal-picture``): release cells
grey, spares left green, the seven used spares red, and the wires of the
16 routed nets by layer (M2 blue, M3 green, M4 orange, M5 purple). Longer
nets, such as the compute reset's inverse, leave the picture.

Plan
----

``metal/plan.tcl`` read the slack of both candidate points on release 1.5's
layout with extracted wires: 33.8 to 41.3 ps into ``md2_k[0..3]`` and
102.0 ps into bit 4 at the register's input, 44.2 to 161.0 ps from the
register to the blend. A select on either side would cost a gate and a
wire on every bit, so ``SPATIAL`` joins the zero term that already clears
bits 0 to 3 (OR3 ``_47543_``, its pin C at 80.8 ps) and bit 4's next state.
The nearest whole group to the factor and ``MOTION`` registers was g21. The
specification's section Release 1.6 gives the cells, nets and goals.

Routing attempts
----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router settings
     - Result
   * - a1
     - global route of the changed nets held to M2 to M5, detailed route
       with the release's layers (M2 to M7)
     - 16 nets, no violation, 4 s; three of them (``net3613``,
       ``net3491``, ``net2669``) took M6 and M7 wires, which the frozen
       layers refuse
   * - a2
     - as a1, detailed route with its top layer at M5
     - every net with wire above M5 routed anew: 22,512 violations at the
       start, 10,375 after 30 minutes; stopped
   * - a3
     - as a1, the 16 nets given first and without timing, so that they keep
       to their guides' layers
     - 16 nets on M1 to M5, no violation, 3 s, no other wire moved

``metal/eco_diff.py`` on a3 against release 1.5's DEF:

.. code-block:: text

    cells added 0, removed 0, changed 0
    nets new 7, gone 0, rewired 9, rerouted 9
    supply wiring unchanged
    masks changed 9: M1 (76 shapes) V1 (76 shapes) M2 (378 shapes) V2 (153 shapes) M3 (442 shapes)
      V3 (108 shapes) M4 (330 shapes) V4 (98 shapes) M5 (149 shapes)
    M6 and above unchanged

Nine of the kit's mask layers change (M1 to M5 and V1 to V4); V5 to M9 and
Pad keep release 1.5's shapes.

Timing
------

The flow's final report on a3 equals release 1.5's: setup +30.2 ps on
``clk`` at the slow corner and hold +8.6 ps at the fast corner (release
1.5: +30.2 and +8.7 ps). New paths, extracted, in ps:

.. list-table::
   :header-rows: 1

   * - End
     - Setup, slow
     - Hold, fast
   * - ``md2_k[0]``, ``[1]``, ``[2]`` D (release 1.5)
     - 38.0, 38.0, 39.8 (39.5, 39.5, 41.3)
     - 46.9, 47.0, 56.5
   * - ``md2_k[3]`` D (release 1.5)
     - 33.4 (33.8)
     - 42.0
   * - ``md2_k[4]`` D (release 1.5)
     - 49.8 (102.0)
     - 34.6
   * - ``spare_g21_dff`` D, SI
     - 469.2, 742.4
     - 88.3, 23.2

Sign-off
--------

.. code-block:: text

    PASS  frozen       17 of 17 items passed, 260 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        45 of 45 items passed, 642 s
    PASS  equiv        6 of 6 items passed, 1261 s
    PASS  gatesim      24 of 24 items passed, 2082 s
    PASS  goals        11 of 11 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for carmanah_mas_metal: run once with --record, and commit it
    SIGNOFF FAIL carmanah_mas_metal (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Frozen figures: 0 cells added, removed, moved or resized, 16 nets rerouted
(goal at most 32). Setup +38.0 ps (func, SS), hold +4.6 ps (shift, FF),
drop 1.89%, sign-off power 64.30 mW. The one failure is the missing record
row, which run r24 writes.

Own checks on the metal layout:

.. code-block:: text

    scan_shift: PASS 9296 of 9296 scan flops on 16 chains of 580-582 flops, 0 bits wrong, 1 used spare flop counted,
      35 spare flops left out
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 6.1% (at most 15%), quarter 36.0% (at most 40%) of full load; standard cells 0.8642,
      5.1182, 14.2015 mW
    netlist_shares: PASS gated flops 9066 of 9304 (97.4%, at least 90%), SLVT cells 745 of 37036 (2.0%, at most 28%),
      497 spare cells left out
    spare_cells: PASS 35 whole groups of 36, 497 spare cells left (...), 7 used, 53.7 um2 = 0.83% of 6443.4 um2 of
      standard cells (at most 1.5%), farthest cell 23.46 um from a whole group's centre (at most 25 um)
    hold_buffers: FAIL 347 hold buffers (at most 1800), 345 of them needed at the 8.3 ps margin and the trim's 1 ps
      guard, ...; 2 not needed: hold3926 (9.5 ps without it), hold3936 (9.4 ps without it)
    recovery_targets: FAIL full load 14.20 mW own (at most 14.080, ceiling 14.82), 14.79 mW extracted (at most 14.70,
      ceiling 15.46); quarter 36.0% own, 36.7% extracted (at most 37.0%); ...; area 6443.4 um2 without 497 spare cells

Both failures are listed in ``signoff/pending``. The full-load goal is
release 1.4's, missed as on release 1.5's layout, whose cells stay. The two
hold buffers sit on fill data registers far from the change: their shift
mode hold ends read 0.39 ps more than on release 1.5 (32.39 against
32.00 ps for ``u_fill.in_data_q[51]``), because the shift mode counts its
port budgets from the registers' mean clock arrival, which the new sink and
the rerouted ``MOTION`` leaf moved; their function-mode figures are
unchanged. Release 1.5's layout, checked again, still needs all 347. A
metal-only change cannot take the two out.

Equivalence, bench and CI
-------------------------

- ``make metal-eq``: the prover showed the final netlist equal to the
  synthesized patched RTL (mode replace, registers free, ``scan_en`` at 0).
  The first wrong-pin case (the AO22 spare's A2 on its tied pin B1) and the
  zero-term case ended INCONCLUSIVE (exit 2, no relation between the
  registers); the step failed on both, but neither gave a difference, so
  the wrong-pin case became the spare flop's D and SI swapped.
- Metal bench in sign-off: 12 of 12 runs, lines 100% (1,006), branches
  99.759% (414 of 415), mutants 30 of 30 (3 proved equivalent) and control
  20 of 20. No drawn mutant fell in the new logic, and ``make
  metal-mutants`` caught all five hand-made ones.
- ``make metal-port-compare``: 41 runs, 658,096 transfers equal to release
  1.5's RTL with ``+no_spatial``; the moved-transfer patch made 22 of 41
  runs differ. Without ``+no_spatial`` the runs ``config`` and ``random``
  seed 9 differ, where bit 24 changes words.
- ``make metal-locked-runs``: the locked bench on the patched RTL fails
  ``config`` (render 10 pixel (0, 0): expected k 0, got k 15) and passes
  the other eleven runs of its list.
- CI (``.ci/run`` on a copy of the working tree, four groups side by side):
  26 passed, 0 failed in 20 min 57 s, with other jobs loading the machine
  (load 19 median).

Not run here: the release bars, and the other four layouts' sign-offs
(release run r25 runs them).
