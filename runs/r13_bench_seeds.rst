r13: the testbench's reset guard, one stimulus per seed, seed regression
=========================================================================

This run works on the testbench alone, on the working build of commits
784286d to 0c597fe (the bench as of 354a6e0). The RTL, constraints, flow and layouts did not change.
Release 1.0's bench is changed in ``tb/`` and release 1.1's and the grade's
through ``eco/tb.patch``.

Seed 30
-------

``+test=random +seed=30`` failed in Verilator, the simulator that sign-off
uses, on release 1.0's RTL and bench as on release 1.1's, and passed in our
simulator on both:

::

    Verilator, release 1.0 and release 1.1, old bench:
    1485625 cycle 1673 fcycle 1188: rst_n falls
    BENCH FAIL random, cycle 1676: fill_tready high while a reset is asserted
    1510489 cycle 1701 fcycle 1208: rst_n rises

    our simulator, old bench (another stimulus for the same seed):
    1378177 cycle 1552 fcycle 1103: rst_n falls
    BENCH PASS

``rst_n`` fell at 1485.625 ns, which is a rising edge of ``fclk``
(0.625 + 1188 x 1.25 ns). The guard had waited for the falling edge of
``clk`` at 1485.624 ns and meant to add 1 ps, or 3 ps where that would land
on the ``fclk`` grid. It computed the time as ``longint'($realtime *
1000.0)``, which Verilator 5.046 evaluates with ``$realtime`` as whole
nanoseconds (1485000), so the test for the grid never fired and the reset
landed on the edge. ``make time-probe`` shows both the reading and the
resolution:

::

    Verilator:
    probe: after #0.4444 the time is 444 ps, $realtime * 1000 reads 0, a copy * 1000 reads 444
    probe: after #0.001 the time is 445 ps
    probe: after #1.2345 the time is 1683 ps, $realtime * 1000 reads 1000, a copy * 1000 reads 1683
    simulator:
    probe: after #0.4444 the time is 444 ps, $realtime * 1000 reads 444, a copy * 1000 reads 444
    probe: after #0.001 the time is 445 ps
    probe: after #1.2345 the time is 1683 ps, $realtime * 1000 reads 1683, a copy * 1000 reads 1683

Both simulators place the guard's delays at 1 ps (the bench's precision),
and both round each half period of ``clk`` to 444 ps. Only the reading of
the time differs.

With the reset in the time step of the edge, the bench's fabric process ran
after the reset and counted that edge as the first with ``rst_n`` low. The
block's fabric side took the level from before the edge, so its
synchronizer counted from the next edge, and ``fill_tready`` fell just after
the third edge, where the bench expected it low. In hardware the order of a
reset and an edge that coincide is free, and the interface note allows the
port to fall after the second or the third edge. The block met the note's
reset rules: the compute reset reached the fabric side alone, through its
two flops, and no port took a transfer while the logic behind it was in
reset. The bench was at fault.

The guard now copies the time into a variable before it scales it, and a
reset edge in the time step of any clock edge fails the run, whichever of
the two processes runs first. The old guard, put back into the new bench
(``tests/cases/reset_guard_whole_ns.patch``), fails the unseeded
``comp_reset`` run in Verilator with that check, and 17 of 200 seeds of
it. The random run's stimulus for a seed has changed with the draw order
(below), so seed 30 no longer lands on the grid with the old guard, and the
new check is shown failing on ``comp_reset`` instead:

::

    bench-cases: PASS random_seed_30 (rtl10, verilator, +test=random +seed=30) passes
    bench-cases: PASS random_seed_30 (rtl10, sim, +test=random +seed=30) passes
    bench-cases: PASS random_seed_30 (rtl11, verilator, +test=random +seed=30) passes
    bench-cases: PASS random_seed_30 (rtl11, sim, +test=random +seed=30) passes
    bench-cases: PASS reset_guard_whole_ns (rtl10, verilator, +test=comp_reset) fails as expected:
      BENCH FAIL comp_reset, cycle 14173: bench: rst_n fell in the time step of a clock edge

The unseeded ``comp_reset`` run of sign-off thus had a reset on a clock edge
with the old guard too, which happened to pass.

One stimulus per seed
---------------------

