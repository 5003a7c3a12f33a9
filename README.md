# Carmanah-MAS

Carmanah-MAS is the motion-adaptive interlaced source sampler of a broadcast
DVE processor. It resamples one component stream. For every output pixel it
walks an affine map into an interlaced source, reads a 4x4 footprint from
three fields held in eight SRAM banks, rebuilds the missing lines with a
motion-adaptive blend, and filters the result with a 32-phase polyphase
kernel. The pipeline runs on `clk`, and the fill and credit ports run on the
fabric clock `fclk` (800 MHz), which is asynchronous to `clk`. The block is
hardened with the ASAP7 PDK as one flat L-shaped block, and every
configuration keeps release 1.0's outline, pins and abstract.

| Configuration | Release | Layout | `clk` | Routed DEF sha256 | Built by |
|---|---|---|---|---|---|
| `carmanah_mas` | 1.0 | first layout, RTL frozen at commit edbc37e | 1.125 GHz | `40803ae4...cfd6` | `make final gds views` |
| `carmanah_mas_clip` | 1.1 | output range (register `CLIP`) as an ECO on release 1.0's layout | 1.125 GHz | `5db84386...0329` | `make eco-outputs` |
| `carmanah_mas_1250` | 1.2 | the 1.25 GHz grade, release 1.1's function laid out again from synthesis | 1.25 GHz | `0498401c...8cb4` | `make grade-outputs` |
| `carmanah_mas_lp` | 1.4, 1.5 | recovered layout: release 1.1's function laid out again for power and area, with spare cells, and from release 1.5 five clock gates ahead of the leaf gates | 1.125 GHz | `9a6fe21b...5d2e` | `make lp-outputs` |
| `carmanah_mas_metal` | 1.6 | metal-only ECO on release 1.5's recovered layout that adds the `SPATIAL` bit (bit 24 of `MOTION`) on spare cells | 1.125 GHz | `3cda5f3e...6dff` | `make metal-outputs` |

Release 1.3 changed the testbench alone, which is locked for the later
releases. The full checksums and the history of every release are in the
[release note](doc/releases.rst).

