r14: three layouts from a clean checkout with the new bench, recorded
=====================================================================

This run builds release 1.0, the ECO of release 1.1 and the 1.25 GHz grade
from a clean checkout of commit aeb7348 (the bench of release 1.3) with an
empty build folder, beside the locked files, and runs the whole sign-off
with ``--record`` and the own checks on each layout (``make signoff
SIGNOFF_FLAGS=--record``, 103 minutes on 8 threads for the flow and 6
sign-off jobs, with the seed regression running beside it).

::

    SIGNOFF PASS carmanah_mas: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS carmanah_mas_clip: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS carmanah_mas_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in a run that writes the record. Every
recorded figure came out as before, so ``runs/signoff.csv`` did not change.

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

All three equal those of runs r11 and r12, so the layouts, their timing,
drop and power are those of release 1.2.

The bench's checks
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - Grade
   * - bench
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - gatesim (every run on the synthesized and final netlists, four starts)
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 100%, 99.75%
     - 100%, 99.76%
     - 100%, 99.76%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - throughput, latency
     - 87.8%, 17 cycles
     - 87.8%, 17 cycles
     - 87.8%, 17 cycles at 800 ps

Other figures, as in run r12:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Grade
   * - setup (slow), hold (fast)
     - +33.0 ps, +11.9 ps
     - +33.0 ps, +11.9 ps
     - +26.9 ps, +11.6 ps
   * - static drop, worst rail
     - 1.94%
     - 1.94%
     - 2.20%
   * - power, banks included
     - 65.54 mW
     - 65.56 mW
     - 72.97 mW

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

The power ratios use the bench's idle, quarter and workload runs, which
draw no reset instants, so their activity and figures did not change.
