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
| `carmanah_mas_metal` | 1.6, in progress | metal-only ECO on release 1.5's recovered layout that adds the `SPATIAL` bit (bit 24 of `MOTION`) on spare cells | 1.125 GHz | not signed off | in progress |

Release 1.3 changed the testbench alone, which is locked for the later
releases. The full checksums and the history of every release are in the
[release note](doc/releases.rst).

![Release 1.5's recovered layout: registers below the new gates by branch, the gates yellow (run r21)](runs/r21_gates.png)

The registers below each new gate are coloured by branch: coefficient tables
brown, tile directory slots orange, configuration blue, output ring pink and
fill words olive. The five gates are the yellow squares. The picture is drawn
by `make lp-gates-picture`.

## Release 1.5

The figures below are those of release 1.5, commit e9d575e (tag `v1.5`).
Run r21 built its recovered layout at commit 58f9ded, signed it off with
`--record` (SIGNOFF PASS, 29 checks) and ran every own check, and run r20
derived the hold margin. The release run r22 built all four layouts from a
clean checkout of commit e9d575e and signed each off with `--release`. It
gave SIGNOFF PASS on all four, every routed DEF equal to the earlier runs',
and every own check passing but release 1.4's full-load goal, which stands in
`signoff/pending`. Later commits hold the start of release 1.6, which is not
signed off.

The baseline is release 1.4's recovered layout as recorded in run r18.
Own-check figures are on placement estimates and "extracted" figures on the
views' typical SPEF.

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

## Open items

Recovered layout (release 1.5):

- Release 1.4's full-load goal is missed and listed in `signoff/pending`, at 14.20 mW (own check) and 14.79 mW (extracted) against 14.08 and 14.70 mW. The new gates save in the idle floor, which full load shares, but the pixel-driven part sits behind gates that are open in 84% of the workload's cycles and is unchanged. Release 1.5's ceilings (14.82 and 15.46 mW) and the 37% quarter share are met.
- The prover gave no answer on the flow's last netlist against the RTL once the RTL holds clock gates of its own (900 s, also with the resets named and with gates read as enables). CI therefore proves the final netlist against the synthesized one (55 s), and the RTL-to-synthesis step rests on sign-off's `rtl` check, whose 62 of 28,455 compare points rest on random cycles.
- The hold-buffer check judges need at the 8.3 ps margin plus the trim's 1 ps guard. At the bare margin, 25 of the 347 buffers keep their end between 8.3 and 9.3 ps without them by the check's estimate. The trim keeps them because taking one out routes its nets again, which cost an end 0.7 ps on trial t4, after which the repair padded 503 ends (run r21).
- The gate checks bind into the design, which sign-off's bench may not do, so they run in the project's own bench runs (`make lp-gate-checks`) and not in sign-off's.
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

The other layouts' views come from `make eco-outputs`, `make grade-outputs` and `make lp-outputs` into `build/carmanah_mas_clip/views/`, `build/carmanah_mas_1250/views/` and `build/carmanah_mas_lp/views/`, with the same names. The recovered layout adds its spare-cell list (`carmanah_mas_spares.tsv`, each spare cell's kind, cell and centre). Every layout's abstract and outline equal release 1.0's. The abstract, outline and models are kept in `views/` for release 1.0, and the models in `views/clip/`, `views/1250/` (at 800 ps) and `views/lp/` (with the spare list). They are copied there by `make views-commit`, `make eco-views-commit`, `make grade-views-commit` and `make lp-views-commit`, and sign-off checks that the flow rebuilds them. The integration notes list what each view carries and leaves out.

## Building and sign-off

`make ci` is the test command: the testbench with coverage and mutants through sign-off, release 1.1's patched testbench with coverage, the grade's bench at 800 ps with coverage, the recovered layout's bench on its patched RTL with coverage and mutants, its gate checks and port comparison with their bad cases, and for release 1.0, the grade and the recovered layout the flow through global placement with the floorplan check (and its bad cases on release 1.0), equivalence of the flow's last netlist with the RTL (with the synthesized netlist on the recovered layout, see above), and the early constraint check on the placed layout. For commit 569c94f it took 34 minutes on an otherwise idle machine, of which 12.5 minutes are the recovered layout's steps. It took 41 minutes beside a sign-off run in run r21 and 35 minutes beside the release run's builds in run r22.

`make` alone synthesizes release 1.0. `make signoff` builds every stage to the GDS and the hand-off views of release 1.0, the ECO of release 1.1, the grade and the recovered layout, and runs the whole sign-off and the own checks on each layout (3 h 12 min in run r22). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` runs the release bars, and `GRADE_SIGNOFF_FLAGS` and `LP_SIGNOFF_FLAGS` set the grade's and the recovered layout's flags apart. Each layout is signed off alone by `signoff run signoff/<configuration>.toml`.

| Target | Does |
|---|---|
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

- [doc/releases.rst](doc/releases.rst): releases 1.0 to 1.5, with their commits, figures, checksums, runs and open items
- [doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst), [doc/units.rst](doc/units.rst), [doc/design_review.rst](doc/design_review.rst)
- [runs/runs.rst](runs/runs.rst): run table and records

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and testbench |
| `eco/` | release 1.1: RTL and bench patches, the patch logic, the ECO scripts and their make include |
| `lp/` | release 1.5: the recovered layout's RTL patch (the gates ahead of the leaf gates), their checks and the port monitor |
| `metal/` | release 1.6: the metal-only ECO's RTL patch and make include |
| `models/` | behavioural model of the 128x64 bank macro |
| `constraints/` | timing constraints by mode, the grade's functional constraints at 800 ps |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing, GDS and view scripts; the grade's and the recovered layout's settings and make includes |
| `views/` | the released abstract, outline and timing models, with release 1.1's in `views/clip/`, the grade's in `views/1250/` and the recovered layout's with its spare-cell list in `views/lp/` |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of every layout, the specification's limits, bump feed points, the open items |
| `model/` | protocol models |
| `scripts/` | own checks, the power report, the recovery report and hold pairs, the seed regression and the bench cases |
| `doc/` | specification, interface note, integration notes, review table, unit boundaries, release note |
| `runs/` | run table and records |
| `tests/` | the time probe, and in `cases/` bad inputs for the own checks and the bench, and the bench's named cases |
