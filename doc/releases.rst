Releases
========

Carmanah-MAS is the motion-adaptive interlaced source sampler of a
broadcast DVE processor, hardened on ASAP7 as one flat L-shaped block.
Release 1.0 laid it out at 1.125 GHz. Later releases added layouts or
changed the testbench, and release 1.5 changed the recovered layout of
release 1.4, while the layouts of releases 1.0 and 1.1 and the grade kept
their routed DEFs. We name each release by its commit. The tags ``v1.0`` to
``v1.6`` mark the same commits, but they are local tags and a checkout need
not carry them.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Tag
     - Change
     - Release run
   * - 1.0
     - 898a6f8ff253
     - ``v1.0``
     - first layout, ``carmanah_mas``
     - r07
   * - 1.1
     - 8b1bdb41607e
     - ``v1.1``
     - output range as an ECO, ``carmanah_mas_clip``
     - r09
   * - 1.2
     - 6f7be7d41c7b
     - ``v1.2``
     - 1.25 GHz grade, ``carmanah_mas_1250``
     - r12
   * - 1.3
     - 4cd796e6ec9f
     - ``v1.3``
     - testbench only
     - r15
   * - 1.4
     - 610fe018f7a1
     - ``v1.4``
     - recovered layout, ``carmanah_mas_lp``
     - r19
   * - 1.5
     - e9d575e89a31
     - ``v1.5``
     - idle floor of the recovered layout
     - r22
   * - 1.6
     - d2fe438632c1
     - ``v1.6``
     - ``SPATIAL`` as a metal-only ECO, ``carmanah_mas_metal``
     - r25

Own-check figures are on placement estimates and "extracted" figures on the
views' typical SPEF. Every figure names the run that made it, and the run
records are listed in the run table (Runs).

Release 1.0
-----------

Release 1.0 is commit 898a6f8ff253 (tag ``v1.0``). The RTL is frozen at
commit edbc37e, and the outline derived from its netlist is fixed in the
flow settings and in the specification's limits. A checkout of commit
898a6f8 gives the sources and documents as released. ``make final gds
views`` builds the layout and its views into ``build/carmanah_mas/``, and
``signoff run signoff/carmanah_mas.toml`` signs it off.

The release run r07 built it from a clean checkout and gave SIGNOFF PASS
with ``--release`` (30 checks, nothing pending), and every own check passed
on the same layout. Runs r08 to r15 rebuilt the same layout and passed
again, r09, r12 and r15 with ``--release``. The routed DEF has the sha256
``40803ae487321738ab8d82eedfc3925c3adc514ba8ce24bad692c2608d16cfd6``, the
same in runs r06 to r22.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, at commit 898a6f8
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release``, 30 checks
     - r07
   * - Setup and hold, both modes, slow/typical/fast
     - positive
     - setup +33.0 ps (slow), hold +11.9 ps (fast)
     - r07
   * - Sustained throughput, 30 degrees, fills running
     - at least 75%
     - 87.8%
     - bench ``workload``, r07
   * - Command to output
     - at most 19 cycles
     - 17
     - bench ``latency``, r07
   * - Outline
     - die area at most 25,221 um²
     - 25,220 um² (200.88 by 125.55 um L, notch x > 120.528, y > 62.64 um)
     - r07
   * - Static IR drop per rail
     - at most 3% of 0.7 V
     - 1.94% (13.6 mV)
     - r07
   * - Idle standard-cell power
     - at most 15% of full load
     - 9.6% (1.47 of 15.29 mW)
     - own check, r07
   * - Quarter-load standard-cell power
     - at most 40% of full load
     - 38.6% (5.91 mW)
     - own check, r07
   * - Flops behind clock gates
     - at least 90%
     - 96.2% (8,932 of 9,283)
     - own check, r07
   * - SLVT cells
     - at most 28%
     - 0.9%
     - own check, r07
   * - Cells
     - ceiling 100,000 (plan about 50,000)
     - 33,690 synthesized, 40,817 routed
     - r07
   * - Scan
     - 16 chains within 5%
     - 579 to 580 flops, shift passes on every chain
     - own check, r07
   * - Unknown control outputs after reset
     - none
     - none of 5,587 samples
     - own check, r07
   * - Coverage
     - 90% of lines and branches
     - 100% lines, 99.75% branches
     - r07
   * - Mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - r07
   * - Hand-off views
     - rebuilt unchanged
     - 7 of 7 equal to ``views/``
     - r07


Work closed in this release:

- the specification, interface note, integration notes, review table and
  protocol models
- the reference model and the testbench (twelve runs, with port-timing,
  fabric-model and test-mode checks)
- the RTL, frozen at commit edbc37e
- synthesis, scan, the floorplan at the frozen outline, power grid, clock
  tree, routing and GDS
