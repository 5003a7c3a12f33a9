# Carmanah-MAS

Carmanah-MAS is the motion-adaptive interlaced source sampler of a broadcast
DVE processor. It resamples one component stream: for every output pixel it
walks an affine map into an interlaced source, reads a 4x4 footprint from
three fields held in eight SRAM banks, rebuilds the missing lines with a
motion-adaptive blend, and filters the result with a 32-phase polyphase
kernel. It is hardened on ASAP7 at 1.125 GHz as one flat L-shaped block.

![Routed block, run r05](runs/r05_routed.png)

The block is **signed off**: the whole sign-off command gave SIGNOFF PASS
(28 checks) on the routed block at commit e1fb71f (run r05), and every own
check passed on the same layout. The figures below come from that run.
RTL freeze is declared at commit edbc37e, with the synthesis settings of
commit f3f2128, and the outline derived from its netlist (200.88 by
125.55 um) is fixed in the flow settings.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | r05 |
| Setup and hold, both modes, slow/typical/fast | positive | setup +33.0 ps, hold +11.9 ps | r05 |
| Sustained throughput, 30 degrees, fills running | at least 75% | 87.8% | bench `workload`, r05 |
| Command to output | at most 19 cycles | 17 | bench `latency`, r05 |
| Static IR drop per rail | at most 3% | 1.94% | r05 |
| Idle standard-cell power | at most 15% of full load | 9.6% (1.47 of 15.29 mW) | own check, r05 |
| Quarter-load standard-cell power | at most 40% of full load | 38.6% (5.91 mW) | own check, r05 |
| Flops behind clock gates | at least 90% | 96.2% (8,932 of 9,283) | own check, r05 |
| SLVT cells | at most 28% | 0.9% | own check, r05 |
| Cells | ceiling 100,000 (plan about 50,000) | 33,690 synthesized, 40,817 routed | r05 |
| Outline | 1.6 to 1, 54% starting utilization | 200.88 by 125.55 um, 54.0% on the L | r05 |
| Scan | 16 chains within 5% | 579 to 580 flops, shift passes on every chain | own check, r05 |
| Unknown control outputs after reset | none | none of 5,587 samples | own check, r05 |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 100% lines, 99.75% branches | r05 |

## Closed and open

Closed: the specification, interface note, integration notes, review
table (R1 to R17) and protocol models; the reference model and the
testbench (twelve runs, with port-timing and fabric-model assertions in
every run); the RTL with 17-cycle latency, frozen; synthesis, scan, clock
tree, routing, GDS and the hand-off views (`make views`: GDS, LEF, netlist,
SPEF and Liberty for each corner, SDC); every sign-off check; the power,
gating, scan and reset targets of the own checks.

Open, or weak:
- The sign-off's DRC runs its deck on 55 of the die's 273 windows in a
  run. Two more draws of the same layout (`--seed 2` and `--seed 3`, DRC
  alone) passed too; windows that none of the three drew were not
  checked.
- The banks are empty black boxes in the GDS, since the kit's memories
  have no drawn view. Their abstract holds M4 pin squares 24 nm from its
  own rails, under the deck's 40 nm: the top that streams their layout in
  must judge that.
- Mutant 13 survives: it holds one bank's test-mode disable off, which
  only changes unknown read data in test mode, and every slot is refilled
  before it can be read after the reset that must follow scan. Mutants 24,
  101 and 106, which survived run r05, are caught by the peak run's fills
  under reads since commit 763327a (29 of 30 and 20 of 20 in a sign-off run
  of the bench, coverage and mutants alone; gate-level simulation passed
  too).
- The bench's port-timing assertion allows 0.1 ns after a clock edge, and
  near two close compute resets it allows two restarts.
- The timing models carry no derates and leave out exceptions that end
  inside the block (see the integration notes).

## Using it

`make ci` is the test command: the testbench with coverage and mutants
through sign-off, the flow through global placement with the floorplan
check and its bad cases, equivalence of the flow's last netlist with the
RTL, and the early constraint check on the placed layout. `make signoff`
builds every stage to the GDS and the hand-off views and runs the whole
sign-off and the own checks (about 40 minutes; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`). `make model` runs the protocol models (needs the
Debian package `rumur`; outside CI).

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configuration, the specification's limits, bump feed points |
| `model/` | protocol models |
| `scripts/` | own checks |
| `doc/` | specification, interface note, integration notes, review table |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs for the own checks |
