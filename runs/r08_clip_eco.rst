r08: output range as an ECO on release 1.0
===========================================

Release 1.1 adds the ``CLIP`` register and limits every output sample to
its range. The change was made as an ECO on the final database of release
1.0, whose routed DEF this run rebuilt unchanged (sha256
``40803ae487321738ab8d82eedfc3925c3adc514ba8ce24bad692c2608d16cfd6``, the
DEF of runs r06 and r07). Later runs compare with that checksum.

The record comes from a clean checkout of commit 2c193b3 with an empty
build folder, ``make signoff SIGNOFF_FLAGS=--record``: release 1.0's flow,
views and sign-off, then the ECO, its views, its sign-off and the own checks
on both layouts (56 minutes; 8 threads for the flow, 6 sign-off
jobs). The first whole sign-off of the ECO's layout ran earlier on the
working build at commit 6cd5b1d, with the bench still unpatched.

.. image:: r08_eco_area.png
   :width: 800

The changed area: release cells grey, the twenty ``CLIP`` flops blue, the
clock gate and its root buffer green, the decode and limit logic red (``make
eco-outputs``). The decode of 0x09 sits near the command queue in the west
of the picture, the write selects near the CD data registers, and the flops
and the limit between the horizontal filter's output register and the
output queue in the east.

The ECO
-------

The patch synthesized alone gave 138 cells (20 flops, one clock gate, 117
gates), met at the slow corner with 55 ps to spare under a quarter period
on each side. The ECO stage placed it into release 1.0's database in about
30 seconds, and the second session timed, repaired, filled and wrote it in
about 25 seconds:

::

    patch cells 138, flops 20, moved pins 11
    clock gate beside clockgate$_142 on clknet_leaf_21_clk, test enable net3331
    reset from net2328 of 6 active-high nets of the tree
    scan: 20 flops between _02851_ and u_coeff.vert_table\[17\]\[10\]$_DFFE_PP_
    nets touched 208, wires taken off 69
    cells added by the repair: 0

Legalization moved the new cells by 150 um in all and 6.3 um at most, with
every release cell locked. The incremental detailed route began with 50
violations on M2 to M6 where the new wires met old ones, and ended with none
after four passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r07)
     - ECO (this run)
     - Goal of the ECO
   * - cells added, removed, resized, moved
     - 
     - 139, 0, 0, 0
     - added at most 160, moved 0
   * - nets rerouted
     - 
     - 235
     - at most 400
   * - routed cells, cell area
     - 40,817, 6,758 um²
     - 40,956, 6,777 um²
     - 
   * - wire length
     - 270,440 um
     - 273,030 um
     - 
   * - setup, hold (sign-off)
     - +33.0 ps, +11.9 ps
     - +33.0 ps, +11.9 ps
     - positive
   * - worst setup and hold through the new cells
     - 
     - +67.1 ps (``clip_low_q[3]`` to ``out_data[1]``, slow), +27.3 ps
       (shift input of ``clip_low_q[2]``, fast)
     - positive
   * - latency, throughput
     - 17 cycles, 87.8%
     - 17 cycles, 87.8%
     - at most 19, at least 75%
   * - idle and quarter power (own check)
     - 9.6%, 38.6%
     - 9.6%, 38.6% (1.4736, 5.9126, 15.3039 mW)
     - at most 15%, 40%
   * - sign-off power
     - 65.54 mW
     - 65.56 mW
     - 
   * - scan chains
     - 579 to 580 flops
     - 579 to 600 (chain 7 takes the twenty ``CLIP`` flops)
     - within 5%

The goals in the ECO's configuration were committed after four trial runs
of the ECO script had reached the incremental route, and before any
sign-off run of the ECO. They come from the patch's synthesis and its port
list (138 cells and a root buffer; 64 release nets gaining patch pins, 11
moved pins and about 140 new nets), not from the trials' figures.

