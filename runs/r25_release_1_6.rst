r25: release 1.6
================

This run built all five layouts from a clean checkout of commit d2fe438
beside the lock and ran ``make signoff SIGNOFF_FLAGS=--release`` (1 h 50
min: the five layouts one after the other in about 45 minutes, then the
five sign-offs with their own checks side by side at three threads each).
Five sign-offs side by side took about 50 GB, and the kernel killed the
metal layout's sign-off after its ``design`` check, so the target failed
on it. The metal layout's own checks and equivalence steps ran in that
group to their end. Its sign-off then ran alone in the same checkout with
the same bars (``signoff run signoff/carmanah_mas_metal.toml -j 4
--release``) once the release 1.0 group had finished. Commit a38ad09 now
runs at most three groups at once.

Verdicts
--------

::

    SIGNOFF PASS carmanah_mas: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carmanah_mas_clip: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS carmanah_mas_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carmanah_mas_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS carmanah_mas_metal: 31 passed; not applicable: antenna, levels, faults   (alone, after the others)

Each earlier layout's ``record`` check (17 of 17 items) compared its
figures with its row of ``runs/signoff.csv`` and passed.

The metal layout's sign-off, rerun alone (52 min 51 s at four threads),
passed its ``record`` check (17 of 17 items) against run r24's row:

::

    PASS  frozen       17 of 17 items passed
            note: clock_tree: frozen.except allows 1 changes
    setup/func/SS 0.037971 ns, u_operand.os_qline[50] to u_motion.md1_partial[0][9]
    hold/shift/FF 0.004555 ns, cmd_data[1] to u_cmd.q_entry0_q[1]
    figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 16,
      bench_throughput_pct 87.8, bench_cmd_latency_cycles 17, cell_area_um2 6497.1, power_mw 64.302

In the ``make signoff`` run itself the kernel killed it after these lines:

::

    PASS  design       14 of 14 items passed, 214 s
    bash: line 23: 30362 Killed                  signoff run signoff/carmanah_mas_metal.toml $jobs --release

Routed DEFs
-----------

::

    40803ae487321738ab8d82eedfc3925c3adc514ba8ce24bad692c2608d16cfd6  release 1.0
    5db84386ca7b8311e1eaab8ee4d34de3c7518daf7fcb608d57e7af0ccbdd0329  release 1.1
    0498401cf4e312e696f71370206f1e1ac0968f94d5aa104eabca361756ba8cb4  grade
    9a6fe21bb3c94e1ff5cf24edb0aa6e9889444e931ccaf5526a55fad029f95d2e  recovered layout (release 1.5)
    3cda5f3e0d640f8e1e0621399a7885136f2c8db2a28bf4114d3e123ee5246dff  metal layout (release 1.6)

The first four equal every earlier run's, and the metal layout's equals
runs r23 and r24. The metal layout's hand-off views (timing models, spares
left and change list) equal ``views/metal/`` byte for byte. The ECO's change
report gave again 0 cells added, removed or changed, 7 new and 9 rewired
nets, 9 masks changed (M1 to M5, V1 to V4) and M6 and above unchanged.

Own checks
----------

Metal layout:

::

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
      ceiling 15.46); quarter 36.0% own, 36.7% extracted (at most 37.0%); idle 6.1% own, 7.1% extracted; area 6443.4 um2
    equivalence: proved
    wrong_pin: refused (exit 2)
    zero_dropped: refused (exit 2)

The two failures are the listed misses of ``signoff/pending`` (run r23
gives their cause). Both equivalence bad cases ended with the prover's
INCONCLUSIVE (no relation between the registers), which fails the step,
not with a difference.

The recovered layout's lines equal run r22's (``hold_buffers`` 347 of 347
needed, ``recovery_targets`` failing on release 1.4's full-load goal alone,
listed). Release 1.0, its ECO and the grade passed every own check, with
their figures of run r22.

CI
--

``.ci/run`` on a clean clone of commit d2fe438, with an empty HOME and no
other environment but PATH, beside this run's builds: 26 passed, 0 failed
in 18 min 32 s.