The old random run drew the origin and block size of each render in one
expression each, with two or four draws. Verilator evaluates them in
another order than our simulator, which takes them left to right. Every
draw is now a statement of its own. Each run prints a digest (32-bit
FNV-1a) of the commands it queued, the fill beats that the block took, its
``out_ready`` pattern and its reset edges. In ``make regress`` the digests
of the two simulators are equal on all 300 seeded runs of the patched RTL
(seeds 1 to 100 of ``random``, ``comp_reset`` and ``fab_reset``). Seeds 1
to 10 (command and reset digests; the fill and ``out_ready`` digests agree
as well):

.. list-table::
   :header-rows: 1

   * - Seed
     - ``random``
     - ``comp_reset``
     - ``fab_reset``
   * - 1
     - c80305c3, 7cf82658
     - e56d1439, 038bf9bc
     - 547e2e05, b6572ac3
   * - 2
     - 4f09fd4f, 057e18ee
     - e56d1439, c79bd76f
     - 547e2e05, 2bbff4a5
   * - 3
     - 9829d8ca, 041c7394
     - e56d1439, 9fce7708
     - 547e2e05, 0911b3e9
   * - 4
     - 326376ef, cdaf9d1e
     - e56d1439, 2c633f22
     - 547e2e05, 9f455246
   * - 5
     - e25a06a1, c60ee141
     - e56d1439, a2ac7872
     - 547e2e05, 31187316
   * - 6
     - be012e9c, 152a3aa1
     - e56d1439, 7101b046
     - 547e2e05, d7fe2696
   * - 7
     - 19488fce, d687de70
     - e56d1439, bedb7763
     - 547e2e05, da342da1
   * - 8
     - cf6622c2, 3783061c
     - e56d1439, e1220dd4
     - 547e2e05, 331d41ee
   * - 9
     - 73e4141d, 0b3eae1d
     - e56d1439, 267be870
     - 547e2e05, 86abf677
   * - 10
     - 6d08389d, 96b2b245
     - e56d1439, fa3c4ca4
     - 547e2e05, f19adb90

The reset runs queue a fixed command list, so their command digests are
equal over the seeds, and their drawn reset instants differ. With the old
draw order put back into the random run (``tests/cases/draw_order_shared.patch``),
all ten seeds draw different stimuli in the two simulators, and our
simulator's digest equals the new bench's:

::

    seed 1: Verilator commands=886265fd resets=6c3859c8, simulator commands=825497a8 resets=7cf82658
    seed 3: Verilator commands=6a2bd8a8 resets=f5e15fa4, simulator commands=d13f76fe resets=041c7394

Reset instants
--------------

Without a seed, each reset edge comes 1 ps after a falling edge of ``clk``,
as before. With ``+seed=N`` each reset edge waits a drawn number of ``clk``
cycles (none in one draw of four, else 1 to 32), then either edge of
``clk`` and 1 ps to half a period after it, pushed on where that lands on
either clock grid. A seeded ``fab_reset`` run also adds four fabric resets
at drawn moments of running traffic, one in four followed by a second one
before the restart. Each run prints the falls of each reset after power-up,
and ``make regress`` sums them. On 100 seeds of the patched RTL (either
simulator, the counts are equal), in quarters of each clock's period and by
what the ports were doing:

.. list-table::
   :header-rows: 1

   * - Falls
     - ``clk`` quarters
     - ``fclk`` quarters
     - fill mid-packet, header waiting, credit out, word taken, word held, command waiting, restart pending, idle
   * - ``rst_n`` in ``comp_reset``
     - 991, 910, 980, 1019
     - 1012, 1004, 924, 960
     - 1041, 153, 801, 552, 100, 849, 593, 1707
   * - ``frst_n`` in ``fab_reset``
     - 287, 276, 327, 319
     - 328, 287, 276, 318
     - 708, 19, 71, 220, 467, 456, 18, 200
   * - ``rst_n`` in ``random``
     - 19, 20, 24, 29
     - 20, 34, 24, 14
     - 90, 0, 1, 61, 20, 90, 0, 0
   * - ``frst_n`` in ``random``
     - 24, 17, 37, 30
     - 30, 29, 25, 24
     - 105, 3, 0, 71, 20, 107, 0, 0

