r19: release 1.4
================

This run built all four layouts from a clean checkout of commit 610fe01
(tag ``v1.4``), beside the lock, and ran ``make signoff
SIGNOFF_FLAGS=--release`` (1 h 54 min). The run stopped after the recovered
layout's hold-buffer check failed, before its target check; ``make -k
lp-checks`` on the same build then ran that one (the make files now run
every check of the recovered layout after a failure).

Verdicts
--------

::

    SIGNOFF PASS carmanah_mas: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carmanah_mas_clip: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS carmanah_mas_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carmanah_mas_lp: 30 passed; not applicable: frozen, antenna, levels, faults

The recovered layout's ``record`` check compared its figures with run r18's
row and passed. Nothing stood open in sign-off; ``signoff/pending`` holds
only the two own checks' rows below.

Routed DEFs
-----------

::

    40803ae487321738ab8d82eedfc3925c3adc514ba8ce24bad692c2608d16cfd6  release 1.0
    5db84386ca7b8311e1eaab8ee4d34de3c7518daf7fcb608d57e7af0ccbdd0329  release 1.1
    0498401cf4e312e696f71370206f1e1ac0968f94d5aa104eabca361756ba8cb4  grade
    aa9e7991e513ae2f159f6352f538437b540d6262918cce577d01662e0e22087d  recovered layout

The first three equal releases 1.0 to 1.3; the fourth equals run r18's
working build.

Own checks
----------

Release 1.0, release 1.1 and the grade give run r15's lines:

::

    scan_shift: PASS 9275 of 9275 scan flops on 16 chains of 579-580 flops, 0 bits wrong
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4714, 5.9058, 15.2860 mW
    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 579-600 flops, 0 bits wrong
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4736, 5.9126, 15.3039 mW
    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 580-581 flops, 0 bits wrong
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.8% (at most 40%) of full load; standard cells 1.6551, 6.6502, 17.1521 mW

(with ``reset_xcheck`` and ``netlist_shares`` passing on each). The
recovered layout:

::

    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 580-581 flops, 0 bits wrong, 35 spare flops left out
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.5% (at most 40%) of full load; standard cells 1.4077, 5.6529, 14.6700 mW
    netlist_shares: PASS gated flops 8952 of 9303 (96.2%, at least 90%), SLVT cells 670 of 36913 (1.8%, at most 28%), 490 spare cells left out
    spare_cells: PASS 35 groups, 490 spare cells (...), 53.1 um2 = 0.82% of 6436.8 um2 of standard cells (at most 1.5%), farthest cell 22.36 um from a group's centre (at most 25 um)
    hold_buffers: FAIL 225 hold buffers (at most 1800), 222 of them needed at the 4 ps margin, by master: HB1xp67 27, HB2xp67 48, HB3xp67 48, HB4xp67 102; 3 not needed: hold4196 (5.6 ps without it), hold4192 (4.9 ps without it), hold4189 (4.4 ps without it); an estimate with the wires as they are
    recovery_targets: FAIL full load 14.67 mW own (at most 14.080), 15.31 mW extracted (at most 14.70); quarter 38.5% own, 39.2% extracted (at most 37.0%); idle 9.6% own, 10.6% extracted (at most 15%); area 6436.8 um2 without 490 spare cells (at most 6574)

The two failures are the listed misses of ``signoff/pending``, with the
figures of run r18. Release 1.4 is therefore released with these two
misses open: every sign-off check passes on all four layouts, and every own
check passes on the three earlier layouts and all but those two on the
recovered one.
