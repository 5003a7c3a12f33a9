r12: release 1.2
================

The release run of release 1.2 builds release 1.0, the ECO of release 1.1
and the 1.25 GHz grade from a clean checkout of commit 6f7be7d (tag
``v1.2``) with an empty build folder, beside the locked files, and runs the
whole sign-off with ``--release`` and the own checks on each layout
(``make signoff SIGNOFF_FLAGS=--release``, 92 minutes on 8 threads for the
flow and 6 sign-off jobs). The record compared in this run is that of run
r11.

::

    SIGNOFF PASS carmanah_mas: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carmanah_mas_clip: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS carmanah_mas_1250: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing was pending, and ``lock``, ``rebuilt`` (7 of 7 on each) and
``record`` (17 of 17 on each) passed on all three configurations.

Routed DEFs
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256 of the routed DEF
   * - release 1.0
     - ``40803ae487321738ab8d82eedfc3925c3adc514ba8ce24bad692c2608d16cfd6``
   * - release 1.1 (ECO)
     - ``5db84386ca7b8311e1eaab8ee4d34de3c7518daf7fcb608d57e7af0ccbdd0329``
   * - 1.25 GHz grade
     - ``0498401cf4e312e696f71370206f1e1ac0968f94d5aa104eabca361756ba8cb4``

All three equal run r11's, so every figure of that run's table holds here:
the grade keeps setup +26.9 ps at the slow corner and hold +11.6 ps at the
fast one, a static drop of 2.20% (15.4 mV) and 72.97 mW with the banks;
releases 1.0 and 1.1 keep +33.0 ps, +11.9 ps and 1.94%.

Own checks
----------

::

    carmanah_mas
    scan_shift: PASS 9275 of 9275 scan flops on 16 chains of 579-580 flops, 0 bits wrong
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4714, 5.9058, 15.2860 mW
    netlist_shares: PASS gated flops 8932 of 9283 (96.2%, at least 90%), SLVT cells 374 of 40817 (0.9%, at most 28%)
    carmanah_mas_clip
    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 579-600 flops, 0 bits wrong
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4736, 5.9126, 15.3039 mW
    netlist_shares: PASS gated flops 8952 of 9303 (96.2%, at least 90%), SLVT cells 374 of 40956 (0.9%, at most 28%)
    carmanah_mas_1250
    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 580-581 flops, 0 bits wrong
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.8% (at most 40%) of full load; standard cells 1.6551, 6.6502, 17.1521 mW
    netlist_shares: PASS gated flops 8952 of 9303 (96.2%, at least 90%), SLVT cells 746 of 41222 (1.8%, at most 28%)

What was not checked
--------------------

- DRC ran on 55 of the die's 273 windows of each layout. On the grade's
  layout three more draws passed in run r10; windows that no draw took
  were not checked.
- The banks' paths, power and drop rest on their typical-only models and
  are estimates.
- The comparison of the RTL with the synthesized netlists rests 61 or 62
  compare points of about 28,400 on random cycles, as in run r11.

The continuous integration on a clean checkout of the commit after the tag
(``bash .ci/run``, empty home folder) gave 12 passed, 0 failed in 14
minutes.