Each reset fell in every quarter of both periods and in every port state
in its own run. The random run resets only during traffic, so its resets
never found the ports idle or a restart pending.

Seed regression
---------------

``make regress REGRESS_JOBS=4`` (4 runs side by side, 2 simulator threads
each, 161 s), at commit 0c597fe:

::

    set              simulator  source         run         passed failed    mean s     max s
    rtl11-verilator  verilator  rtl-1.1        random         100      0       0.3       0.7
    rtl11-verilator  verilator  rtl-1.1        comp_reset     100      0       0.6       0.8
    rtl11-verilator  verilator  rtl-1.1        fab_reset      100      0       0.5       0.7
    rtl11-sim        sim        rtl-1.1        random         100      0       0.9       1.3
    rtl11-sim        sim        rtl-1.1        comp_reset     100      0       1.2       1.5
    rtl11-sim        sim        rtl-1.1        fab_reset      100      0       1.1       1.5
    rtl10-sim        sim        rtl-1.0        random          20      0       1.0       1.2
    rtl10-sim        sim        rtl-1.0        comp_reset      20      0       1.2       1.4
    rtl10-sim        sim        rtl-1.0        fab_reset       20      0       1.2       1.4
    net10            sim        netlist-1.0    random           3      0       3.8       4.9
    net10            sim        netlist-1.0    comp_reset       3      0       4.9       5.6
    net10            sim        netlist-1.0    fab_reset        3      0       4.7       5.1
    net11            sim        netlist-1.1    random           3      0       2.9       3.6
    net11            sim        netlist-1.1    comp_reset       3      0       4.7       5.7
    net11            sim        netlist-1.1    fab_reset        3      0       4.5       5.0
    net1250          sim        netlist-1250   random           3      0       3.2       3.6
    net1250          sim        netlist-1250   comp_reset       3      0       5.0       5.4
    net1250          sim        netlist-1250   fab_reset        3      0       4.7       4.9
    687 runs in 161 s of wall time
    Digests of rtl11-verilator and rtl11-sim: 300 seeds equal, 0 differ.
    regress: PASS 687 runs

The netlist sets run at each layout's own clock (888.8 ps, 888.8 ps and
800 ps) with release 1.0's bench on its netlist and the patched bench on the
other two.

Every run passed, so no seed had to be diagnosed in this run. The failures
that the regression found while the bench was changed are all bench faults,
each fixed and listed in the review table:

.. list-table::
   :header-rows: 1

   * - Runs
     - Seeds
     - First failing check
     - Cause
   * - ``random``, old bench, Verilator
     - 30
     - ``fill_tready high while a reset is asserted``
     - reset on an ``fclk`` edge (R39)
   * - ``random``, old bench, Verilator (84, 91) and our simulator (84);
       new bench with the old guard, Verilator (84)
     - 84, 91
     - ``credit for slot 14, which the fabric holds free``
     - stale packet drawn while the block discarded before a restart (R42)
   * - ``comp_reset``, release 1.1's old bench, both simulators
     - 20 of 100
     - ``bench: no stale header after the restart credit``
     - a waiting old-epoch header was not counted as the stale one (R43)
   * - ``comp_reset``, release 1.1, both simulators
     - 45
     - ``bench: output range: the CLIP write in the first cycle after the reset cut no word``
     - range 150 to 800 inside every sample of the picture (R44)

A longer run of 1,000 seeds of each run on the patched RTL in both
simulators and 200 on release 1.0's RTL (``REGRESS_DIR=build/carmanah_mas/regress_1000
REGRESS_SETS="rtl11-verilator rtl11-sim rtl10-sim" REGRESS_SEEDS=1000
REGRESS_SEEDS_10=200 REGRESS_JOBS=4``, bench of 354a6e0):

::

    rtl11-verilator  verilator  rtl-1.1        random        1000      0
    rtl11-verilator  verilator  rtl-1.1        comp_reset    1000      0
    rtl11-verilator  verilator  rtl-1.1        fab_reset     1000      0
    rtl11-sim        sim        rtl-1.1        random        1000      0
    rtl11-sim        sim        rtl-1.1        comp_reset    1000      0
    rtl11-sim        sim        rtl-1.1        fab_reset     1000      0
    rtl10-sim        sim        rtl-1.0        random         200      0
    rtl10-sim        sim        rtl-1.0        comp_reset     200      0
    rtl10-sim        sim        rtl-1.0        fab_reset      200      0
    6600 runs in 1365 s of wall time
    Digests of rtl11-verilator and rtl11-sim: 3000 seeds equal, 0 differ.
    regress: PASS 6600 runs