![Release 1.6's metal-only ECO: the used spares red, the spares left green, the new wires by layer (run r23)](runs/r23_eco_area.png)

The area around spare group g21, where the metal-only ECO of release 1.6 put
the `SPATIAL` register and its select: release cells grey, spares left
green, the seven used spares red, and the 16 routed nets by layer (M2 blue,
M3 green, M4 orange, M5 purple). The picture is drawn by `make
metal-picture`.

## Release 1.6

Release 1.6 adds `SPATIAL`, bit 24 of `MOTION`: with it set every missing
line takes field n's line average alone (k = 16). It is a metal-only ECO on
release 1.5's routed layout: seven spare cells of group g21 take the
function, no cell is added, removed, moved or resized, and only M1 to M5
and the vias between them change. Release 1.6 is commit d2fe438 (tag
`v1.6`). Run r23 made the ECO and its first sign-off, run r24 signed the
metal layout off with `--record`, and the release run r25 built all five
layouts from a clean checkout of commit d2fe438 and signed each off with
`--release`. Every routed DEF of the earlier layouts came out unchanged,
and the metal layout's DEF has the sha256 `3cda5f3e...6dff` in all three
runs. The figures below are those of runs r23 to r25.

| Target | Release 1.5 (r21) | Release 1.6 limit | Release 1.6 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, `frozen` included | SIGNOFF PASS with `--release`, 31 checks, run alone after the others on the metal layout, `frozen` 17 of 17; SIGNOFF PASS with `--release` on the other four | r24, r25 |
| Cells added, removed, moved, resized | | 0 | 0, 0, 0, 0; 16 nets rerouted (goal at most 32) | sign-off `frozen`, r24, r25 |
| Layers changed | | M1 to M5 and their vias at most, counted | 9 masks: M1 to M5 and V1 to V4; V5 to M9 and Pad unchanged | `metal/eco_diff.py`, sign-off `frozen`, r23 to r25 |
| Setup (slow), hold (fast), both modes | +37.8 / +4.7 ps | at least +26.7 ps, hold positive | +38.0 / +4.6 ps; the new paths at least +33.4 ps in the flow | sign-off goals, r24; `metal/final.tcl`, r23 |
| Quarter-load share, own check / extracted | 36.0% / 36.7% | at most 37.0% in both | 36.0% / 36.7% | `recovery_targets`, r25 |
| Full-load standard-cell power, own / extracted | 14.20 / 14.79 mW | at most 14.82 / 15.46 mW | 14.20 / 14.79 mW (release 1.4's goal of 14.08 / 14.70 mW stays missed, **listed**) | `recovery_targets`, r25 |
| Latency, throughput | 17 cycles, 87.8% | 17 cycles, at least 75% | 17 cycles, 87.8% | sign-off bench, r24 |
| Port transfers with bit 24 never set | | equal to release 1.5's RTL, seed by seed | 658,096 transfers of 41 runs equal; a moved transfer fails 22 of 41 runs | `metal-port-compare`, r23, CI of r25 |
| Scan | 16 chains of 580 to 581 | 16 chains within 5%, the new flop in a chain, shift passes | chain 11 holds 582 with the new flop, the others 580 or 581; shift passes | `scan_shift`, r25 |
| Spare cells left | 504 in 36 groups | reported | 497 (35 whole groups and 7 cells of g21), 53.7 um² (0.83%), every cell within 23.46 um of a whole group | `spare_cells`, r25 |
| Hold buffers | 347, each needed | every other own check passes | 345 of 347 needed; 2 no longer needed by 0.18 and 0.08 ps cannot be removed in metal (**listed**) | `hold_buffers`, r25 |
| Every other own check | passes | passes | reset, power shares, gated flops (97.4%), area 6,443.4 um² pass | r25 |
| Equivalence | | final netlist equal to the synthesized patched RTL | proved; two bad netlists refused (no answer, not a difference) | `metal-eq`, `metal-eq-cases`, r25 |
| Coverage, mutants | 100% / 99.76%, 30/30, 20/20 | the locked limits; hand-made mutants of the new logic caught | 100% / 99.76%, 30/30, 20/20; 5 of 5 hand-made | sign-off r24, `metal-mutants` in CI of r25 |

Release 1.5's figures, and those of every earlier release, are in the
release note.

## Open items

Metal layout (release 1.6):

- Two of the 347 hold buffers that the metal layout keeps from release 1.5 (`hold3926`, `hold3936`, on the fill data registers `u_fill.in_data_q[51]` and `[32]`) are no longer needed at the 8.3 ps margin and 1 ps guard: their shift-mode hold ends read 9.48 and 9.38 ps without them against 9.3 ps. The shift mode counts its port budgets from the registers' mean clock arrival, which the new sink and the rerouted `MOTION` leaf moved by 0.39 ps. A metal-only change removes no cell, so the own check `hold_buffers` fails on this layout and is listed in `signoff/pending`.
- Release 1.4's full-load goal stays missed and listed, with release 1.5's figures, since the metal layout keeps every cell.
- The equivalence step's two bad netlists (the spare flop's D and scan input swapped, the zero term's input back on its old net) end with no answer from the prover (no relation between the registers), which fails the step, rather than with a difference.
- Sign-off's bench takes at most twelve runs, so in the metal configuration the directed `SPATIAL` run takes the idle run's place. The idle run still runs in the own power check. The locked bench fails its `config` run on the patched RTL, as its model ignores bit 24 (review E1); the other eleven pass.
- No mutant that sign-off drew fell in the new logic; the five hand-made mutants of `make metal-mutants` cover it, and the zero-term splice, which no port shows while bit 4 is set, rests on equivalence (review E7).
- The plan's review worked its cases on the ECO's first routed layout (run r23), after the ECO's first runs rather than before them, and the scan and spare checks learned the change list while those runs were made.
- In the release run r25, five sign-offs side by side took about 50 GB and the kernel killed the metal layout's sign-off, which then ran alone in the same checkout with the same bars. `make signoff` runs at most three at once since commit a38ad09, which no whole run has exercised yet.

Recovered layout (release 1.5):

- Release 1.4's full-load goal is missed and listed in `signoff/pending`, at 14.20 mW (own check) and 14.79 mW (extracted) against 14.08 and 14.70 mW. The new gates save in the idle floor, which full load shares, but the pixel-driven part sits behind gates that are open in 84% of the workload's cycles and is unchanged. Release 1.5's ceilings (14.82 and 15.46 mW) and the 37% quarter share are met.
- The prover gave no answer on the flow's last netlist against the RTL once the RTL holds clock gates of its own (900 s, also with the resets named and with gates read as enables). CI therefore proves the final netlist against the synthesized one (55 s), and the RTL-to-synthesis step rests on sign-off's `rtl` check, whose 62 of 28,455 compare points rest on random cycles.
- The hold-buffer check judges need at the 8.3 ps margin plus the trim's 1 ps guard. At the bare margin, 25 of the 347 buffers keep their end between 8.3 and 9.3 ps without them by the check's estimate. The trim keeps them because taking one out routes its nets again, which cost an end 0.7 ps on trial t4, after which the repair padded 503 ends (run r21).
- The gate checks bind into the design, which sign-off's bench may not do, so they run in the project's own bench runs (`make lp-gate-checks`) and not in sign-off's. They count `scan_en` as each gate's test enable, and two directed runs shift in test mode before a checked render (run r26, commit c853907). The RTL has no chains, so in those runs the bench loads one register under each gate after each shift edge, and they run with `HTAPS` = 4 only.
- The configuration gate is open in 92% of the workload's cycles, since a register write waits in CD while the address generator is busy. The slot gate stays open while the last pixel of a render is held at TC or a credit is owed (review F9).
- The reset term of three gate enables comes from the reset synchronizers, which assert asynchronously. No gate-level run with timing checks asserts the reset in every quarter of the cycle (review F7, argument only).
- The bank scheduler's ungated flops (about 0.2 mW with their trunk) sit on the stall path and stay ungated. The pipeline keeps no gate above its leaf gates.
- The smallest hold margins lie on a command input and on bank pins, whose timing rests on the banks' typical view. The flow reads bank pins up to 7.3 ps more optimistic than sign-off, which sets the 8.3 ps margin and 347 hold buffers (225 in release 1.4).
- The scan links are longer than the other layouts', and the spare flops have their clocks tied. A fix that uses one must hang it on a leaf of the branch of the flops it joins.

Every layout, and the layouts of releases 1.0 to 1.2:

- The banks are empty black boxes in the GDS, since the kit's memories have no drawn view. Their abstract holds M4 pin squares 24 nm from its own rails, under the deck's 40 nm, and the top that streams their layout in must judge that.
- The banks have typical-corner models only, so their timing at the slow and fast corners and their power (25.3 mW from the models plus 24 mW that sign-off adds, and 28.3 mW plus 26.8 mW for the grade) are estimates.
- The timing models carry no derates and leave out exceptions that end inside the block (see the integration notes).
- Sign-off's DRC runs its deck on 55 of the die's 273 windows in a run. DRC alone also passed six other draws on release 1.0's layout (`--seed 4` to `--seed 9`), two on the layout of run r05 (`--seed 2` and `--seed 3`) and three on the grade's layout of run r10 (`--seed 2` to `--seed 4`). The draws are random and may overlap, so windows that no run drew were not checked.
- Sign-off's comparison of the RTL with the synthesized netlist rests 61 or 62 of about 28,400 compare points on 20,000 random cycles instead of a proof. The equivalence checks of the final netlists pass.
- Setup margin on `clk` at the slow corner is 33.0 ps for releases 1.0 and 1.1 (3.7% of the period) and 26.9 ps for the grade (3.4% of 800 ps). In the grade 579 endpoints lie within 100 ps of failing in the flow's path report (`make grade-paths`), most of them in the temporal blend and the vertical filter. The grade's worst port is `out_ready` with 52.3 ps, since it ends on a clock gate's enable.
- The grade's bank read paths keep 113.1 ps at the slow corner on the banks' typical view derated by 10%, and 36.8 ps with the banks derated by 1.45 (as the kit's flops slow down). Both are estimates.
- The grade's floorplan drop run loads the cells at the grade's measured 17.9 mW. With release 1.0's older 22.3 mW scaled to 1.25 GHz it would read 2.57% against its own 2.5% bar (sign-off reads 2.20% against 3%).
- Quarter-load power is close to the 40% limit on release 1.1 (38.6% in the own check, 39.4% extracted) and on the grade (38.8% and 39.4%).
- The ECO's scan chain 7 holds 600 flops against 579 or 580 in the others (3.6%, within the 5% balance).

Testbench:

- Every reset edge stays at least 1 ps off both clock grids, so a reset in the same instant as a clock edge is never simulated. The interface note's table of transfers in the edge of a reset comes from the RTL. The bench models no metastability, and a reset synchronizer with one stage less passes it.
- The seed regression runs 3 seeds of each run on the final netlists, in the simulator only. The RTL sets run 100 to 1,000 seeds.
- In the random runs 3% to 13% of the words are limited by a random `CLIP` range, so their filter result is checked only inside it.
- Release 1.0's bench writes random data to addresses above 0x08 and its model ignores them. A draw of 0x09 would fail on the RTL of release 1.1. Its sign-off runs draw none, and all twelve pass on the patched RTL in the simulator (run r13).
- Sign-off's mutant draws put one mutant into release 1.1's new logic. The other new lines were probed by 82 hand-made mutants (77 caught, two equivalent, three caught since commit c6b3b1e by the ignored-write check).

No locked limit was found to misstate the specification.

## Hand-off views

`make views` builds release 1.0's views from a clean checkout into `build/carmanah_mas/views/`: the GDS, the abstract (`carmanah_mas.lef`, obstructions over the L with the notch free), the outline (`carmanah_mas_outline.def`, the L polygon), netlists with and without supplies, SPEF and functional timing models at the slow, typical and fast corners, shift-mode models at the slow and fast corners, both modes' constraints, the power report and the capture mask of the scan flops that take bank data. It then checks the abstract, outline and models, and `make views-cases` shows the check refusing its bad cases.

The other layouts' views come from `make eco-outputs`, `make grade-outputs`, `make lp-outputs` and `make metal-outputs` into `build/carmanah_mas_clip/views/`, `build/carmanah_mas_1250/views/`, `build/carmanah_mas_lp/views/` and `build/carmanah_mas_metal/views/`, with the same names. The recovered layout adds its spare-cell list (`carmanah_mas_spares.tsv`, each spare cell's kind, cell and centre), and the metal layout lists the spares left and the ECO's change list (`carmanah_mas_changes.tsv`, each used spare's function and nets). Every layout's abstract and outline equal release 1.0's. The abstract, outline and models are kept in `views/` for release 1.0, and the models in `views/clip/`, `views/1250/` (at 800 ps), `views/lp/` (with the spare list) and `views/metal/` (with the spares left and the change list). They are copied there by `make views-commit`, `make eco-views-commit`, `make grade-views-commit`, `make lp-views-commit` and `make metal-views-commit`, and sign-off checks that the flow rebuilds them. The integration notes list what each view carries and leaves out.

## Building and sign-off

`make ci` is the test command. It runs four groups side by side after building the shared sources, each group's steps in order with pinned threads and a log each in `build/ci/`: release 1.0 (the testbench with coverage and mutants through sign-off, release 1.1's patched testbench with coverage, the flow through global placement with the floorplan check and its bad cases, equivalence of the flow's last netlist with the RTL, and the early constraint check), the grade (its bench at 800 ps with coverage, placement, floorplan check, equivalence and early check), the recovered layout (its bench with coverage and mutants, the gate checks and port comparison with their bad cases, placement, floorplan check, equivalence with its synthesized netlist and early check) and the metal configuration (its bench with coverage and mutants, the hand-made mutants of the new logic, and the port comparison against release 1.5's RTL with its bad case). It ran 26 steps in 10 min 29 s on a clean clone of commit 479ed17 with the machine otherwise idle, in 10 min 57 s on a clean clone of commit 8a27344 on a new machine of the same kind, otherwise idle, in 27 min 40 s on a clean clone of commit 1c7f649 with the machine otherwise idle, in 18 min 32 s on a clean clone of commit d2fe438 beside the release run's builds (run r25), and in 20 min 57 s on a copy of commit 015e74b's working tree with other jobs loading the machine (run r23); the serial CI of commit 569c94f took 34 minutes idle.

