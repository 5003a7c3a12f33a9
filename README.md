# Carmanah-MAS

Carmanah-MAS is the motion-adaptive interlaced source sampler of a broadcast
DVE processor. It resamples one component stream: for every output pixel it
walks an affine map into an interlaced source, reads a 4x4 footprint from
three fields held in eight SRAM banks, rebuilds the missing lines with a
motion-adaptive blend, and filters the result with a 32-phase polyphase
kernel. It is hardened on ASAP7 at 1.125 GHz as one flat L-shaped block.

![Placement by unit, release run r07](runs/r07_units.png)

Cells by unit: command, address and coordinate blue; tile directory and
scheduler orange; operand select green; motion and blend red; filters
purple; coefficients brown; output queue pink; fill and credit FIFOs olive;
clock tree and resets dark grey. Banks grey, signal pins black, the free
notch hatched. Drawn by `make unit-picture`.

This is **release 1.0** (tag `v1.0`, commit 898a6f8). The release run r07
built it from a clean checkout and gave SIGNOFF PASS with `--release` (30
checks, nothing pending), and every own check passed on the same layout.
The figures below come from that run, whose layout equals that of run r06
(same DEF checksum). The RTL is frozen at commit edbc37e, and the outline
derived from its netlist is fixed in the flow settings and in the
specification's limits.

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
R22) and protocol models; the reference model and the testbench (twelve
runs, with port-timing, fabric-model and test-mode checks); the RTL, frozen
at commit edbc37e; synthesis, scan, floorplan at the frozen outline, power
grid, clock tree, routing and GDS; the hand-off views with their check and
bad cases; every sign-off check and every own check (scan shift, reset
four-state, power ratios, gating and SLVT shares) on one layout.

## Open, misses and weaknesses

- The sign-off's DRC runs its deck on 55 of the die's 273 windows in a
  run. On the layout of the release, DRC alone also passed six other
  draws (`--seed 4` to `--seed 9`), as did two draws on the layout of run
  r05 (`--seed 2` and `--seed 3`). The draws are random and may overlap, so
  windows that no run drew were not checked.
- The banks are empty black boxes in the GDS, since the kit's memories
  have no drawn view. Their abstract holds M4 pin squares 24 nm from its
  own rails, under the deck's 40 nm: the top that streams their layout in
  must judge that.
- The banks have typical-corner models only, so their timing at the slow
  and fast corners and their power (25.3 mW from the models, plus the
  24 mW that sign-off adds) are estimates.
- The timing models carry no derates and leave out exceptions that end
  inside the block (see the integration notes).
- Setup margin on `clk` is 33.0 ps at the slow corner (3.7% of the
  period); 304 endpoints lie within 100 ps of failing, most of them in the
  vertical filter and the temporal blend.
- Quarter-load power is 38.6% of full load in the own check and 39.4% on
  the extracted parasitics of the power report, close to the 40% limit.
- The testbench's port-timing assertion allows 0.1 ns after a clock edge,
  and near two close compute resets it allows two restarts.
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

## Using it

`make ci` is the test command: the testbench with coverage and mutants
through sign-off, the flow through global placement with the floorplan
check and its bad cases, equivalence of the flow's last netlist with the
RTL, and the early constraint check on the placed layout. `make signoff`
builds every stage to the GDS and the hand-off views and runs the whole
sign-off and the own checks (about 30 minutes; `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`). `make paths` reports the worst paths by mode
and corner. `make model` runs the protocol models (needs the Debian package
`rumur`; outside CI).

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and testbench |
| `models/` | behavioural model of the 128x64 bank macro |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and view scripts |
| `views/` | the released abstract, outline and timing models (generated by `make views-commit`) |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configuration, the specification's limits, bump feed points |
| `model/` | protocol models |
| `scripts/` | own checks and the power report |
| `doc/` | specification, interface note, integration notes, review table |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs for the own checks |
