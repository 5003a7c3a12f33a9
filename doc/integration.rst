Integration notes
=================

Carmanah-MAS is one flat hard block. Six copies serve the chip, one per
component stream (luma, chroma and key of two DVE channels). These notes
say what the chip must provide around each copy. The ports, packet
formats and reset behaviour are in the interface note.

Outline and pins
----------------

The block is an L: its bounding box is 200.88 by 125.55 um, and the
north-east notch (x above 120.528 um and y above 62.64 um, in block
coordinates) is left free for the keyer's macros. The die is drawn as the L
polygon, and inside the block every routing layer carries an obstruction
over the notch, so the block's own router never enters it. The outline
follows from 54% starting utilization and is fixed since RTL freeze.

A LEF macro is a rectangle, and the kit's technology LEF has no overlap
layer, so the abstract can only say where the block is through its
obstructions. They cover the L on every layer from M1 to M9 and leave the
notch open, so the chip can place macros and route there. The chip's
overlap check must take the block's outline from
``carmanah_mas_outline.def``, whose die area is the L polygon, and not
from the abstract's size, which is the bounding box.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``cmd_*``, ``clk``, ``rst_n``
     - west, lower part
     - M4
   * - ``test_mode``, ``scan_*``
     - west, north of the command pins
     - M4
   * - ``fill_*``, ``crd_*``, ``fclk``, ``frst_n``
     - south, under the bank columns
     - M5
   * - ``out_*``
     - east, below the notch
     - M4

No pin lies on an edge of the notch. Signals use M1 to M7. M8 and M9 carry
the supplies, and the block's supply pins are its M9 straps.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). It expects a
flip-chip bump grid with each rail's bumps 50 um apart, each bump landing
on the M9 straps through a 16 um pad. In block coordinates (origin at the
lower left corner of the bounding box) the supply bumps stand at
(15 + 50i, 10 + 50j) um and the ground bumps at (40 + 50i, 10 + 50j) um, so
both rails share the rows at 10, 60 and 110 um and alternate every 25 um
along them. The chip must place the block on this alignment: each rail
then has a bump row near the south edge and near the notch, which the
static drop needs. The block's own static drop stays within 3% per rail with the banks
at 3.5 mW (256x64) and 2.5 mW (128x64). The chip's share of the drop adds
to the block's, so the chip must budget its own drop above the block's
pins.

Clocks and resets
-----------------

- ``clk`` (1.125 GHz, or 1.25 GHz in the 1.25 GHz grade) and ``fclk``
  (800 MHz) are asynchronous. The only paths between them are the Gray
  pointers and words of the two FIFOs, the reset synchronizers and the
  resets returned from the other clock, each bounded to one compute period
  (888 ps, and 800 ps in the grade). ``clk`` may run at any rate up to its
  rated one, also below ``fclk``.
- Both resets are asserted asynchronously, held at least sixteen cycles
  of the slower clock (20 ns at the rated clocks), and released
  synchronously inside the block. Either one may be asserted alone (see
  the interface note for what each does), and both must be low together
  once after power-up.
  ``fill_tready`` and ``crd_valid`` fall two or three ``fclk`` edges after
  ``rst_n`` does, and a beat or credit passed in between counts.