- the hand-off views with their check and bad cases
- every sign-off check and every own check (scan shift, reset four-state,
  power ratios, gating and SLVT shares)

Open items that date from this release and still stand:

- The sign-off's DRC runs its deck on 55 of the die's 273 windows in a
  run. On release 1.0's layout DRC alone also passed six other draws
  (``--seed 4`` to ``--seed 9``), and on the layout of run r05 two draws
  (``--seed 2`` and ``--seed 3``). The draws are random and may overlap,
  so windows that no run drew were not checked.
- The banks are empty black boxes in the GDS, since the kit's memories have
  no drawn view. Their abstract holds M4 pin squares 24 nm from its own
  rails, under the deck's 40 nm, and the top that streams their layout in
  must judge that.
- The banks have typical-corner models only, so their timing at the slow
  and fast corners and their power (25.3 mW from the models, plus the
  24 mW that sign-off adds) are estimates.
- The timing models carry no derates and leave out exceptions that end
  inside the block (see the integration notes).
- Setup margin on ``clk`` is 33.0 ps at the slow corner (3.7% of the
  period), for release 1.1 as well.
- Sign-off's comparison of the RTL with the synthesized netlist rests 61 or
  62 of about 28,400 compare points on 20,000 random cycles instead of a
  proof, on every layout. The equivalence checks of the final netlists
  pass.

Release 1.1
-----------

Release 1.1 is commit 8b1bdb41607e (tag ``v1.1``). It adds a programmable
output range (register ``CLIP``) as an ECO on release 1.0's final database,
with the RTL patched by ``eco/rtl.patch``. ``make eco-outputs``
builds the layout and its views into ``build/carmanah_mas_clip/``, and
``signoff run signoff/carmanah_mas_clip.toml`` signs it off.

Run r08 (commit 2c193b3) built release 1.0 and the ECO from a clean
checkout and recorded both. The release run r09 built it from a clean
checkout and gave SIGNOFF PASS with ``--release`` (31 checks, ``frozen``
included, nothing pending), and every own check passed on it. Runs r11,
r12, r14 and r15 rebuilt the same layout and passed again, r12 and r15 with
``--release``. The routed DEF has the sha256
``5db84386ca7b8311e1eaab8ee4d34de3c7518daf7fcb608d57e7af0ccbdd0329``, the
same in runs r08 to r22.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release``, 31 checks, ``frozen`` included
     - r09
   * - Setup and hold, both modes, slow/typical/fast
     - positive
     - setup +33.0 ps (slow), hold +11.9 ps (fast)
     - r09
   * - Sustained throughput, 30 degrees, fills running
     - at least 75%
     - 87.8%
     - bench ``workload``, r09
   * - Command to output
     - at most 19 cycles
     - 17
     - bench ``latency``, r09
   * - ECO cells added
     - at most 160
     - 139
     - ``frozen``, r09
   * - ECO cells moved
     - none
     - none (none resized or removed)
     - ``frozen``, r09
   * - ECO nets rerouted
     - at most 400
     - 235
     - ``frozen``, r09
   * - Frozen against release 1.0
     - ports, pins, pin order, outline, placement, clock tree
     - no change but the 22 new clock-tree cells
     - ``frozen``, r09
   * - Outline
     - die area at most 25,221 um²
     - 25,220 um²
     - r09
   * - Static IR drop per rail
     - at most 3% of 0.7 V
     - 1.94% (13.6 mV)
     - r09
   * - Idle standard-cell power
     - at most 15% of full load
     - 9.6% (1.47 of 15.30 mW)
     - own check, r09
   * - Quarter-load standard-cell power
     - at most 40% of full load
     - 38.6% (5.91 mW)
     - own check, r09
   * - Flops behind clock gates
     - at least 90%
     - 96.2% (8,952 of 9,303)
     - own check, r09
   * - SLVT cells
     - at most 28%
     - 0.9%
     - own check, r09
   * - Cells
     - ceiling 100,000 (plan about 50,000)
     - 34,009 synthesized, 40,956 routed
     - r09
   * - Scan
     - 16 chains within 5%
     - 579 to 600 flops, shift passes on every chain
     - own check, r09
   * - Unknown control outputs after reset
     - none
     - none of 5,587 samples
     - own check, r09
   * - Coverage
     - 90% of lines and branches
     - 100% lines, 99.76% branches
     - r09
   * - Mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - r09
   * - Hand-off views
     - rebuilt unchanged
     - abstract and outline equal to release 1.0's, models equal to ``views/clip/``
     - r09


Work closed in this release: the ECO on release 1.0's final database, and
the testbench's cases for the output range.

Open items that date from this release and still stand:

- The ECO's scan chain 7 holds 600 flops against 579 or 580 in the others
  (3.6%, within the 5% balance).