Sign-off
--------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  frozen       7 of 7 items passed, 159 s
    PASS  placement    4 of 4 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  lvs          7 of 7 items passed, 232 s
    PASS  grid         7 of 7 items passed, 341 s
    PASS  electrical   13 of 13 items passed, 430 s
    PASS  parasitics   3 of 3 items passed, 432 s
    PASS  corners      11 of 11 items passed, 434 s
    PASS  slack        45 of 45 items passed, 435 s
    PASS  crossings    9 of 9 items passed, 582 s
    PASS  bench        16 of 16 items passed, 586 s
    PASS  power        4 of 4 items passed, 595 s
    PASS  routing      6 of 6 items passed, 632 s
    PASS  macros       11 of 11 items passed, 685 s
    PASS  ir           2 of 2 items passed, 795 s
    PASS  rtl          7 of 7 items passed, 824 s
    PASS  constrained  19 of 19 items passed, 869 s
    PASS  clocks       13 of 13 items passed, 869 s
    PASS  exceptions   3 of 3 items passed, 869 s
    PASS  sdc          23 of 23 items passed, 870 s
    PASS  coverage     3 of 3 items passed, 873 s
    PASS  gatesim      24 of 24 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1063 s
    PASS  mutants      2 of 2 items passed, 1084 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carmanah_mas_clip: 30 passed; not applicable: antenna, levels, faults, record
    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 579-600 flops, 0 bits wrong
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4736, 5.9126, 15.3039 mW
    netlist_shares: PASS gated flops 8952 of 9303 (96.2%, at least 90%), SLVT cells 374 of 40956 (0.9%, at most 28%)

Release 1.0's layout in the same run:

::

    SIGNOFF PASS carmanah_mas: 29 passed; not applicable: frozen, antenna, levels, faults, record
    scan_shift: PASS 9275 of 9275 scan flops on 16 chains of 579-580 flops, 0 bits wrong
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4714, 5.9058, 15.2860 mW
    netlist_shares: PASS gated flops 8932 of 9283 (96.2%, at least 90%), SLVT cells 374 of 40817 (0.9%, at most 28%)

The ECO's ``frozen`` check compared its final DEF with release 1.0's: no
change of ports, pins, pin order, outline or placement, and the clock tree
changed only by the 22 new cells that ``frozen.except`` names (clock gate,
root buffer, twenty flops).

Bench
-----

The patched bench keeps twelve runs. The config, comp_reset and random runs
carry the new cases, and in this run they changed 2,598, 126, 411 and 485
words by the limit. Coverage of the patched RTL is 100% of lines and
99.76% of branches (the one branch missed is the tile directory's, as in
release 1.0), and every new line is reached. Sign-off's draw of mutants
put one into the new logic (the ``CLIP`` load condition inverted), which
the bench caught. Draws with seeds 2 to 9 put none there, so 82 mutants of
the same kinds were made by hand on every new line and run against all
twelve runs: 77 were caught, two are equivalent (a compare limit moved in
by one never changes a sample), and three widened the decode of picture
writes past 0x09. Those change no word, only when the render behind an
ignored write starts, so the interface note now says that such a write is
dropped at once, and commit c6b3b1e adds a check of that gap to the config
run (one cycle with and without an ignored write between two renders,
against 17 under each of the three mutants, which it catches).

Release 1.0's bench, unpatched, passed all twelve runs on the patched RTL
in the first sign-off of the ECO (commit 6cd5b1d).

What failed on the way
----------------------

- The first trial could not find the release registers: the database
  escapes the brackets of bus bits in instance names. The register table
  of the ECO script now drops the escapes, and the new flops are named with
  them, as the release's are.
- In the session that made the edits and the route, the extracted timing
  read setup -151 ps and hold -240 ps at the slow corner. A new session on
  the saved database read release 1.0's figures exactly (setup +26.5 ps and
  hold +29.5 ps at the flow's timer), so the timing and repair moved into a
  second session (``eco/clip_final.tcl``).
- The first repair used release 1.0's hold margin of 10 ps and padded 914
  ends that met hold by less than that, with a buffer each on a release
  net, although no hold check failed. Release 1.0 signed off without them,
  so the ECO repairs hold with a margin just under zero, and added nothing.
- The own checks on the ECO's layout first ran release 1.0's layout stages
  on the ECO's folder, because a make option that protects the ECO's final
  database is not handed to nested makes. The run was stopped, and the
  layout stages now stand aside in that make (``LAYOUT_STAGES=no``).
- The first whole sign-off of the ECO's layout (commit 6cd5b1d, release
  1.0's bench unpatched on the patched RTL) failed ``rebuilt``, since the
  ECO's timing models were not yet committed in ``views/clip``, and
  ``record``, which had no row for the ECO. Every other check passed: bench
  16 of 16, gatesim 24 of 24, mutants 30 of 30 and 20 of 20 with two more
  proved equivalent, coverage 99.70% of lines and 99.03% of branches (the
  ``CLIP`` write and the limit's two selects not reached, as expected of a
  bench that never writes ``CLIP``).

Not checked, or weak
--------------------

- DRC ran on 55 of 273 windows of the ECO's layout, as in every run.
- The ECO's goals bound the figures of ``frozen``; the detailed router may
  still move wires of nets that the ECO did not touch, which
  ``nets_rerouted`` counts (235 against 208 touched).
- The scan chain that takes the new flops is 3.6% longer than the
  shortest, where release 1.0's chains were balanced to one flop.