- ``cmd_ready`` and ``out_valid`` fall at once with ``rst_n``, and
  ``fill_tready`` and ``crd_valid`` at once with ``frst_n``, so a transfer
  in the edge of that assertion may happen or not. The sequencer and the
  output sink must be reset by ``rst_n`` too, or ignore what they capture in
  that edge, as the fabric does with ``frst_n`` (see "Transfers in the edge
  of a reset" in the interface note).
- The port budgets count from the mean clock arrival at the block's
  registers: command 355 ps, output 400 ps, fill and credits 680 ps, with
  0 ps on the hold side, both ways on every interface.

Fabric obligations
------------------

The frame-store fabric must keep the tile protocol of the interface note.
In short, it fills a slot only with a credit for it, in order of first use,
never holds one tile in two slots (the next field's copy of a tile waits
for the old slot's credit), never sets a retire sequence more than 126 past the oldest unfinished
render, holds at most 16 tiles at once, presents packets with the new
epoch within three ``fclk`` cycles of a restart credit, and counts a
render as finished only once a credit shows it. The sequencer must keep
32 by 32 blocks at or below a 1.40 reduction and use smaller blocks beyond
that.

Test
----

``test_mode`` high switches the fabric domain onto ``clk``, bypasses the
reset synchronizers and disables the banks. Sixteen scan chains run from
``scan_in[i]`` to ``scan_out[i]``, balanced to one flop. The flops of the
fabric domain sit in chains 14 and 15 and at the start of chain 13, so in
the functional mode ``scan_in[13..15]`` and ``scan_out[14..15]`` are timed
against ``fclk``. ASAP7 scan flops have an inverting output, so a chain
may invert. ``scan_en`` enables shift and the clock gates' test enables.

With ``test_mode`` high the banks are never written, and their read data is
unknown in every capture cycle. It reaches 1,240 scan flops (the read
windows and the operand stage's line registers), which the pattern
generator must mask in every capture cycle. ``carmanah_mas_capture_mask.txt``
names them, with the banks that reach each. After scan test both resets
must be low together before functional use, as the interface note says.

Views
-----

``make views`` builds the hand-off views from a clean checkout into
``build/carmanah_mas/views``. The abstract, the outline and the timing
models are also kept in ``views/`` (copied by ``make views-commit``), and
sign-off checks that the flow rebuilds them unchanged.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Left out
   * - ``carmanah_mas.gds``
     - the routed block
     - the banks' layout: the kit's memories have no drawn view, so the
       eight banks are empty cells and their layout is streamed in at the
       top
   * - ``carmanah_mas.lef``
     - abstract: the bounding box as size, pins, obstructions over the L on
       every layer, the notch free
     - the L itself, which LEF cannot hold (see the outline)
   * - ``carmanah_mas_outline.def``
     - the die area as the L polygon, for the chip's overlap check
     - everything else
   * - ``carmanah_mas.v``, ``carmanah_mas_pg.v``
     - netlist without supplies, taps and fill (for timing and
       simulation), and with them (for LVS at the top)
     - the banks' contents (black boxes)
   * - ``carmanah_mas_{slow,typical,fast}.spef``
     - parasitics. The kit has one set of extraction rules, so the three
       differ only in their numbering.
     -
   * - ``carmanah_mas_{slow,typical,fast}.lib``
     - functional timing models, each written in a session of its own from
       the functional constraints without their driving cells
     - derates, and exceptions that end inside the block
   * - ``carmanah_mas_shift_{slow,fast}.lib``
     - shift-mode timing models (``test_mode`` high, one clock ``clk``),
       for the chip's scan paths into and out of the block
     - as the functional models
   * - ``carmanah_mas_func.sdc``, ``carmanah_mas_shift.sdc``
     - constraints of both modes
     -
   * - ``carmanah_mas_power.txt``
     - power at the typical corner for the idle, quarter and workload runs
     - glitches; the banks' figures are estimates
   * - ``carmanah_mas_capture_mask.txt``
     - the scan flops that capture unknown bank data in test mode
     -

The models carry no derates, so the top applies its own to the block. They
leave out exceptions that run through or to internal points (the reset
inputs' bound to the synchronizers becomes an ordinary recovery check). A
top that reads several corners in one session must use propagated clocks,
or the slow model's clock delays reach every corner. The banks have a
typical Liberty view only, so timing through them is an estimate at the
slow and fast corners.

``make views`` also reads the abstract and the five models back. The check
fails when their ports differ from the netlist bit by bit, when an
obstruction or a pin of the abstract reaches into the notch, when the
obstructions or the outline differ from the frozen L, and when one of nine
arcs is not ordered from the slow corner to the fast one. ``make
views-cases`` shows it refusing swapped corners and the earlier abstract
that blocked the whole bounding box.

Power report
------------

``carmanah_mas_power.txt`` gives the power of the final netlist with its
typical SPEF (TT, 0.7 V, 25 C) under the activity of the bench's idle,
quarter-load and workload runs on that netlist. The figures below come
from run r06 at commit 99cb31b and equal those of the release run r07, in mW.

.. list-table::
   :header-rows: 1

   * - Part
     - Idle
     - Quarter load
     - Workload
   * - clock network
     - 1.209
     - 1.950
     - 3.442
   * - registers
     - 0.486
     - 2.266
     - 5.842
   * - combinational logic
     - 0.011
     - 2.068
     - 6.676
   * - standard cells
     - 1.706
     - 6.282
     - 15.959
   * - banks (estimate)
     - 25.244
     - 25.268
     - 25.287
   * - total
     - 26.949
     - 31.550
     - 41.246

At full load the total splits into 33.17 mW internal, 7.03 mW switching
and 1.05 mW leakage power; of the standard cells' 15.96 mW, 8.91 mW is
internal, 7.03 mW switching and 0.018 mW leakage. Every pin of the netlist
has activity in each run.

The banks' share rests on the kit's typical-only models, which charge
about 3.2 mW of internal power per bank at every clock edge whether the
bank is enabled or not, so it does not follow the load. It is an estimate.

Sign-off's own figure (``power_mw`` in ``runs/signoff.csv``) is higher,
because its power check adds the bank power of the specification (3.5 mW
per 256x64 bank and 2.5 mW per 128x64 bank, 24 mW in all, which the drop
analysis also uses) to each bank on top of the models' own figure, and
simulates its own workload run. In run r06 sign-off gave 65.54 mW: 15.90 mW of standard
cells (clock network 3.35, registers 5.82, logic 6.74), within 0.4% of
the report's 15.96 mW, and 49.63 mW of banks, which is the models' 25.63 mW
plus the 24 mW added. The own power-ratio check reads 15.29 mW of standard
cells at full load, 4% less, because it estimates wires from the placement
instead of reading the SPEF; on the report's extracted figures the idle
and quarter-load shares are 10.7% and 39.4% of full load.

Release 1.1
-----------

Release 1.1 adds the ``CLIP`` register (0x09), which limits the output
samples to a range. The chip's sequencer writes it once for each stream
after ``rst_n``, for example 64 to 940 for luma and 64 to 960 for chroma; a
key stream leaves it at its reset value, the full range, and so gets
exactly release 1.0's samples. A write waits for the pixels ahead of it, as
the interface note says.

Release 1.1 is an ECO on release 1.0's final layout, so the outline, the
pins, the abstract and every release cell's place are unchanged, and the
chip can take the new block in place of the old one without a change of its
floorplan. ``make eco-outputs`` builds its views into
``build/carmanah_mas_clip/views``, with the same names and contents as
release 1.0's. Sign-off compares the rebuilt abstract and outline with
release 1.0's committed ones, and the rebuilt timing models with those in
``views/clip/`` (copied by ``make eco-views-commit``). The netlists, SPEF,
GDS and power report are the ECO's own.

The twenty ``CLIP`` flops sit in scan chain 7, which now holds 600 flops
against 579 or 580 in the others. They capture command data only, so the
capture mask is unchanged.

The ECO's power report (run r08 at commit 2c193b3) differs from release
1.0's by the twenty flops, their clock gate and the limit, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Idle
     - Quarter load
     - Workload
   * - clock network
     - 1.211
     - 1.952
     - 3.444
   * - registers
     - 0.487
     - 2.267
     - 5.845
   * - combinational logic
     - 0.011
     - 2.072
     - 6.691
   * - standard cells
     - 1.708
     - 6.290
     - 15.980
   * - banks (estimate)
     - 25.244
     - 25.268
     - 25.287
   * - total
     - 26.952
     - 31.558
     - 41.267

Sign-off's power check gave 65.56 mW for the ECO's layout, against 65.54 mW
for release 1.0's.


Release 1.2: the 1.25 GHz grade
-------------------------------

The 1.25 GHz grade is release 1.1's function with ``clk`` at 800 ps. Its
outline, pins and abstract are release 1.0's, so the chip can place either
grade in the same spot with the same abstract and outline DEF, and only the
timing models, netlists, parasitics, GDS and power differ. For the grade:

- ``clk`` runs at up to 1.25 GHz. The port budgets keep their absolute
  times (command 355 ps, output 400 ps, fill and credits 680 ps), so the
  chip's share of each path is the same as for the other releases.
- The crossings are bounded to 800 ps, one compute period.
- The drop analysis takes 3.9 mW per 256x64 bank and 2.8 mW per 128x64 bank.
- ``make grade-outputs`` builds the views into
  ``build/carmanah_mas_1250/views``, with release 1.0's names. Sign-off
  compares the rebuilt abstract and outline with release 1.0's committed
  ones, and the rebuilt timing models with those in ``views/1250/`` (copied
  by ``make grade-views-commit``). The netlists, SPEF, GDS, power report and
  capture mask are the grade's own.
- The grade's scan chains hold 580 or 581 flops, and the capture mask lists
  the same 1,240 bank-fed flops under the grade's instance names.

The grade's power report (run r10), at 1.25 GHz activity, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Idle
     - Quarter load
     - Workload
   * - clock network
     - 1.359
     - 2.133
     - 3.672
   * - registers
     - 0.536
     - 2.527
     - 6.548
   * - combinational logic
     - 0.015
     - 2.411
     - 7.733
   * - standard cells
     - 1.909
     - 7.071
     - 17.952
   * - banks (estimate)
     - 27.931
     - 27.958
     - 27.979
   * - total
     - 29.840
     - 35.028
     - 45.931

The idle and quarter-load shares of the standard cells are 10.6% and 39.4%
of full load on these extracted figures, and the standard cells leak
0.023 mW of the workload's 17.95 mW.

Release 1.4: the recovered layout
---------------------------------

The recovered layout is release 1.1's function at 888.8 ps, laid out again
with less power and area and with spare cells. Its outline, pins and
abstract are release 1.0's, so the chip can place it in the same spot with
the same abstract and outline DEF as releases 1.0 to 1.2. For the recovered
layout:

- ``make lp-outputs`` builds the views into ``build/carmanah_mas_lp/views``
  with release 1.0's names. Sign-off compares the rebuilt abstract and
  outline with release 1.0's committed ones, and the rebuilt timing models
  and spare-cell list with those in ``views/lp/`` (copied by ``make
  lp-views-commit``). The netlists, SPEF, GDS, power report and capture
  mask are its own.
- Its scan chains hold 580 or 581 flops, ordered so that each clock gate's
  flops stay together. The capture mask lists the same 1,240 bank-fed flops.
- It carries 490 spare cells in 35 groups (``views/lp/carmanah_mas_spares.tsv``
  lists each with its kind, cell and centre). Their inputs are tied by the
  group's own tie cells and their outputs are open, so a fix in metal
  reconnects a spare's inputs from its tie net to the nets it needs and
  its output to the load. The spare flops have their clock tied high and
  sit in no chain; a fix that uses one must also hang it on a leaf of the
  tree and add it to a chain, or accept it outside the scan test.
- The spare cells are ``dont_touch`` and named ``spare_*``. They draw
  leakage alone.
- The smallest hold margins lie on the banks' input pins, whose timing
  rests on the banks' typical view (see the specification's recovery
  section).

Release 1.5: gates ahead of the leaf gates
------------------------------------------

Release 1.5 is the recovered layout with five clock gates ahead of the leaf
gates, in the same outline, pins and abstract. Its views and spare-cell
list replace release 1.4's in ``views/lp/``; release 1.4's stay buildable
from tag ``v1.4``. The ports, their timing budgets and every transfer's
cycle are release 1.4's.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Branch below it
   * - ``u_coeff.u_table_gate.u_gate``
     - ``clk``
     - coefficient tables and their written bits
   * - ``u_tiledir.u_slot_gate.u_gate``
     - ``clk``
     - tile directory tags, render numbers and slot state
   * - ``u_cmd.u_config_gate.u_gate``
     - ``clk``
     - configuration registers and the coefficient write's fields
   * - ``u_outq.u_ring_gate.u_gate``
     - ``clk``
     - output queue ring
   * - ``u_fill.u_word_gate.u_gate``
     - ``fclk``
     - fill FIFO words

Each is an ``ICGx1`` cell with its test enable on ``scan_en``, placed at
the centre of the registers below it, and the tree is built through it.
Registers below one of these gates are clocked later than their
neighbours on the ungated tree by the gate and its branch.

- A fix in metal that adds a register to one of these branches must hang
  a spare flop on a leaf of that branch (a buffer below the gate), not on
  the ungated tree, and must keep the gate's enable a superset of the
  new register's load condition. A register added elsewhere hangs on a
  leaf of the tree of its neighbours.
- The gates' enables come from registers of the cycle before. A fix that
  makes an enable depend on a port, a synchronizer output or the tag
  compare in the same cycle takes time from a path that starts
  earlier than the leaf gates' (the gate's clock arrives 130 to 250 ps
  before the registers').
- Scan shift opens every gate through ``scan_en``, so the chains and the
  capture mask are as in release 1.4.

Release 1.6: SPATIAL in metal
-----------------------------

Release 1.6 takes bit 24 of ``MOTION`` as ``SPATIAL`` (the interface note,
section Registers). Releases up to 1.5 ignore the bit, so software that
was written for them and sets it gets a different picture on release 1.6.
A block whose software never writes a one to bit 24 delivers exactly
release 1.5's words, and every port transfer of the bench's runs falls in
release 1.5's cycle.

The change is in M1 to M5 and the vias between them alone. Every cell,
fill included, keeps release 1.5's master and place, and M6 to M9, the
supply grid and the pins are release 1.5's shapes, so the abstract, the
outline and the top's power connection are unchanged. The timing models,
the spares left and the ECO's change list are in ``views/metal/``, and
the power report at the typical corner equals release 1.5's to 0.001 mW.

- The ``SPATIAL`` flop is spare flop ``spare_g21_dff`` on the ``MOTION``
  register's clock leaf, in scan chain 11 between ``threshold_q[2]`` and
  ``threshold_q[1]``. That chain now holds 582 flops, the others 580 or
  581, so a tester's pattern for chain 11 is one bit longer. Each scan
  flop's output is inverted, so with an even count the chain's scan output
  now carries its input uninverted.
- A second metal fix may use the 35 whole groups (g00 to g20 and g22 to
  g35, 490 cells) and the seven cells of group g21 that this change left
  on their ties: ``nand2_1``, ``aoi21``, ``oai21``, ``xor2``, ``buf`` and
  the two tie cells, which also feed the used cells' unused inputs. Every
  standard cell lies within 23.5 um of a whole group's centre.
- The used spares are listed in ``views/metal/carmanah_mas_changes.tsv``
  with their new function and nets. A second fix must read both files, and
  add its cells to the change list, since the project's scan and spare
  checks take the used spares from it.
