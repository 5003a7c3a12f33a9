r15: release 1.3
================

The release run of release 1.3 builds release 1.0, the ECO of release 1.1
and the 1.25 GHz grade from a clean checkout of commit 4cd796e (tag
``v1.3``) with an empty build folder, beside the locked files, and runs the
whole sign-off with ``--release`` and the own checks on each layout
(``make signoff SIGNOFF_FLAGS=--release``, 86 minutes on 8 threads for the
flow and 6 sign-off jobs). The record compared in this run is the one that
run r14 confirmed.

::

    SIGNOFF PASS carmanah_mas: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carmanah_mas_clip: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS carmanah_mas_1250: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing was pending, and ``lock``, ``rebuilt`` and ``record`` (17 of 17
figures) passed on all three configurations. The grade keeps setup +26.9 ps
at the slow corner and hold +11.6 ps at the fast one, 2.20% static drop and
72.97 mW with the banks; releases 1.0 and 1.1 keep +33.0 ps, +11.9 ps,
1.94%, 65.54 mW and 65.56 mW.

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

All three equal those of runs r11, r12 and r14.

The bench's checks
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - Grade
   * - bench, gatesim
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - coverage, lines and branches
     - 100%, 99.75%
     - 100%, 99.76%
     - 100%, 99.76%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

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