`make` alone synthesizes release 1.0. `make signoff` builds every stage to the GDS and the hand-off views of release 1.0, the ECO of release 1.1, the grade, the recovered layout and its metal-only ECO, one after the other, and then runs the five sign-offs with each layout's own checks, three groups at once at three threads each, with the metal layout's equivalence step and its bad cases (1 h 50 min with five at once in run r25, which ran out of memory). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` runs the release bars, and `GRADE_SIGNOFF_FLAGS`, `LP_SIGNOFF_FLAGS` and `METAL_SIGNOFF_FLAGS` set flags apart. Each layout is signed off alone by `signoff run signoff/<configuration>.toml`.

| Target | Does |
|---|---|
| `metal`, `metal-outputs`, `metal-checks`, `metal-eq` | the metal-only ECO on release 1.5's routed database, its views and pictures, its own checks and equivalence (`metal-checks-cases`, `metal-eq-cases` their bad cases) |
| `metal-mutants`, `metal-port-compare`, `metal-locked-runs` | hand-made mutants of the new logic, port transfers against release 1.5's RTL, the locked bench's runs on the patched RTL |
| `lp`, `lp-outputs`, `lp-checks` | the recovered layout, its views and pictures, and its own checks (`lp-checks-cases` their bad cases) |
| `lp-gate-checks`, `lp-port-compare`, `lp-enable-slack` | the gates ahead of the leaf gates, the port transfers against release 1.4's RTL, the new enables' slack |
| `floor-report`, `recovery-report`, `hold-pairs` | a layout's idle floor by clock level and register class, power, hold buffers and area by unit and group, the flow's hold slack paired with sign-off's end by end |
| `eco`, `eco-outputs`, `eco-checks` | the ECO's final database from release 1.0's, its GDS, views and pictures, its own checks |
| `grade`, `grade-outputs`, `grade-checks` | the same for the grade |
| `paths`, `grade-paths`, `grade-paths-stage PATHS_STAGE=scan_stitch` | the worst paths by mode and corner, or by unit on an earlier stage |
| `model` | the protocol models (needs the Debian package `rumur`; outside CI) |
| `regress` | the random and both reset runs over many seeds in Verilator and in the simulator, on the RTL and each final netlist, with the stimulus digests compared seed by seed (about 4 minutes; outside CI) |
| `bench-cases` | random seed 30 in both simulators and the bad inputs on which each newer bench check must fail (about 8 minutes; outside CI) |
| `time-probe` | where each simulator places the bench's delays and how it reads the time |

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

## Documents and folders

- [doc/releases.rst](doc/releases.rst): releases 1.0 to 1.6, with their commits, figures, checksums, runs and open items
- [doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst), [doc/units.rst](doc/units.rst), [doc/design_review.rst](doc/design_review.rst)
- [runs/runs.rst](runs/runs.rst): run table and records

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and testbench |
| `eco/` | release 1.1: RTL and bench patches, the patch logic, the ECO scripts and their make include |
| `lp/` | release 1.5: the recovered layout's RTL patch (the gates ahead of the leaf gates), their checks and the port monitor |
| `metal/` | release 1.6: the RTL and bench patches, the ECO's plan, edit and write-out scripts, its change report, picture and equivalence cases, and the make includes |
| `models/` | behavioural model of the 128x64 bank macro |
| `constraints/` | timing constraints by mode, the grade's functional constraints at 800 ps |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing, GDS and view scripts; the grade's and the recovered layout's settings and make includes |
| `views/` | the released abstract, outline and timing models, with release 1.1's in `views/clip/`, the grade's in `views/1250/`, the recovered layout's with its spare-cell list in `views/lp/` and the metal layout's with its spares left and change list in `views/metal/` |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of every layout, the specification's limits, bump feed points, the open items |
| `model/` | protocol models |
| `scripts/` | own checks, the power report, the recovery report and hold pairs, the seed regression and the bench cases |
| `doc/` | specification, interface note, integration notes, review table, unit boundaries, release note |
| `runs/` | run table and records |
| `tests/` | the time probe, and in `cases/` bad inputs for the own checks and the bench, and the bench's named cases |
