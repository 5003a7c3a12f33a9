# Carmanah-MAS

Carmanah-MAS is the motion-adaptive interlaced source sampler of a broadcast
DVE processor. It resamples one component stream: for every output pixel it
walks an affine map into an interlaced source, reads a 4x4 footprint from
three fields held in eight SRAM banks, rebuilds the missing lines with a
motion-adaptive blend, and filters the result with a 32-phase polyphase
kernel. It is hardened on ASAP7 as one flat L-shaped block, at 1.125 GHz
(releases 1.0 and 1.1, and the recovered layout of release 1.4) and at
1.25 GHz (the grade of release 1.2).

![Placement by unit, the 1.25 GHz grade (runs r10 to r12)](runs/r10_units.png)

Cells by unit: command, address and coordinate blue; tile directory and
scheduler orange; operand select green; motion and blend red; filters
purple; coefficients brown; output queue pink; fill and credit FIFOs olive;
clock tree and resets dark grey. Banks grey, signal pins black, the free
notch hatched. Drawn by `make grade-outputs` (`unit-picture`).

Release 1.5 lowers the recovered layout's idle floor (configuration
`carmanah_mas_lp`): five clock gates of the wrapper `cm_clock_gate` stand
ahead of the leaf gates of the storage that the quarter-load run leaves
shut (coefficient tables, tile directory slots, configuration registers,
output ring, fill FIFO words), each at the centre of its registers, with
enables taken from registers of the cycle before. The trunk of the clock
tree fell from 0.87 to 0.50 mW and the idle floor from 1.62 to 1.05 mW
(extracted), so quarter load is 36.0% of full load in the own check and
36.7% extracted, against 38.5% and 39.2% on release 1.4. Every port
transfer happens in the cycle of release 1.4's RTL. Release 1.4 added the
recovered layout itself: release 1.1's function at 1.125 GHz laid out again
from synthesis in release 1.0's outline, pins and abstract, with a hold
margin on the final layout alone, the kit's delay cells and a hold trim,
scan chains ordered by clock gate, a sparser clock tree and spare cells for
fixes in metal alone; it stays buildable from tag `v1.4`. Release 1.3
changed the testbench alone, which is locked for these releases. Release
1.2 added a faster speed grade: release 1.1's function at 1.25 GHz
(800 ps), laid out again in release 1.0's outline, pins and abstract.
Release 1.1 added a programmable output range (register `CLIP`) as an ECO
on release 1.0's layout. All earlier releases stay buildable as they were:
`make` rebuilds release 1.0's routed DEF (sha256 `40803ae4...cfd6`, as in
runs r06 to r22), the ECO's (sha256 `5db84386...0329`, as in runs r08
to r22) and the grade's (sha256 `0498401c...8cb4`, as in runs r12 to
r22) unchanged.