- In the random runs 3% to 13% of the words are limited by a random
  ``CLIP`` range, so their filter result is checked only inside it.
- Release 1.0's bench writes random data to addresses above 0x08 and its
  model ignores them. A draw of 0x09 would fail on the RTL of release 1.1.
  Its sign-off runs draw none, and all twelve pass on the patched RTL in
  the simulator (run r13).
- Sign-off's mutant draws put one mutant into the new logic. The other new
  lines were probed by 82 hand-made mutants (77 caught, two equivalent,
  three caught since commit c6b3b1e by the ignored-write check).
- Quarter-load power is 38.6% of full load in the own check and 39.4% on
  the extracted parasitics of the power report, close to the 40% limit.

Release 1.2
-----------

Release 1.2 is commit 6f7be7d41c7b (tag ``v1.2``). It adds a faster speed
grade, release 1.1's function at 1.25 GHz (800 ps), laid out again from
synthesis in release 1.0's outline, pins and abstract. ``make
grade-outputs`` builds it and its views into ``build/carmanah_mas_1250/``,
and its timing models are kept in ``views/1250/``.

Run r10 (commits 1d20124 to dc82d4e) tried three layouts on the working
build and kept one. Run r11 (commit dc82d4e) built release 1.0, release 1.1
and the grade from a clean checkout and recorded all three. The release run
r12 gave SIGNOFF PASS with ``--release`` on each. The grade's routed DEF
has the sha256
``0498401cf4e312e696f71370206f1e1ac0968f94d5aa104eabca361756ba8cb4``, the
same in runs r12 to r22.

.. image:: ../runs/r10_units.png
   :width: 800

The grade's cells by unit (run r10): command, address and coordinate blue,
tile directory and scheduler orange, operand select green, motion and blend
red, filters purple, coefficients brown, output queue pink, fill and credit
FIFOs olive, clock tree and resets dark grey. Banks are grey, signal pins
black and the free notch hatched. The picture is drawn by ``make
grade-outputs`` (``unit-picture``). Its threshold flavours (``vt-picture``,
RVT grey-blue, LVT orange, SLVT red) and how its time was found are in run
r10's record.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release``, 30 checks
     - r12
   * - Setup and hold, both modes, slow/typical/fast
     - positive at 800 ps
     - setup +26.9 ps (slow), hold +11.6 ps (fast)
     - r12
   * - Sustained throughput, 30 degrees, fills running
     - at least 75%
     - 87.8% at 800 ps
     - bench ``workload``, r12
   * - Command to output
     - at most 19 cycles
     - 17
     - bench ``latency``, r12
   * - Outline, pins and abstract
     - release 1.0's
     - abstract and outline equal to release 1.0's committed ones
     - ``rebuilt``, r12
   * - Outline
     - die area at most 25,221 um²
     - 25,220 um²
     - r12
   * - Static IR drop per rail
     - at most 3% of 0.7 V, banks at 3.9 and 2.8 mW
     - 2.20% (15.4 mV)
     - r12
   * - Idle standard-cell power
     - at most 15% of full load
     - 9.6% (1.66 of 17.15 mW)
     - own check, r12
   * - Quarter-load standard-cell power
     - at most 40% of full load
     - 38.8% (6.65 mW)
     - own check, r12
   * - Flops behind clock gates
     - at least 90%
     - 96.2% (8,952 of 9,303)
     - own check, r12
   * - SLVT cells
     - at most 28%
     - 1.8% (746 of 41,222), 0.009 of 0.031 mW of leakage (LVT 28%, 0.017 mW)
     - own check, r12
   * - Full-load power, banks included
     - reported
     - 72.97 mW (release 1.1: 65.56 mW)
     - r12
   * - Cells
     - ceiling 100,000 (plan about 50,000)
     - 34,331 synthesized, 41,222 routed
     - r12
   * - Scan
     - 16 chains within 5%
     - 580 to 581 flops, shift passes on every chain
     - own check, r12
   * - Unknown control outputs after reset
     - none
     - none of 5,587 samples
     - own check, r12
   * - Coverage
     - 90% of lines and branches
     - 100% lines, 99.76% branches
     - r12
   * - Mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - r12
   * - Hand-off views
     - rebuilt unchanged
     - abstract and outline equal to release 1.0's, models equal to ``views/1250/``
     - r12


Work closed in this release: the grade, laid out from synthesis at 800 ps
with release 1.0's pins, its timing plan reviewed (R31 to R38), and its
hand-off views with their check and bad cases.

Open items that date from this release and still stand:

- Setup margin on ``clk`` is 26.9 ps at the slow corner (3.4% of 800 ps).
  579 endpoints lie within 100 ps of failing in the flow's own path report
  (``make grade-paths``), most of them in the temporal blend and the
  vertical filter. The worst port is ``out_ready`` with 52.3 ps, since it
  ends on a clock gate's enable.
