r22: release 1.5
================

This run built all four layouts from a clean checkout of commit e9d575e
(tag ``v1.5``), beside the lock, on a newly set-up machine, and ran ``make
signoff SIGNOFF_FLAGS=--release`` (3 h 12 min: the four layouts in 38
minutes, then each sign-off with its own checks, one after the other). The
target failed only on the recovered layout's ``recovery_targets`` check,
the listed miss below; every other check passed.

Verdicts
--------

::

    SIGNOFF PASS carmanah_mas: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carmanah_mas_clip: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS carmanah_mas_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carmanah_mas_lp: 30 passed; not applicable: frozen, antenna, levels, faults

The recovered layout's ``record`` check (17 of 17 items) compared its
figures with run r21's row and passed. Its sign-off lines:

::

    setup/func/SS 0.037829 ns, u_operand.os_qline[50] to u_motion.md1_partial[0][9]
    hold/func/FF 0.006003 ns, hold/shift/FF 0.004722 ns, cmd_data[1] to u_cmd.q_entry0_q[1]
    slew/func/TT 39.026 ps (at most 60); drop/VDD 1.2766 %, drop/VSS 1.8914 % (at most 3)
    mutants 30 of 30 and 20 of 20 caught (3 others proved equivalent); lines 100 %, branches 99.758 %
    figures: bench_throughput_pct=87.8 bench_cmd_latency_cycles=17 cell_area_um2=6497.1 period_ns=0.8888

Routed DEFs
-----------

::

    40803ae487321738ab8d82eedfc3925c3adc514ba8ce24bad692c2608d16cfd6  release 1.0
    5db84386ca7b8311e1eaab8ee4d34de3c7518daf7fcb608d57e7af0ccbdd0329  release 1.1
    0498401cf4e312e696f71370206f1e1ac0968f94d5aa104eabca361756ba8cb4  grade
    9a6fe21bb3c94e1ff5cf24edb0aa6e9889444e931ccaf5526a55fad029f95d2e  recovered layout (release 1.5)

The first three equal releases 1.0 to 1.4; the fourth equals run r21's.
The recovered layout's timing models and spare-cell list built in this run
are byte for byte those committed in ``views/lp/``.

Own checks
----------

Release 1.0, release 1.1 and the grade, in that order (the scan and power
lines equal run r19's):

::

    scan_shift: PASS 9275 of 9275 scan flops on 16 chains of 579-580 flops, 0 bits wrong
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4714, 5.9058, 15.2860 mW
    netlist_shares: PASS gated flops 8932 of 9283 (96.2%, at least 90%), SLVT cells 374 of 40817 (0.9%, at most 28%)
    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 579-600 flops, 0 bits wrong
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4736, 5.9126, 15.3039 mW
    netlist_shares: PASS gated flops 8952 of 9303 (96.2%, at least 90%), SLVT cells 374 of 40956 (0.9%, at most 28%)
    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 580-581 flops, 0 bits wrong
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.8% (at most 40%) of full load; standard cells 1.6551, 6.6502, 17.1521 mW
    netlist_shares: PASS gated flops 8952 of 9303 (96.2%, at least 90%), SLVT cells 746 of 41222 (1.8%, at most 28%)

(with ``reset_xcheck`` passing on each: 0 of 5587 samples unknown). The
recovered layout:

::

    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 580-581 flops, 0 bits wrong, 36 spare flops left out
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 6.1% (at most 15%), quarter 36.0% (at most 40%) of full load; standard cells 0.8641, 5.1182, 14.2015 mW
    netlist_shares: PASS gated flops 9065 of 9303 (97.4%, at least 90%), SLVT cells 745 of 37029 (2.0%, at most 28%), 504 spare cells left out
    spare_cells: PASS 36 groups, 504 spare cells (...), 54.6 um2 = 0.85% of 6442.5 um2 of standard cells (at most 1.5%), farthest cell 22.27 um from a group's centre (at most 25 um)
    hold_buffers: PASS 347 hold buffers (at most 1800), 347 of them needed at the 8.3 ps margin and the trim's 1 ps guard, by master: BUFx2 7, BUFx4 5, HB1xp67 112, HB2xp67 56, HB3xp67 83, HB4xp67 84; an estimate with the wires as they are
    recovery_targets: FAIL full load 14.20 mW own (at most 14.080, ceiling 14.82), 14.79 mW extracted (at most 14.70, ceiling 15.46); quarter 36.0% own, 36.7% extracted (at most 37.0%); idle 6.1% own, 7.1% extracted (at most 15%); area 6442.5 um2 without 504 spare cells (at most 6574); missed: full load own 14.2015 mW over 14.080, full load extracted 14.792 mW over 14.70

The one failure is the listed miss of ``signoff/pending``: release 1.4's
full-load goal, which release 1.5 keeps in the own check. Release 1.5's
ceilings of 14.82 and 15.46 mW and the 37% quarter share are met. Release
1.5 is therefore released with that miss open: every sign-off check passes
on all four layouts, and every own check passes on the three earlier
layouts and all but that one on the recovered one.

CI
--

``.ci/run`` on a clean clone of commit 7e897aa (the release commit with
two later commits of records only), with an empty HOME, beside this run's
builds: 21 passed, 0 failed, 35 min 24 s.
After the run, on a clean clone of commit 569c94f (this record's first
commit) with the machine otherwise idle: 21 passed, 0 failed, 34 min 25 s,
of which the recovered layout's eight steps took 12.5 minutes (from the
start of ``lp-bench`` to the end of ``lp-early``).

Not run
-------

- The recovered layout's power, enable-slack, hold-pairs and
  port-comparison reports were not run again here: the routed DEF equals
  run r21's, and their figures are r21's.