![Release 1.5's recovered layout: registers below the new gates by branch, the gates yellow (run r21)](runs/r21_gates.png)

The registers below each new gate: coefficient tables brown, tile
directory slots orange, configuration blue, output ring pink, fill words
olive; the five gates are the yellow squares. Drawn by `make
lp-gates-picture`.

This is **release 1.5**, built from the commit tagged `v1.5` (commit
e9d575e). Its recovered layout was built, signed off with `--record`
(SIGNOFF PASS, 29 checks) and measured by every own check in run r21 at
commit 58f9ded; the figures below come from runs r20 and r21. The release
run r22 built all four layouts from a clean checkout of `v1.5` and signed
each off with `--release`: SIGNOFF PASS on all four, the four routed DEFs
equal to the earlier runs', and every own check passing but one. That one
misses and stands in `signoff/pending`: release 1.4's full-load goal,
kept from release 1.4. CI on a clean clone of commit 7e897aa: 21 steps
passed, 35 minutes beside the release run's builds; on commit 569c94f
alone, 21 passed in 34 minutes.
Release 1.4 is tag `v1.4` (commit 610fe01, release run r19).

### Release 1.5, the idle floor

Baseline is release 1.4's recovered layout as recorded in run r18.
Own-check figures are on placement estimates, "extracted" on the views'
typical SPEF.

| Target | Release 1.4 (r18) | Release 1.5 limit | Release 1.5 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 30 checks, on all four layouts | r21, r22 |
| Quarter-load share, own check / extracted | 38.5% / 39.2% | at most 37.0% in both | 36.0% / 36.7% | `recovery_targets`, r21 |
| Idle power, own check / extracted | 1.408 / 1.617 mW | reported, at most 15% of full load | 0.864 / 1.047 mW (6.1% / 7.1%) | `power_ratio`, `recovery_targets`, r21 |
| Full-load power, own check / extracted | 14.67 / 15.31 mW | at most 14.82 / 15.46 mW; release 1.4's goal 14.08 / 14.70 mW | 14.20 / 14.79 mW: ceilings met, release 1.4's goal missed (**listed miss**) | `recovery_targets`, r21 |
| Hold buffers | 225, 3 listed as not needed | at most 1,800, each needed at the derived margin, check and trim timing alike | 347, each needed at the 8.3 ps margin and the trim's 1 ps guard | `hold_buffers`, r21 |
| Hold margin | 4 ps | derived on the first trial layout with the new gates | 8.3 ps (the flow's 7.27 ps optimism near the margin on trial t2, plus 1 ps) | `hold-pairs`, r20 |
| Standard-cell area, spare cells left out | 6,436.8 um² | at most 6,574 um² | 6,442.5 um² | `recovery_targets`, r21 |
| Setup (slow) and hold (fast), both modes, sign-off | +39.3 / +5.1 ps | at least +26.7 ps, hold positive | +37.8 / +4.7 ps | sign-off goals, r21 |
| Flops behind clock gates | 96.2% | at least 90% | 97.4% (9,065 of 9,303), with the new gates | `netlist_shares`, r21 |
| Latency, throughput, port transfers | 17 cycles, 87.8% | 17 cycles, at least 75%, every transfer in the same cycle | 17 cycles, 87.8%; 658,096 transfers of 41 runs equal to release 1.4's RTL | bench, `lp-port-compare`, r21 |
| Gate checks | none | each new enable checked on and off, resets reaching every register | 12 of 12 runs pass, 14 of 14 bad cases fail | `lp-gate-checks`, r21 |
| Static IR drop per rail | 1.89% | at most 3% | 1.89% | r21 |
| Spare cells | 490 in 35 groups | release 1.4's rules | 504 in 36 groups, 54.6 um² (0.85%), every cell within 22.3 um | `spare_cells`, r21 |
| Scan | 16 chains of 580 to 581 | 16 chains within 5% | 580 to 581 flops, shift passes | `scan_shift`, r21 |
| Coverage, mutants | 100% / 99.76%, 30/30 and 20/20 | 90%, 26 of 30 and 14 of 20 | 100% lines, 99.76% branches, 30 of 30, 20 of 20 | r21 |

The gates' closed share in the quarter run: tables 99.4%, slots 98.7%,
configuration 99.2%, ring 74.6%, fill words 69.2%. The stall path keeps
+82.1 ps into the leaf gates' enables and +114.2 ps into the registered
stall; the new enables keep +135.0 ps and more, and the port-fed leaf
enables +109.6 ps (`cmd_valid`) and +130.3 ps (`out_ready`) (run r21,
flow's timing at the slow corner).

### Release 1.4, the recovered layout (tag `v1.4`, commit 610fe01)

Release 1.4's recovered layout (routed DEF sha256
`aa9e7991e513ae2f159f6352f538437b540d6262918cce577d01662e0e22087d`, runs
r18 and r19) is rebuilt by `make lp-outputs` from a checkout of tag
`v1.4`. Release 1.5's layout in the same configuration has the DEF sha256
`9a6fe21bb3c94e1ff5cf24edb0aa6e9889444e931ccaf5526a55fad029f95d2e` (runs r21 and r22).

Goals are set against release 1.1's figures measured again with the locked
testbench (run r16). Own-check figures are on placement estimates,
"extracted" on the views' typical SPEF.

| Target | Release 1.1 (r16) | Goal | Recovered layout | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 30 checks, nothing open in sign-off | r18, r19 |
| Hold buffers, all stages | 3,687 | at most 1,800, each on an end that fails hold at the 4 ps margin without it | 225; 222 needed by the check's estimate, 3 keep their end 4.4 to 5.6 ps without them (**listed miss**) | own check `hold_buffers`, r18 |
| Full-load standard-cell power, own check / extracted | 15.30 / 15.98 mW | at most 14.08 / 14.70 mW | 14.67 / 15.31 mW, 4.1% and 4.2% lower (**listed miss**) | own check `recovery_targets`, r18 |
| Quarter-load power, own check / extracted | 38.6% / 39.4% | at most 37.0% of the recovered full load | 38.5% / 39.2% (**listed miss**) | `recovery_targets`, r18 |
| Idle share | 9.6% / 10.7% | at most 15% | 9.6% / 10.6% | `power_ratio`, `recovery_targets`, r18 |
| Standard-cell area, spare cells left out | 6,777 um² | at most 6,574 um² | 6,437 um² (5.0% lower) | `recovery_targets`, r18 |
| Spare cells | none | groups within 25 um of every cell, at most 1.5% of the area | 35 groups of 14 (490 cells), 53.1 um² (0.82%), every cell within 22.4 um | own check `spare_cells`, r18 |
| Setup (slow) and hold (fast), both modes | +33.0 / +11.9 ps | at least +26.7 ps, hold positive | +39.3 / +5.1 ps | sign-off goals, r18 |
| Static IR drop per rail | 1.94% | at most 3% | 1.89% | r18 |
| Flops behind clock gates, SLVT cells | 96.2%, 0.9% | at least 90%, at most 28% | 96.2% (8,952 of 9,303), 1.8%; spare cells left out | own check, r18 |
| Scan | 16 chains of 579 to 600 | 16 chains within 5% | 580 to 581 flops, shift passes, 35 spare flops in no chain | own check, r18 |
| Latency, throughput | 17 cycles, 87.8% | 17 cycles, at least 75% | 17 cycles, 87.8% (locked bench) | r18 |
| Coverage, mutants | 100% / 99.76%, 30/30 and 20/20 | 90%, 26 of 30 and 14 of 20 | 100% lines, 99.76% branches, 30 of 30, 20 of 20 | r18 |
| Outline, pins, abstract | release 1.0's | release 1.0's | rebuilt abstract and outline equal to release 1.0's | `rebuilt`, r18 |
| Cells | 40,956 routed | | 33,505 synthesized, 37,403 routed (490 spare) | r18 |

Where the power went and why the goals are missed is in the
specification's recovery section and in runs r16 to r18: the quarter run
delivers its words at 30.3% of the workload's rate, so the pixel-driven
power alone sets a 30.3% floor on its share, and reaching 37% would need
the idle floor about 0.38 mW lower. Most of that floor is 351 registers
that synthesis keeps ungated because their load enables are folded with the
synchronous reset (review R45 to R47).

### Release 1.3, the testbench

| Target | Limit | Measured | Run |
|---|---|---|---|
| Random seed 30 | passes in both simulators on releases 1.0 and 1.1 | passes in all four (`make bench-cases`) | r13 |
| Reset edges | off both clock grids in both simulators | none in the time step of a clock edge in 687 regression runs and 6,600 longer ones; the old guard fails that check | r13 |
| One stimulus per seed | equal digests in both simulators | 300 of 300 seeds (100 of each seeded run), 3,000 of 3,000 in the longer run; the old draw order differs on all of seeds 1 to 10 | r13 |
| Seed regression, patched RTL | at least 100 seeds of each run in each simulator | 600 of 600 runs pass (100 seeds of `random`, `comp_reset`, `fab_reset` in each) | r13 |
| Seed regression, release 1.0's RTL | at least 20 seeds of each run | 60 of 60 pass | r13 |
| Seed regression, final netlists | at least 3 seeds of each run at each layout's clock | 27 of 27 pass | r13 |
| Regression on a bad input | fails | a reset synchronizer with an asynchronous assertion fails 302 of 600 runs | r13 |
| Coverage, every configuration | 90% of lines and branches | 100% lines; branches 99.75% (release 1.0), 99.76% (release 1.1 and grade) | r15 |
| Mutants, every configuration | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 on each | r15 |
| Sign-off of every layout with the new bench | SIGNOFF PASS | SIGNOFF PASS with `--release` on all three, nothing pending, every own check passes | r15 |
| Routed DEFs | unchanged | release 1.0 `40803ae4...cfd6`, release 1.1 `5db84386...0329`, grade `0498401c...8cb4` | r14, r15 |

### Release 1.2, the 1.25 GHz grade

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks | r12 |
| Setup and hold, both modes, slow/typical/fast | positive at 800 ps | setup +26.9 ps (slow), hold +11.6 ps (fast) | r12 |
| Sustained throughput, 30 degrees, fills running | at least 75% | 87.8% at 800 ps | bench `workload`, r12 |
| Command to output | at most 19 cycles | 17 | bench `latency`, r12 |
| Outline, pins and abstract | release 1.0's | abstract and outline equal to release 1.0's committed ones | `rebuilt`, r12 |
| Outline | die area at most 25,221 um² | 25,220 um² | r12 |
| Static IR drop per rail | at most 3% of 0.7 V, banks at 3.9 and 2.8 mW | 2.20% (15.4 mV) | r12 |
| Idle standard-cell power | at most 15% of full load | 9.6% (1.66 of 17.15 mW) | own check, r12 |
| Quarter-load standard-cell power | at most 40% of full load | 38.8% (6.65 mW) | own check, r12 |
| Flops behind clock gates | at least 90% | 96.2% (8,952 of 9,303) | own check, r12 |
| SLVT cells | at most 28% | 1.8% (746 of 41,222), 0.009 of 0.031 mW of leakage (LVT 28%, 0.017 mW) | own check, r12 |
| Full-load power, banks included | reported | 72.97 mW (release 1.1: 65.56 mW) | r12 |
| Cells | ceiling 100,000 (plan about 50,000) | 34,331 synthesized, 41,222 routed | r12 |
| Scan | 16 chains within 5% | 580 to 581 flops, shift passes on every chain | own check, r12 |
| Unknown control outputs after reset | none | none of 5,587 samples | own check, r12 |
| Coverage | 90% of lines and branches | 100% lines, 99.76% branches | r12 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r12 |
| Hand-off views | rebuilt unchanged | abstract and outline equal to release 1.0's, models equal to `views/1250/` | r12 |

The grade's threshold flavours (`make grade-outputs`, `vt-picture`: RVT
grey-blue, LVT orange, SLVT red) and how its time was found are in run
r10's record.

### Release 1.1, the ECO's layout

Release 1.1 is tag `v1.1`, commit 8b1bdb4. Its release run r09 built it
from a clean checkout and gave SIGNOFF PASS with `--release` (31 checks,
`frozen` included, nothing pending), and every own check passed on it. The
runs r11, r12, r14 and r15 rebuilt the same layout (same DEF checksum) and
passed again, r12 and r15 with `--release`. `make eco-outputs` builds it and its views into
`build/carmanah_mas_clip/`, and `signoff run signoff/carmanah_mas_clip.toml`
signs it off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 checks, `frozen` included | r09 |
| Setup and hold, both modes, slow/typical/fast | positive | setup +33.0 ps (slow), hold +11.9 ps (fast) | r09 |
| Sustained throughput, 30 degrees, fills running | at least 75% | 87.8% | bench `workload`, r09 |
| Command to output | at most 19 cycles | 17 | bench `latency`, r09 |
| ECO cells added | at most 160 | 139 | `frozen`, r09 |
| ECO cells moved | none | none (none resized or removed) | `frozen`, r09 |
| ECO nets rerouted | at most 400 | 235 | `frozen`, r09 |
| Frozen against release 1.0 | ports, pins, pin order, outline, placement, clock tree | no change but the 22 new clock-tree cells | `frozen`, r09 |
| Outline | die area at most 25,221 um² | 25,220 um² | r09 |
| Static IR drop per rail | at most 3% of 0.7 V | 1.94% (13.6 mV) | r09 |
| Idle standard-cell power | at most 15% of full load | 9.6% (1.47 of 15.30 mW) | own check, r09 |
| Quarter-load standard-cell power | at most 40% of full load | 38.6% (5.91 mW) | own check, r09 |
| Flops behind clock gates | at least 90% | 96.2% (8,952 of 9,303) | own check, r09 |
| SLVT cells | at most 28% | 0.9% | own check, r09 |
| Cells | ceiling 100,000 (plan about 50,000) | 34,009 synthesized, 40,956 routed | r09 |
| Scan | 16 chains within 5% | 579 to 600 flops, shift passes on every chain | own check, r09 |
| Unknown control outputs after reset | none | none of 5,587 samples | own check, r09 |
| Coverage | 90% of lines and branches | 100% lines, 99.76% branches | r09 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r09 |
| Hand-off views | rebuilt unchanged | abstract and outline equal to release 1.0's, models equal to `views/clip/` | r09 |

### Release 1.0

Release 1.0 is tag `v1.0`, commit 898a6f8. Its release run r07 built it
from a clean checkout and gave SIGNOFF PASS with `--release` (30 checks,
nothing pending), and every own check passed on the same layout. Runs r08
to r15 rebuilt the same layout (same DEF checksum) and passed again, r09,
r12 and r15 with `--release`. `make final gds views` builds release 1.0's
layout and views into `build/carmanah_mas/`, and `signoff run
signoff/carmanah_mas.toml` signs it off; `git checkout v1.0` gives its
sources and documents as released. The RTL is
frozen at commit edbc37e, and the outline derived from its netlist is fixed
in the flow settings and in the specification's limits.

| Target | Limit | Measured | Run, at commit 898a6f8 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks | r07 |
| Setup and hold, both modes, slow/typical/fast | positive | setup +33.0 ps (slow), hold +11.9 ps (fast) | r07 |
| Sustained throughput, 30 degrees, fills running | at least 75% | 87.8% | bench `workload`, r07 |
| Command to output | at most 19 cycles | 17 | bench `latency`, r07 |
| Outline | die area at most 25,221 um² | 25,220 um² (200.88 by 125.55 um L, notch x > 120.528, y > 62.64 um) | r07 |
| Static IR drop per rail | at most 3% of 0.7 V | 1.94% (13.6 mV) | r07 |
| Idle standard-cell power | at most 15% of full load | 9.6% (1.47 of 15.29 mW) | own check, r07 |
| Quarter-load standard-cell power | at most 40% of full load | 38.6% (5.91 mW) | own check, r07 |
| Flops behind clock gates | at least 90% | 96.2% (8,932 of 9,283) | own check, r07 |
| SLVT cells | at most 28% | 0.9% | own check, r07 |
| Cells | ceiling 100,000 (plan about 50,000) | 33,690 synthesized, 40,817 routed | r07 |
| Scan | 16 chains within 5% | 579 to 580 flops, shift passes on every chain | own check, r07 |
| Unknown control outputs after reset | none | none of 5,587 samples | own check, r07 |
| Coverage | 90% of lines and branches | 100% lines, 99.75% branches | r07 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r07 |
| Hand-off views | rebuilt unchanged | 7 of 7 equal to `views/` | r07 |

## Closed

The specification, interface note, integration notes, review table (R1 to
R54, P1 to P5, F1 to F12) and protocol models; the reference model and the testbench (twelve
runs, with port-timing, fabric-model and test-mode checks, and the output
range's cases from release 1.1), its reset guard, stimulus digest and
seeded reset instants, the seed regression and the bench's named cases
(release 1.3); the RTL, frozen at commit edbc37e for
release 1.0 and patched by `eco/rtl.patch` for release 1.1 and the grade;
synthesis, scan, floorplan at the frozen outline, power grid, clock tree,
routing and GDS; the ECO of release 1.1 on release 1.0's final database;
the 1.25 GHz grade, laid out from synthesis at 800 ps with release 1.0's
pins, its timing plan reviewed (R31 to R38); the hand-off views of all
three layouts with their check and bad cases; every sign-off check and
every own check (scan shift, reset four-state, power ratios, gating and
SLVT shares) on all three layouts. For release 1.4: the recovery report of
release 1.1 (run r16), the hold margin derived end by end (`make
hold-pairs`), the recovered layout with its spare cells, hold trim and
views, signed off and recorded (run r18), its own checks of spare cells,
hold buffers and targets with their bad cases, and the plan's review (P1 to
P5, R45 to R54). For release 1.5: the idle floor of release 1.4 by clock
level and register class with each gate's open cycles (`make
floor-report`, run r20), the plan and its review (F1 to F12), the five
gates ahead of the leaf gates with their checks and bad cases, the port
comparison with release 1.4's RTL and the long-idle case, the hold margin
derived again (8.3 ps), the hold check timed as the flow's trim, the
recovered layout signed off and recorded (run r21).

## Open, misses and weaknesses

- Release 1.4's full-load goal stays missed and listed in
  `signoff/pending`: 14.20 mW (own check) and 14.79 mW (extracted) against
  14.08 and 14.70 mW. The new gates save in the idle floor, which full load
  shares; the pixel-driven part, behind gates that are open in 84% of the
  workload's cycles, is unchanged. Release 1.5's ceilings (14.82 and
  15.46 mW) and the 37% quarter share are met.
- CI's equivalence step of the recovered layout (the flow's last netlist
  against the RTL) got no answer from the prover once the RTL holds
  clock gates of its own (900 s; also with the resets named and with gates
  read as enables), so it proves the final netlist against the synthesized
  one (55 s), and the RTL-to-synthesis step rests on sign-off's `rtl`
  check, whose 62 of 28,455 compare points rest on random cycles.
- The configuration gate is open in 92% of the workload's cycles, since a
  register write waits in CD while the address generator is busy; the
  slot gate stays open while the last pixel of a render is held at TC or a
  credit is owed (review F9). The reset term of three gate enables comes
  from the reset synchronizers, which assert asynchronously; no gate-level
  run with timing checks asserts the reset in every quarter of the cycle
  (review F7, argument only).
- The bank scheduler's ungated flops (about 0.2 mW with their trunk) sit on
  the stall path and stay ungated; the pipeline keeps no gate above its
  leaf gates.
- The recovered layout's smallest hold margins lie on a command input and
  on bank pins, whose timing rests on the banks' typical view; the flow
  reads bank pins up to 7.3 ps more optimistic than sign-off, which sets
  the 8.3 ps margin and 347 hold buffers (225 in release 1.4). Its scan
  links are longer than the releases', and its spare flops have their
  clocks tied: a fix that uses one must hang it on a leaf of the branch of
  the flops it joins.
- The hold-buffer check judges need at the 8.3 ps margin plus the trim's
  1 ps guard. At the bare margin, 25 of the 347 buffers keep their end
  between 8.3 and 9.3 ps without them by the check's estimate; the trim
  keeps them because taking one out routes its nets again, which cost an
  end 0.7 ps on trial t4, after which the repair padded 503 ends (run r21).
- The gate checks bind into the design, which sign-off's bench may not do,
  so they run in the project's own bench runs (`make lp-gate-checks`), not
  in sign-off's.

- The sign-off's DRC runs its deck on 55 of the die's 273 windows in a
  run. On the layout of release 1.0, DRC alone also passed six other
  draws (`--seed 4` to `--seed 9`), as did two draws on the layout of run
  r05 (`--seed 2` and `--seed 3`). On the grade's layout of run r10, DRC
  alone passed three other draws (`--seed 2` to `--seed 4`). The draws are
  random and may overlap, so windows that no run drew were not checked.
- The banks are empty black boxes in the GDS, since the kit's memories
  have no drawn view. Their abstract holds M4 pin squares 24 nm from its
  own rails, under the deck's 40 nm: the top that streams their layout in
  must judge that.
- The banks have typical-corner models only, so their timing at the slow
  and fast corners and their power (25.3 mW from the models, plus the
  24 mW that sign-off adds, and for the grade 28.3 mW plus 26.8 mW) are
  estimates.
- The timing models carry no derates and leave out exceptions that end
  inside the block (see the integration notes).
- Setup margin on `clk` is 33.0 ps at the slow corner for releases 1.0 and
  1.1 (3.7% of the period) and 26.9 ps for the grade (3.4% of 800 ps).
  In the grade 579 endpoints lie within 100 ps of failing in the flow's own
  path report (`make grade-paths`), most of them in the temporal blend and
  the vertical filter. The grade's worst port is
  `out_ready` with 52.3 ps, since it ends on a clock gate's enable.
- Quarter-load power is 38.6% of full load in the own check and 39.4% on
  the extracted parasitics of the power report for release 1.1, and 38.8%
  and 39.4% for the grade, close to the 40% limit.
- The grade's bank read paths keep 113.1 ps at the slow corner on the
  banks' typical view derated by 10%; with the banks derated by 1.45 (as
  the kit's flops slow down) they keep 36.8 ps. Both are estimates.
- The grade's floorplan drop run loads the cells at the grade's measured
  17.9 mW; with release 1.0's older 22.3 mW scaled to 1.25 GHz it would
  read 2.57% against its own 2.5% bar (sign-off reads 2.20% against 3%).
- The testbench keeps every reset edge at least 1 ps off both clock grids,
  so a reset in the same instant as a clock edge is never simulated. The
  interface note's table of transfers in the edge of a reset comes from
  the RTL. The bench models no metastability: a reset synchronizer with
  one stage less passes it.
- The seed regression runs 3 seeds of each run on the final netlists, in
  the simulator only; the RTL sets run 100 to 1,000 seeds.
- In the random runs 3% to 13% of the words are limited by a random
  `CLIP` range, so their filter result is checked only inside it.
- Release 1.0's bench writes random data to addresses above 0x08 and its
  model ignores them; a draw of 0x09 would fail on the RTL of release 1.1.
  Its sign-off runs draw none: all twelve pass on the patched RTL in the
  simulator (run r13).
- The ECO's scan chain 7 holds 600 flops against 579 or 580 in the others
  (3.6%, within the 5% balance).
- Sign-off's comparison of the RTL with the synthesized netlist rests 61
  or 62 of about 28,400 compare points on 20,000 random cycles instead of a
  proof, on every layout; the equivalence checks of the final netlists
  pass.
- Sign-off's mutant draws put one mutant into the new logic; the other new
  lines were probed by 82 hand-made mutants (77 caught, two equivalent,
  three caught since commit c6b3b1e by the ignored-write check).
- No locked limit was found to misstate the specification.

## Hand-off views

`make views` builds them from a clean checkout into
`build/carmanah_mas/views/`: the GDS, the abstract (`carmanah_mas.lef`,
obstructions over the L with the notch free) and the outline
(`carmanah_mas_outline.def`, the L polygon), netlists with and without
supplies, SPEF and functional timing models at the slow, typical and fast
corners, shift-mode models at the slow and fast corners, both modes'
constraints, the power report and the capture mask of the scan flops that
take bank data. `make views` then checks the abstract, outline and models,
and `make views-cases` shows the check refusing its bad cases. The
abstract, the outline and the models are also kept in `views/` (copied by
`make views-commit`), and sign-off checks that the flow rebuilds them. The
integration notes list what each view carries and leaves out.

Release 1.1's views come from `make eco-outputs` into
`build/carmanah_mas_clip/views/`, with the same names. Its abstract and
outline equal release 1.0's, and its timing models are kept in
`views/clip/` (`make eco-views-commit`).

The grade's views come from `make grade-outputs` into
`build/carmanah_mas_1250/views/`, with the same names. Its abstract and
outline equal release 1.0's, and its timing models, at 800 ps, are kept in
`views/1250/` (`make grade-views-commit`).

The recovered layout's views come from `make lp-outputs` into
`build/carmanah_mas_lp/views/`, with the same names and the spare-cell list
(`carmanah_mas_spares.tsv`: each spare cell's kind, cell and centre). Its
abstract and outline equal release 1.0's, and its timing models and spare
list are kept in `views/lp/` (`make lp-views-commit`).

## Using it

`make ci` is the test command: the testbench with coverage and mutants
through sign-off, release 1.1's patched testbench with coverage, the grade's
bench at 800 ps with coverage, the recovered layout's bench on its patched
RTL with coverage and mutants, its gate checks and port comparison with
their bad cases, and for release 1.0, the grade and the recovered layout
the flow through global placement with the floorplan check (and its bad
cases on release 1.0), equivalence of the flow's last netlist with the
RTL, and the early constraint check on the placed layout (34 minutes on an otherwise idle machine for commit 569c94f, of which 12.5 minutes are the recovered layout's steps; 41 minutes beside a sign-off run in run r21, and 35 minutes beside the release run's builds in run r22).
`make signoff` builds every stage to the GDS and the hand-off views of
release 1.0, the ECO of release 1.1, the grade and the recovered layout, and
runs the whole sign-off and the own checks on each layout (3 h 12 min in
run r22;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`GRADE_SIGNOFF_FLAGS` and `LP_SIGNOFF_FLAGS` set the grade's and the
recovered layout's flags apart). `make lp`, `make lp-outputs` and `make
lp-checks` build the recovered layout, its views and pictures, and its own
checks (`make lp-checks-cases` their bad cases); `make lp-gate-checks`,
`make lp-port-compare` and `make lp-enable-slack` check the gates ahead of
the leaf gates, the port transfers against release 1.4's RTL and the new
enables' slack, and `make floor-report` splits a layout's idle floor by
clock level and register class; `make recovery-report`
sums power, hold buffers and area of a layout by unit and group, and `make
hold-pairs` pairs the flow's hold slack with sign-off's end by end. `make eco` alone makes
the ECO's final database from release 1.0's, `make eco-outputs` its GDS,
views and pictures, and `make eco-checks` the own checks on it; `make
grade`, `make grade-outputs` and `make grade-checks` do the same for the
grade. `make paths` (and `make grade-paths`) reports the worst paths by mode
and corner, and `make grade-paths-stage PATHS_STAGE=scan_stitch` those of an
earlier stage by unit. `make model` runs the protocol models (needs the
Debian package `rumur`; outside CI). `make regress` runs the random and
both reset runs of the testbench over many seeds in Verilator and in the
simulator, on the RTL and on each layout's final netlist, and compares the
two simulators' stimulus digests seed by seed (about 4 minutes; outside
CI). `make bench-cases` runs the bench's named cases: random seed 30 in
both simulators, and the bad inputs on which each of the bench's newer
checks must fail (about 8 minutes; outside CI). `make time-probe` shows
where each simulator places the bench's delays and how it reads the time.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and testbench |
| `eco/` | release 1.1: RTL and bench patches, the patch logic, the ECO scripts and their make include |
| `lp/` | release 1.5: the recovered layout's RTL patch (the gates ahead of the leaf gates), their checks and the port monitor |
| `models/` | behavioural model of the 128x64 bank macro |
| `constraints/` | timing constraints by mode, the grade's functional constraints at 800 ps |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing, GDS and view scripts; the grade's and the recovered layout's settings and make includes |
| `views/` | the released abstract, outline and timing models (generated by `make views-commit`), release 1.1's models in `views/clip/`, the grade's in `views/1250/`, the recovered layout's models and spare-cell list in `views/lp/` |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of release 1.0, of the ECO, of the grade and of the recovered layout, the specification's limits, bump feed points, the open items |
| `model/` | protocol models |
| `scripts/` | own checks (with those of the recovered layout), the power report, the recovery report and hold pairs, the seed regression and the bench cases |
| `doc/` | specification, interface note, integration notes, review table |
| `runs/` | run table and records |
| `tests/` | the time probe; in `cases/` bad inputs for the own checks and the bench, and the bench's named cases |