The regression fails on a bad input: the compute reset carried into the
``fclk`` domain by one flop with an asynchronous assertion instead of the
two plain flops (``tests/cases/regress_reset_sync_one_stage.patch``),
``make regress REGRESS_RTL_PATCH=tests/cases/regress_reset_sync_one_stage.patch
REGRESS_SETS="rtl11-verilator rtl11-sim"``:

::

    rtl11-verilator  verilator  rtl-1.1-mutant random          49     51
    rtl11-verilator  verilator  rtl-1.1-mutant comp_reset       0    100
    rtl11-verilator  verilator  rtl-1.1-mutant fab_reset      100      0
    rtl11-sim        sim        rtl-1.1-mutant random          49     51
    rtl11-sim        sim        rtl-1.1-mutant comp_reset       0    100
    rtl11-sim        sim        rtl-1.1-mutant fab_reset      100      0
    regress: FAIL 302 of 600 runs failed, 0 digest faults

Every failure is a port check, for example ``BENCH FAIL comp_reset, cycle
N: fill_tready fell ... ns after the last rising edge of fclk (rst_n 0,
frst_n 1)``: the port now falls at once with ``rst_n`` instead of just after
an ``fclk`` edge. A synchronizer with one plain flop instead of two passes
all 90 runs of a shorter trial (30 seeds), because the bench does not check
that a port stays up for the second edge after the fall. That is listed as
open.

Allowances
----------

Port timing allowed 0.1 ns after the edge. All four ports are driven from
registers of their own clock, gated only by the synchronized resets, so the
allowance is now 0 for runs without delays. A port that follows an input
shows 0.05 ns after the edge, where the bench drives its inputs:
``cmd_ready`` gated by ``cmd_valid`` (``tests/cases/port_cmd_ready_comb.patch``)
passed all twelve runs with 0.1 ns and now fails:

::

    bench-cases: PASS port_cmd_ready_comb (rtl10, sim, +test=latency) fails as expected:
      BENCH FAIL latency, cycle 35: cmd_ready fell 0.050 ns after the last rising edge of clk (rst_n 1, frst_n 1)

Near two close compute resets the bench allowed two restarts whenever the
first was still awaited. The earlier reset's restart credit can leave only
on the first two ``fclk`` edges after the second fall, because the second
reset masks the credit register from the third edge on. The extra restart is
now allowed only in that window. No single-line mutant was found that only
the tightened check catches, since the block's state after the second
release is that of a single reset. A restart sequence that repeats
(``tests/cases/restart_repeat.patch``) is still caught:

::

    bench-cases: PASS restart_repeat (rtl10, sim, +test=comp_reset) fails as expected:
      BENCH FAIL comp_reset, cycle 938: restart credit c0 without a reset

Sign-off's bench checks
-----------------------

With the bench of 784286d, on the working build (run r14 measured the same
with the final bench of 354a6e0 from a clean checkout):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Coverage, lines and branches
     - Mutants
   * - release 1.0
     - 16 of 16
     - 100%, 99.75%
     - 30 of 30, 20 of 20
   * - release 1.1
     - 16 of 16
     - 100%, 99.76%
     - 30 of 30, 20 of 20
   * - grade
     - 16 of 16
     - 100%, 99.76%
     - 30 of 30, 20 of 20

The whole sign-off of the recorded run r14 ran every bench run on the
synthesized and final netlists of each layout (``gatesim``) with this bench.

Release 1.0's new bench also passes all twelve sign-off runs on the patched
RTL in our simulator, so its random writes above 0x08 still draw no 0x09
there.

What was not run
----------------

- The coincident reset and clock edge is not simulated. The bench keeps
  every reset edge at least 1 ps off both clock grids, so the interface
  note's table of transfers in the edge of a reset comes from the RTL.
- The netlist sets run 3 seeds of each run, in our simulator only.
- The bench models no metastability: a reset synchronizer with one stage
  less passes the regression (one with an asynchronous assertion fails, as
  above).