- The bank read paths keep 113.1 ps at the slow corner on the banks'
  typical view derated by 10%. With the banks derated by 1.45 (as the
  kit's flops slow down) they keep 36.8 ps. Both are estimates.
- The banks' power is an estimate (28.3 mW from the models plus the
  26.8 mW that sign-off adds), for the reason given under release 1.0.
- The floorplan drop run loads the cells at the grade's measured 17.9 mW.
  With release 1.0's older 22.3 mW scaled to 1.25 GHz it would read 2.57%
  against its own 2.5% bar (sign-off reads 2.20% against 3%).
- Quarter-load power is 38.8% of full load in the own check and 39.4%
  extracted, close to the 40% limit.
- On the grade's layout of run r10, DRC alone passed three other draws
  (``--seed 2`` to ``--seed 4``) beside the sign-off's own. Windows that no
  draw took were not checked.

Release 1.3
-----------

Release 1.3 is commit 4cd796e6ec9f (tag ``v1.3``). It changes the
testbench alone, which is locked for the later releases. Run r13 (commits
784286d to 0c597fe) tested the reset guard, one stimulus per seed, the
seed regression (687 runs, and 6,600 on 1,000 seeds) and the bench cases on
the working build, with no layout change. Run r14 (commit aeb7348) built the three layouts from a clean
checkout with the new bench and recorded them. The release run r15 gave
SIGNOFF PASS with ``--release`` on all three, nothing pending, and every
own check passed. The three routed DEFs kept their checksums in runs r14
and r15.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Random seed 30
     - passes in both simulators on releases 1.0 and 1.1
     - passes in all four (``make bench-cases``)
     - r13
   * - Reset edges
     - off both clock grids in both simulators
     - none in the time step of a clock edge in 687 regression runs and 6,600 longer ones; the old
       guard fails that check
     - r13
   * - One stimulus per seed
     - equal digests in both simulators
     - 300 of 300 seeds (100 of each seeded run), 3,000 of 3,000 in the longer run; the old draw
       order differs on all of seeds 1 to 10
     - r13
   * - Seed regression, patched RTL
     - at least 100 seeds of each run in each simulator
     - 600 of 600 runs pass (100 seeds of ``random``, ``comp_reset``, ``fab_reset`` in each)
     - r13
   * - Seed regression, release 1.0's RTL
     - at least 20 seeds of each run
     - 60 of 60 pass
     - r13
   * - Seed regression, final netlists
     - at least 3 seeds of each run at each layout's clock
     - 27 of 27 pass
     - r13
   * - Regression on a bad input
     - fails
     - a reset synchronizer with an asynchronous assertion fails 302 of 600 runs
     - r13
   * - Coverage, every configuration
     - 90% of lines and branches
     - 100% lines; branches 99.75% (release 1.0), 99.76% (release 1.1 and grade)
     - r15
   * - Mutants, every configuration
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20 on each
     - r15
   * - Sign-off of every layout with the new bench
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` on all three, nothing pending, every own check passes
     - r15
   * - Routed DEFs
     - unchanged
     - release 1.0 ``40803ae4...cfd6``, release 1.1 ``5db84386...0329``, grade ``0498401c...8cb4``
     - r14, r15


Work closed in this release: the bench's reset guard, stimulus digest and
seeded reset instants, the seed regression and the bench's named cases.

Open items that date from this release and still stand:

- The testbench keeps every reset edge at least 1 ps off both clock grids,
  so a reset in the same instant as a clock edge is never simulated. The
  interface note's table of transfers in the edge of a reset comes from
  the RTL.
- The bench models no metastability, and a reset synchronizer with one
  stage less passes it.
- The seed regression runs 3 seeds of each run on the final netlists, in
  the simulator only. The RTL sets run 100 to 1,000 seeds.

Release 1.4
-----------

Release 1.4 is commit 610fe018f7a1 (tag ``v1.4``). It adds the recovered
layout (configuration ``carmanah_mas_lp``), release 1.1's function at
1.125 GHz laid out again from synthesis in release 1.0's outline, pins and
abstract. It brings a hold margin on the final layout alone, the kit's
delay cells and a hold trim, scan chains ordered by clock gate, a sparser
clock tree and spare cells for fixes in metal alone. ``make lp-outputs``
rebuilds it from a checkout of commit 610fe01.

Run r16 measured release 1.1 again with the locked testbench (power by unit
and group, hold buffers by stage and cause, area by unit, hold pairs), and
the goals were set against those figures. Run r17 took trial layouts to the
final stage. Run r18 built the recovered layout at commit 5b8edaa and
signed it off with ``--record``, and its record was committed at 610fe01. The release run r19 built
all four layouts from a clean checkout and gave SIGNOFF PASS with
``--release`` on each. The three earlier DEFs were unchanged, and the
recovered layout's routed DEF
(``aa9e7991e513ae2f159f6352f538437b540d6262918cce577d01662e0e22087d``)
equalled run r18's. Two own checks of the recovered layout missed and were
listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1 (r16)
     - Goal
     - Recovered layout
     - Run
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS with ``--release``, 30 checks, nothing open in sign-off
     - r18, r19
   * - Hold buffers, all stages
     - 3,687
     - at most 1,800, each on an end that fails hold at the 4 ps margin without it
     - 225; 222 needed by the check's estimate, 3 keep their end 4.4 to 5.6 ps without them
       (**listed miss**)
     - own check ``hold_buffers``, r18
   * - Full-load standard-cell power, own check / extracted
     - 15.30 / 15.98 mW
     - at most 14.08 / 14.70 mW
     - 14.67 / 15.31 mW, 4.1% and 4.2% lower (**listed miss**)
     - own check ``recovery_targets``, r18
   * - Quarter-load power, own check / extracted
     - 38.6% / 39.4%
     - at most 37.0% of the recovered full load
     - 38.5% / 39.2% (**listed miss**)
     - ``recovery_targets``, r18
   * - Idle share
     - 9.6% / 10.7%
     - at most 15%
     - 9.6% / 10.6%
     - ``power_ratio``, ``recovery_targets``, r18
   * - Standard-cell area, spare cells left out
     - 6,777 um²
     - at most 6,574 um²
     - 6,437 um² (5.0% lower)
     - ``recovery_targets``, r18
   * - Spare cells
     - none
     - groups within 25 um of every cell, at most 1.5% of the area
     - 35 groups of 14 (490 cells), 53.1 um² (0.82%), every cell within 22.4 um
     - own check ``spare_cells``, r18
   * - Setup (slow) and hold (fast), both modes
     - +33.0 / +11.9 ps
     - at least +26.7 ps, hold positive
     - +39.3 / +5.1 ps
     - sign-off goals, r18
   * - Static IR drop per rail
     - 1.94%
     - at most 3%
     - 1.89%
     - r18
   * - Flops behind clock gates, SLVT cells
     - 96.2%, 0.9%
     - at least 90%, at most 28%
     - 96.2% (8,952 of 9,303), 1.8%; spare cells left out
     - own check, r18
   * - Scan
     - 16 chains of 579 to 600
     - 16 chains within 5%
     - 580 to 581 flops, shift passes, 35 spare flops in no chain
     - own check, r18
   * - Latency, throughput
     - 17 cycles, 87.8%
     - 17 cycles, at least 75%
     - 17 cycles, 87.8% (locked bench)
     - r18
   * - Coverage, mutants
     - 100% / 99.76%, 30/30 and 20/20
     - 90%, 26 of 30 and 14 of 20
     - 100% lines, 99.76% branches, 30 of 30, 20 of 20
     - r18
   * - Outline, pins, abstract
     - release 1.0's
     - release 1.0's
     - rebuilt abstract and outline equal to release 1.0's
     - ``rebuilt``, r18
   * - Cells
     - 40,956 routed
     -
     - 33,505 synthesized, 37,403 routed (490 spare)
     - r18


The quarter run delivers its words at 30.3% of the workload's rate, so the
pixel-driven power alone sets a 30.3% floor on its share, and reaching 37%
would need the idle floor about 0.38 mW lower. Most of that floor was 351
registers that synthesis keeps ungated because their load enables are
folded with the synchronous reset (review R45 to R47). The specification's
recovery section and runs r16 to r18 give the breakdown. Release 1.5 met
the quarter-load goal and cleared the hold-buffer miss. The full-load goal
is still missed.

Work closed in this release:

- the recovery report of release 1.1 (run r16)
- the hold margin derived end by end (``make hold-pairs``)
- the recovered layout with its spare cells, hold trim and views, signed
  off and recorded (run r18)
- its own checks of spare cells, hold buffers and targets, with their bad
  cases
- the plan's review (P1 to P5, R45 to R54)

Release 1.5
-----------

Release 1.5 is commit e9d575e89a31 (tag ``v1.5``). It lowers the recovered
layout's idle floor. Five clock gates of the wrapper ``cm_clock_gate``
stand ahead of the leaf gates of the storage that the quarter-load run
leaves shut (coefficient tables, tile directory slots, configuration
registers, output ring and fill FIFO words). Each gate is placed at the
centre of its registers, and its enable is taken from registers of the
cycle before. The trunk of the clock tree fell from 0.87 to 0.50 mW and the
idle floor from 1.62 to 1.05 mW (extracted). Every port transfer happens in
the cycle of release 1.4's RTL.

Run r20 (commits e8a1fdb to 72f467d) split release 1.4's idle floor by
clock level and register class and took trials t1 and t2 to the final
stage, which set the 8.3 ps hold margin. Run r21 built the recovered layout
at commit 58f9ded (trials t3 to t5), signed it off with ``--record``
(SIGNOFF PASS, 29 checks) and ran every own check. The release run r22
built all four layouts from a clean checkout of commit e9d575e and signed
each off with ``--release``. It gave SIGNOFF PASS on all four, every routed
DEF equal to the earlier runs' and every own check passing but release
1.4's full-load goal, which stands in ``signoff/pending``. ``make signoff``
took 3 h 12 min in run r22. The recovered layout's routed DEF has the
sha256 ``9a6fe21bb3c94e1ff5cf24edb0aa6e9889444e931ccaf5526a55fad029f95d2e``
in runs r21 and r22.

CI passed 21 steps on a clean clone of commit 7e897aa in 35 minutes beside
the release run's builds, and 21 steps on commit 569c94f alone in 34
minutes (12.5 minutes of them on the recovered layout's steps). Beside a
sign-off run in run r21 it took 41 minutes.

.. image:: ../runs/r21_gates.png
   :width: 800

The registers below each new gate (run r21): coefficient tables brown, tile
directory slots orange, configuration blue, output ring pink and fill words
olive. The five gates are the yellow squares. The picture is drawn by
``make lp-gates-picture``.

The baseline is release 1.4's recovered layout as recorded in run r18.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.4 (r18)
     - Release 1.5 limit
     - Release 1.5
     - Run
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS with ``--release``, 30 checks, on all four layouts
     - r21, r22
   * - Quarter-load share, own check / extracted
     - 38.5% / 39.2%
     - at most 37.0% in both
     - 36.0% / 36.7%
     - ``recovery_targets``, r21
   * - Idle power, own check / extracted
     - 1.408 / 1.617 mW
     - reported, at most 15% of full load
     - 0.864 / 1.047 mW (6.1% / 7.1%)
     - ``power_ratio``, ``recovery_targets``, r21
   * - Full-load power, own check / extracted
     - 14.67 / 15.31 mW
     - at most 14.82 / 15.46 mW; release 1.4's goal 14.08 / 14.70 mW
     - 14.20 / 14.79 mW: ceilings met, release 1.4's goal missed (**listed miss**)
     - ``recovery_targets``, r21
   * - Hold buffers
     - 225, 3 listed as not needed
     - at most 1,800, each needed at the derived margin, check and trim timing alike
     - 347, each needed at the 8.3 ps margin and the trim's 1 ps guard
     - ``hold_buffers``, r21
   * - Hold margin
     - 4 ps
     - derived on the first trial layout with the new gates
     - 8.3 ps (the flow's 7.27 ps optimism near the margin on trial t2, plus 1 ps)
     - ``hold-pairs``, r20
   * - Standard-cell area, spare cells left out
     - 6,436.8 um²
     - at most 6,574 um²
     - 6,442.5 um²
     - ``recovery_targets``, r21
   * - Setup (slow) and hold (fast), both modes, sign-off
     - +39.3 / +5.1 ps
     - at least +26.7 ps, hold positive
     - +37.8 / +4.7 ps
     - sign-off goals, r21
   * - Flops behind clock gates
     - 96.2%
     - at least 90%
     - 97.4% (9,065 of 9,303), with the new gates
     - ``netlist_shares``, r21
   * - Latency, throughput, port transfers
     - 17 cycles, 87.8%
     - 17 cycles, at least 75%, every transfer in the same cycle
     - 17 cycles, 87.8%; 658,096 transfers of 41 runs equal to release 1.4's RTL
     - bench, ``lp-port-compare``, r21
   * - Gate checks
     - none
     - each new enable checked on and off, resets reaching every register
     - 12 of 12 runs pass, 14 of 14 bad cases fail
     - ``lp-gate-checks``, r21
   * - Static IR drop per rail
     - 1.89%
     - at most 3%
     - 1.89%
     - r21
   * - Spare cells
     - 490 in 35 groups
     - release 1.4's rules
     - 504 in 36 groups, 54.6 um² (0.85%), every cell within 22.3 um
     - ``spare_cells``, r21
   * - Scan
     - 16 chains of 580 to 581
     - 16 chains within 5%
     - 580 to 581 flops, shift passes
     - ``scan_shift``, r21
   * - Coverage, mutants
     - 100% / 99.76%, 30/30 and 20/20
     - 90%, 26 of 30 and 14 of 20
     - 100% lines, 99.76% branches, 30 of 30, 20 of 20
     - r21


In the quarter run the gates are closed for 99.4% of the cycles (tables),
98.7% (slots), 99.2% (configuration), 74.6% (ring) and 69.2% (fill words).
At the slow corner in the flow's timing (run r21), the stall path keeps
+82.1 ps into the leaf gates' enables and +114.2 ps into the registered
stall. The new enables keep +135.0 ps and more, and the port-fed leaf
enables keep +109.6 ps (``cmd_valid``) and +130.3 ps (``out_ready``).

Work closed in this release:

- the idle floor of release 1.4 by clock level and register class, with
  each gate's open cycles (``make floor-report``, run r20)
- the plan and its review (F1 to F12), which brings the review table to
  R1 to R54, P1 to P5 and F1 to F12
- the five gates ahead of the leaf gates, with their checks and bad cases
- the port comparison with release 1.4's RTL and the long-idle case
- the hold margin derived again (8.3 ps) and the hold check timed as the
  flow's trim
- the recovered layout signed off and recorded (run r21)

Open items of this release:

- Release 1.4's full-load goal stays missed and listed in
  ``signoff/pending``, at 14.20 mW (own check) and 14.79 mW (extracted)
  against 14.08 and 14.70 mW. The new gates save in the idle floor, which
  full load shares. The pixel-driven part, behind gates that are open in
  84% of the workload's cycles, is unchanged. Release 1.5's ceilings
  (14.82 and 15.46 mW) and the 37% quarter share are met.
- The prover gave no answer for the recovered layout's equivalence of the
  flow's last netlist against the RTL once the RTL holds clock gates of its
  own (900 s, also with the resets named and with gates read as enables).
  CI therefore proves the final netlist against the synthesized one
  (55 s), and the RTL-to-synthesis step rests on sign-off's ``rtl`` check,
  whose 62 of 28,455 compare points rest on random cycles.
- The configuration gate is open in 92% of the workload's cycles, since a
  register write waits in CD while the address generator is busy. The slot
  gate stays open while the last pixel of a render is held at TC or a
  credit is owed (review F9).
- The reset term of three gate enables comes from the reset synchronizers,
  which assert asynchronously. No gate-level run with timing checks asserts
  the reset in every quarter of the cycle (review F7, argument only).
- The bank scheduler's ungated flops (about 0.2 mW with their trunk) sit on
  the stall path and stay ungated. The pipeline keeps no gate above its
  leaf gates.
- The smallest hold margins lie on a command input and on bank pins, whose
  timing rests on the banks' typical view. The flow reads bank pins up to
  7.3 ps more optimistic than sign-off, which sets the 8.3 ps margin and
  347 hold buffers (225 in release 1.4).
- The scan links are longer than the earlier layouts', and the spare flops
  have their clocks tied. A fix that uses one must hang it on a leaf of the
  branch of the flops it joins.
- The hold-buffer check judges need at the 8.3 ps margin plus the trim's
  1 ps guard. At the bare margin, 25 of the 347 buffers keep their end
  between 8.3 and 9.3 ps without them by the check's estimate. The trim
  keeps them because taking one out routes its nets again, which cost an
  end 0.7 ps on trial t4, after which the repair padded 503 ends (run r21).
- The gate checks bind into the design, which sign-off's bench may not do,
  so they run in the project's own bench runs (``make lp-gate-checks``) and
  not in sign-off's.

Release 1.6
-----------

Release 1.6 is commit d2fe438632c1 (tag ``v1.6``). It adds ``SPATIAL``, bit 24
of ``MOTION``, which makes every missing line field n's line average alone
(k = 16), as a metal-only ECO on release 1.5's routed layout: configuration
``carmanah_mas_metal``. Seven spare cells of group g21 take the function
(the ``SPATIAL`` register on the ``MOTION`` register's clock leaf, the
reset select of bit 24, and two ORs that force the factor to 16 at its
register's input), no cell is added, removed, moved or resized, and 16 nets
(9 of release 1.5 and 7 new) are routed on M1 to M5. Nine masks change (M1
to M5 and V1 to V4), and V5 to M9 and Pad keep release 1.5's shapes.
Release 1.5's RTL, scripts and layout are unchanged, and so is its routed
DEF.

Run r23 (ECO stages of commit 17921be) made the plan's queries, three
routing attempts and the first sign-off, run r24 (commit e9d07c3) signed
the metal layout off with ``--record``, and the release run r25 built all
five layouts from a clean checkout of commit d2fe438 (45 minutes) and
signed each off with ``--release``. The five sign-offs ran side by side,
which ran out of memory, and the kernel killed the metal layout's; it ran
again alone in the same checkout after the others, with the same bars.
Every routed DEF of the four earlier layouts equals the earlier runs', and
the metal layout's DEF has the sha256
``3cda5f3e0d640f8e1e0621399a7885136f2c8db2a28bf4114d3e123ee5246dff`` in runs
r23 to r25. CI passed 26 steps in 18 min 32 s on a clean clone of commit
d2fe438 beside the release run's builds.

.. image:: ../runs/r23_eco_area.png
   :width: 600

The area around spare group g21 (run r23): release cells grey, spares left
green, the used spares red, the 16 routed nets by layer (M2 blue, M3 green,
M4 orange, M5 purple).

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.5 (r21)
     - Release 1.6 limit
     - Release 1.6
     - Run
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release``, ``frozen`` included
     - SIGNOFF PASS with ``--release``, 31 checks, ``frozen`` 17 of 17, run alone after the others; the other four layouts SIGNOFF PASS with ``--release``
     - r24, r25
   * - Cells added, removed, moved, resized
     - 
     - 0
     - 0, 0, 0, 0; 16 nets rerouted (goal at most 32)
     - sign-off ``frozen``, r24, r25
   * - Layers changed
     - 
     - M1 to M5 and their vias at most, counted
     - 9 masks, M1 to M5 and V1 to V4; V5 to M9 and Pad unchanged
     - ``metal/eco_diff.py``, sign-off ``frozen``, r23 to r25
   * - Setup (slow), hold (fast), both modes
     - +37.8 / +4.7 ps
     - at least +26.7 ps, hold positive
     - +38.0 / +4.6 ps; the new paths at least +33.4 ps (flow)
     - sign-off goals, r24; ``metal/final.tcl``, r23
   * - Quarter-load share, own check / extracted
     - 36.0% / 36.7%
     - at most 37.0% in both
     - 36.0% / 36.7%
     - ``recovery_targets``, r25
   * - Full-load standard-cell power, own / extracted
     - 14.20 / 14.79 mW
     - at most 14.82 / 15.46 mW
     - 14.20 / 14.79 mW; release 1.4's goal of 14.08 / 14.70 mW stays missed (**listed**)
     - ``recovery_targets``, r25
   * - Latency, throughput
     - 17 cycles, 87.8%
     - 17 cycles, at least 75%
     - 17 cycles, 87.8%
     - sign-off bench, r24
   * - Port transfers with bit 24 never set
     - 
     - equal to release 1.5's RTL, seed by seed
     - 658,096 transfers of 41 runs equal; a moved transfer fails 22 of 41 runs
     - ``metal-port-compare``, r23, CI r25
   * - Scan
     - 16 chains of 580 to 581
     - 16 chains within 5%, the new flop in a chain, shift passes
     - chain 11 holds 582 with the new flop, the others 580 or 581; shift passes
     - ``scan_shift``, r25
   * - Spare cells left
     - 504 in 36 groups
     - reported
     - 497 (35 whole groups and 7 cells of g21), 53.7 um2 (0.83%), every cell within 23.46 um of a whole group
     - ``spare_cells``, r25
   * - Hold buffers
     - 347, each needed
     - every other own check passes
     - 345 of 347 needed; 2 no longer needed by 0.18 and 0.08 ps, which a metal-only change cannot remove (**listed**)
     - ``hold_buffers``, r25
   * - Every other own check
     - passes
     - passes
     - reset, power shares, gated flops 97.4%, area 6,443.4 um2 pass
     - r25
   * - Equivalence
     - 
     - the final netlist equal to the synthesized patched RTL
     - proved; the two bad netlists refused with no answer (INCONCLUSIVE), not a difference
     - ``metal-eq``, ``metal-eq-cases``, r25
   * - Coverage, mutants
     - 100% / 99.76%, 30/30, 20/20
     - the locked limits; hand-made mutants of the new logic each caught
     - 100% / 99.76%, 30/30, 20/20; 5 of 5 hand-made
     - sign-off r24, ``metal-mutants`` CI r25

Open items that start with release 1.6:

- Two of the 347 hold buffers are no longer needed (0.18 and 0.08 ps past
  the margin and guard, from the shift mode's port budgets), and a
  metal-only change removes no cell (listed).
- The equivalence step refuses its two bad netlists with no answer from the
  prover rather than with a difference.
- In the metal configuration the directed ``SPATIAL`` run takes the idle
  run's place among sign-off's twelve bench runs; the locked bench fails its
  ``config`` run on the patched RTL, as its model ignores bit 24.
- No drawn mutant fell in the new logic; the hand-made ones and equivalence
  cover it.
- The plan's review worked its cases on the ECO's first routed layout,
  after the ECO's first runs, and the scan and spare checks learned the
  change list while those runs were made.
- The release run's ``make signoff`` ran five sign-offs side by side and ran
  out of memory; the metal layout's sign-off ran again alone. From commit
  a38ad09 three groups run at once.

