===========================
Carmanah-MAS specification
===========================

Carmanah-MAS resamples one component stream of a broadcast DVE channel. For
every output pixel it steps an affine map into an interlaced source, reads a
4x4 footprint from three fields held in eight single-port SRAM banks, rebuilds
the two missing lines of the footprint with a motion-adaptive blend of spatial
and temporal averages, and filters the result with a separable polyphase
kernel. The chip carries six of these blocks (luma, chroma and key for two
channels). We harden it on ASAP7 as one flat block, ``carmanah_mas``, at
1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C.

What is seen at the ports (packet formats, registers, arithmetic, credits and
resets) is in the interface note (Carmanah-MAS interface). This note gives
the design behind it, its budgets and how we verify it.

Design
======

The block has one parameter, ``HTAPS`` (horizontal taps, 2 to 4, 4 planned).
Every figure below is for ``HTAPS = 4``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``cm_cmd``
     - two-entry command queue, registered ``cmd_ready``, decode of render
       commands and configuration packets, holds a packet until the pixels
       ahead of it have left the filters
   * - ``cm_agen``
     - Q16.16 accumulators for x and y, stepped per pixel and per line over a
       block of 1 to 32 by 1 to 32 pixels
   * - ``cm_coord``
     - integer and phase split, clamp of every tap to the picture, divide by
       6 with a constant multiplier, tile coordinates, field lines and bank
       selects
   * - ``cm_tiledir``, ``cm_banksched``
     - 16 slots with tag, valid bit and retire sequence, tag compare of up to
       four tiles against all slots, read-window tags, bank reads, fill
       writes and the stall decision
   * - ``cm_bank_ram`` (8)
     - wrappers of ``fakeram7_128x64`` and ``fakeram_256x64``, each with a
       two-word read window
   * - ``cm_operand``
     - tap selection and line ordering of every field (field n's four banks
       rotate, each n-1 and n+1 pair swaps when the upper missing line is
       odd), 28-sample operand bus
   * - ``cm_motion``, ``cm_vtblend``
     - SAD of fields n-1 and n+1, blend factor, blend of the two missing lines
   * - ``cm_vfilter``, ``cm_hfilter``, ``cm_coeff``
     - four vertical taps, ``HTAPS`` horizontal taps, 32 phases per axis,
       coefficient tables in flops
   * - ``cm_outq``
     - 20-entry output queue, and from release 1.1 the limit to the range
       of ``CLIP`` as words enter it
   * - ``cm_fill``, ``cm_credit``
     - eight-entry asynchronous fill FIFO with the packet framing on the
       fabric side, sixteen-entry asynchronous credit FIFO, restart logic
   * - wrappers
     - ``cm_clock_gate``, ``cm_clock_mux``, ``cm_sync``, ``cm_reset_sync``,
       ``cm_bank_ram``. No kit cell is instantiated outside a wrapper.

Clock gates are not instantiated in the RTL of releases 1.0 to 1.4.
Registers are written with enables (stage valid bits and write enables),
and synthesis inserts the clock gates from them. We kept gated clocks out
of the RTL because an explicit gated clock races against its own enable in
the cycle-based simulator that runs the testbench. Release 1.5's recovered
layout puts five gates of the wrapper ``cm_clock_gate`` ahead of the leaf
gates. The wrapper holds the kit's integrated gate, whose latch takes the
enable while the clock is low, and each enable comes from registers of the
cycle before, so no enable changes on the edge that it gates. On that RTL
the simulator gives every port transfer of the bench's runs in the cycle
of release 1.4's RTL, and sign-off's bench passes in Verilator (section
"Release 1.5: the idle floor").

Pipeline and latency
====================

The pipeline runs on ``clk``. Latency counts from the edge that accepts a
render command to the first edge at which ``out_valid`` is sampled high, with
warm tiles, no fill in progress and ``out_ready`` high.

.. list-table::
   :header-rows: 1

   * - Stages
     - Cycles
     - Work
   * - CI, CD
     - 1 to 2
     - command queue, decode
   * - AG, AD1, AD2
     - 3 to 5
     - coordinates, clamp and divide, tiles and lines
   * - TC, BA, BR, OS
     - 6 to 9
     - directory, bank access, operand bus
   * - MD1 to H2
     - 10 to 16
     - motion, blend, vertical and horizontal filters
   * - OQ
     - 17
     - output register (and the limit to ``CLIP`` in release 1.1)
   * - reserve
     - 18 to 19
     - a register on the operand bus, or a split of the tag compare

That is 17 cycles of the 19 allowed, or 18 when the first pixel's columns
cross a bank word. The two reserve cycles are spent only after a timing
report shows the need, and the output queue (20 entries) already covers
the loop from AG to the output handshake with both spent.

The stall is decided in TC from the tag compare and the window hits, and is
registered. AG, AD1 and AD2 stop in the next cycle, and the one pixel that
advanced meanwhile waits in a one-entry skid ahead of TC. Stages after TC
never stall. The registered stall is replicated into each region that it
enables, and clock gate enables come from it and from stage valid bits, never
from the tag compare directly.

.. include:: units.rst

Bank map
========

Every bank word holds six samples of one field line (the interface note,
section Tile storage). A tile row of 24 samples is four words.

.. list-table::
   :header-rows: 1

   * - Field
     - Banks
     - Macro
     - Bank
     - Address
   * - n
     - 4
     - ``fakeram7_128x64``
     - field line mod 4
     - slot (4 bits), (line mod 8) / 4, word (2 bits)
   * - n-1, n+1
     - 2 each
     - ``fakeram_256x64``
     - field line mod 2
     - slot (4 bits), (line mod 8) / 2 (2 bits), word (2 bits)

A footprint needs three consecutive lines of field n and two of each other
field, which always fall in different banks. Two reads of one bank in one
cycle come only from a horizontal word or tile crossing.

Each bank keeps a read window of its last two words. The window tags (source
position and replacement order) live in TC and are updated from TC's own read
decisions, which are final because nothing after TC stalls. The window data
is written at BR in the same order. The tags are cleared at every row start
and by a fabric reset. A read replaces the older entry unless that entry
holds a word the same pixel needs.

Tile protocol
=============

Normal operation
----------------

The fabric owns slot assignment, and the block returns a slot by a credit when
it may be reused. The fabric fills a slot only when it holds its credit,
fills tiles in the order of their first use, and sets each tile's retire
sequence to the last render that will read it. Fills and credits travel on
separate channels, and nothing on the credit path waits for the fill path, so
a fill that waits for a slot never blocks the release that frees it (this is
the request/response separation of "Comparison of Deadlock Recovery and
Avoidance Mechanisms to Approach Message Dependent Deadlocks in on-Chip
Networks", section Message Dependent Deadlock Avoidance, strict ordering).

Renders take sequence numbers in command order, 8 bits wide, starting at 0
after ``rst_n``. A retire sequence is compared with the window rule of the
interface note (section Retirement). Slots retire at the end of a render as
follows:

- The last pixel of render k leaves TC. Every valid slot whose retire
  sequence is not later than k is invalidated in TC's view at once, so no
  later pixel can hit it.
- The same pixel reads the banks at BR two cycles later. The credits of
  those slots are pushed into the credit FIFO then, so a credit never leaves
  before the last read of its slot.
- A fill that completes with a retire sequence not later than the last
  finished render retires at once.

A slot is usable from the cycle after its last word is written at BR. A fill
write loses the bank to a pixel read until it has waited eight cycles, then
wins, and the pixel pipeline loses one cycle.

Restart
-------

A restart frees every slot and starts a new epoch. It follows either reset:

- After ``rst_n`` alone, the framing (fabric side, reset only by ``frst_n``)
  discards the rest of any packet in progress. Then, while ``fill_tvalid`` is
  high at a packet boundary, the block takes and discards whole packets. The
  restart credit is sent in the first cycle in which ``fill_tvalid`` is low at
  a packet boundary. The fabric holds at most 16 credits of the old epoch,
  so the drain ends after at most 16 packets. Render numbering starts at 0
  with the first render after the reset, and the last finished sequence
  counts as 255.
- After ``frst_n`` alone, every slot is invalid, the fabric side is empty and
  the restart credit follows at once. The render numbering and the last
  finished sequence are kept, and a render in progress waits at its next
  missing tile.

The epoch toggles in the cycle in which the restart credit leaves, and the
restart credit waits in no queue. A header that the fabric presented before
it saw the restart (AXI4-Stream does not let it withdraw one) carries the old
epoch and is discarded whole. Two restarts are at least sixteen ``fclk``
cycles apart, the shortest reset. The fabric must act on a restart credit within three ``fclk`` cycles,
so it never holds two restarts unseen.

The fabric may count a render as finished only when a credit shows it (a
credit for a slot whose retire sequence was r shows that every render up to r
has finished). Its view of the oldest unfinished render can therefore lag but
never lead, which is the safe side of the window rule.

What the models found
---------------------

The two Murphi models (see Verification) found four faults in the protocol as
first written and three hazards in the directory pipeline, one of which (the
window tags) the design review had already found. Each counterexample is a
testbench case.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Case
     - Counterexample
     - Decision
   * - retire window
     - After a restart the oldest unfinished render is 0 and the last
       finished counts as 255. A fill with retire sequence 127, which "at
       most 127 past the oldest unfinished render" allows, gives
       (127 - 255) mod 256 = 128, not later, so the tile retires on arrival
       and render 127 waits for it forever.
     - The fabric sets a retire sequence at most 126 past the oldest
       unfinished render (at most 127 past the last finished one).
   * - lost restart
     - Two compute resets in quick succession. The second clears the credit
       FIFO while the first restart credit is still in it, the epoch toggles
       back to the value the fabric holds, and a packet built from old credits
       is accepted into a slot the fabric then refills.
     - The restart credit leaves in the cycle the epoch toggles and is never
       queued. Resets are spaced as above.
   * - presented header
     - The fabric presents a header, a compute reset follows, the restart is
       sent after one packet, and a second compute reset lands before that
       header is taken. The second epoch equals the header's, so the old
       packet fills a slot that the fabric believes free.
     - Before a restart the block discards every packet presented at a
       packet boundary, not only the one in progress.
   * - numbering
     - Render k finishes with all its tiles kept for k + 1, so no credit shows
       it. A fabric reset renumbers from the oldest unfinished render, which
       the block takes as k + 1 and the fabric as k. The fabric fills render
       k's tile with retire sequence 0, which the block keeps through k + 1,
       and render k + 1's next tile never gets a slot.
     - Numbering counts render commands since ``rst_n`` and is not reset by
       ``frst_n``.
   * - retire at BR
     - Render k's last pixel retires a slot at BR while render k + 1's first
       pixel, two stages behind, has already hit the same slot in TC. Its
       read at BR follows the credit.
     - Retirement is decided in TC, credits are sent at BR.
   * - window after refill
     - A tile retires at the end of render k and is refilled with new content
       for render k + 1. The window still holds a word of the old content
       under the same source position, and render k + 1 takes it.
     - Window tags are cleared at every row start.
   * - window tags at BR
     - With the tags written at BR, a pixel in TC sees the window as it was
       two reads ago, reads a word again and evicts one that an earlier pixel
       still needs (the review's R2 case, reproduced).
     - Tags at TC, as planned.

The epoch check still catches a header presented in the cycles between the
restart credit and the fabric acting on it. A render over the tile bound
waits forever, as the messages model shows (see Tile bound).

Throughput
==========

Peak is one pixel per cycle. When the walk moves right, each bank needs at
most one new word per pixel, which is read without a stall. A stall cycle
comes only from a bank that needs two new words in one cycle, a fill write
that has waited eight cycles, or a miss.

At an angle a and unity scale, the footprint moves sin(a) frame lines per
pixel, so a new field line enters every 2 / sin(a) pixels. A new line costs a
second read when the four taps straddle a word boundary, which happens for 3
of the 6 offsets in a word. The stall rate is therefore about
sin(a) / 2 x 1/2 = sin(a) / 4. Lines of the three fields enter together and
their banks work in parallel, so they do not add.

With 32 by 32 blocks at 30 degrees:

- line entry: sin(30) / 4 = 0.125 stall cycles per pixel
- row starts, whose cleared windows cost one cycle per row of 32: 0.031
- fill writes, which use the more than 80% of bank cycles that reads leave
  idle: negligible

This gives 1 / (1 + 0.125 + 0.031) = 0.87 pixels per cycle against the
specification's 0.75. The workload run measures it (``FIGURE
throughput_pct``). The 0.75 holds at every angle at unity scale in 32 by 32
blocks.

Tile bound
==========

The protocol is deadlock-free when the fabric fills in order of first use and
the tiles held at once (those of the current render and those kept for later
ones) never exceed the 16 slots. A render that needs more waits forever.

We count tiles with ``scripts/tile_bound.py``, which walks a 32 by 32 block
in Q16.16 over angles from 0 to 180 degrees in 1 degree steps, origins over a
tile in steps of 2 samples and 2 frame lines, and both field parities, and
counts the tiles that the footprints touch (columns xi - 1 to xi + 2, field n
lines h to h + 2 and the two motion lines, interior of the picture).

.. list-table::
   :header-rows: 1

   * - Case
     - Tiles
   * - unity scale, any angle
     - 12 at most
   * - 1.25 reduction at 45 degrees
     - 14
   * - 1.406 reduction (90/64), the largest that fits at every angle
     - 16
   * - 1.422 reduction (91/64), worst at 127 degrees
     - 17

The largest reduction at which a 32 by 32 block still fits 16 tiles is
therefore 1.40 (we round the sampled 1.406 down, because the sweep samples
angles and origins). The sequencer must use smaller blocks above a 1.40
reduction. The testbench's fabric model asserts the bound on every render.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 888.8 ps
     - 27 ps
     - 8 ps
   * - ``fclk``
     - 1250 ps, asynchronous to ``clk``
     - 35 ps
     - 8 ps
   * - ``clk`` in ``shift``
     - 10 ns
     - 27 ps
     - 8 ps

- ``test_mode`` switches the fabric domain to ``clk`` through
  ``cm_clock_mux``, so ``shift`` has the one clock ``clk`` at 100 MHz. In
  ``func``, ``test_mode`` is 0 by case analysis.
- ASAP7 scan flops have no asynchronous reset, so every functional flop has
  a synchronous reset or none. Only the two-stage reset synchronizers use
  asynchronous-reset flops, and ``test_mode`` bypasses them.
- Either reset empties both sides of both FIFOs. A fabric reset alone also
  invalidates every slot. Every ready and valid output is qualified by its
  domain's synchronized reset.
- A reset reaches the other clock domain only through two plain flops of
  that domain (``cm_sync`` after the ``cm_reset_sync`` of that clock), so it
  asserts there on a clock edge and no register of a running domain sees it
  change inside a cycle. Each domain also synchronizes the other's copy of
  its own reset back. A FIFO's write pointer clears on that returned reset,
  when the reading side is in reset already, and the restart waits for it.
  Every reset must be held for sixteen cycles of the slower clock, so that
  each cleared pointer has crossed before either side leaves the reset.
- Sixteen scan chains are stitched by clock domain and location after the
  first global placement and balanced within 5% (579 or 580 flops each in
  run r03). The fabric-domain flops fill chains 14 and 15 and the start of
  chain 13, so in ``func`` ``scan_in[13..15]`` and ``scan_out[14..15]`` are
  timed against ``fclk``. The ASAP7 scan flop checks SI whatever its scan
  enable, so the one link where chain 13 passes from fabric to compute
  flops is the only scan path cut in the functional constraints. Clock gates take ``scan_en`` on
  their test enable, and the banks' chip enables are held low in
  ``test_mode``.
- In ``test_mode`` a bank is never written, and its read data is unknown in
  every capture cycle, since the macro's output is undefined after a cycle
  without chip enable. That data reaches 1,240 scan flops through logic
  alone: the read windows (960) and the operand stage's line registers for
  field n (120) and fields n-1 and n+1 (80 each). Each 256x64 bank reaches
  200 of them and each 128x64 bank 240. A pattern generator must mask these
  flops in every capture cycle. ``make views`` lists them, with the banks
  that reach each, in ``carmanah_mas_capture_mask.txt`` (counts from the
  final netlist of run r06).
- In ``shift``, every port has 2.0 ns input or output delay against ``clk``
  (a fifth of the 10 ns period) and 0 ns on the hold side. The shift
  constraints and the sign-off configurations of every release and grade
  use this figure.
- The only crossings are the two FIFOs' Gray pointers and their data words,
  the reset synchronizers and the returned resets. Each has a ``set_max_delay`` of at most
  0.888 ns and a hold false path.

The block is one level, so its sign-off timing is already flat.

Floorplan
=========

The outline is an L. The bounding box is 1.6 wide by 1 high, and the
north-east notch (the east 40% of the width by the north 50% of the height,
20% of the box) is left empty for the keyer's macros. The die is drawn as the
L polygon. Should a step reject a rectilinear die, we use the bounding box
with hard placement and routing blockages over the notch on every layer, and
the README says so.

Sizes follow from the macro outlines and the cell area at 54% starting
utilization:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - 128x64 bank
     - 16.72 x 21.6 um
     - 361.2 um²
   * - 256x64 bank
     - 16.72 x 42.0 um
     - 702.2 um²
   * - macros
     - 4 x 361.2 + 4 x 702.2
     - 4,254 um²
   * - standard cells with scan
     - synthesis of the frozen RTL at scan flop area (run r05b)
     - 6,260 um²
   * - L core
     - (6,260 + 4,254) / 0.54, with the 1.08 um core margin
     - 19,465 um²
   * - bounding box
     - 1.6 by 1, snapped to two sites and to rows
     - 200.88 by 125.55 um, 25,220 um²
   * - notch
     - east 40% by north 50%
     - x above 120.53 um, y above 62.64 um
   * - die (the L)
     - bounding box less the notch
     - 20,166 um²

The planning estimate of 7,500 um² of cells gave an L core of 21,770 um²
and a box of about 209 by 130 um, and the first synthesis (run r02) 19,819
um² and 202.5 by 126.6 um.

RTL freeze
----------

RTL freeze is declared at commit edbc37e: the RTL of that commit, with the
synthesis settings of commit f3f2128 (up to 64 bits behind one clock gate).
The outline above comes from that netlist and is fixed in the flow settings
(``frozen_die``), so a later netlist is placed into it and the floorplan
reports its utilization. The die area (the bounding box of 25,220 um², as
sign-off records it, and the L of 20,166 um²) is a locked goal from here on, and a later RTL change needs a reason from a report, a review or a
failing test.

- The eight banks sit in the west arm (x below 0.6 of the width, y above
  about 0.45 of the height) in two rows. The 256x64 banks form the north row
  and the 128x64 banks the row below. With the estimate, the rows need
  42.0 + 21.6 = 63.6 um of the 71.5 um above 0.45 of the height, and four
  banks need 66.9 um of the 125 um arm width, which leaves about 58 um for
  two channels per row and the halos.
- Banks stand in facing pairs, one mirrored (MY) so that both pin edges face
  a shared channel, which holds that pair's windows and operand select. The
  channels line up vertically.
- The operand bus leaves the channels southward into the south arm, where
  the motion detector and blend sit just south-west of the notch's inner
  corner. The vertical filter follows eastward under the notch, then the
  horizontal filter and the output queue against the east edge. The bus
  crosses no more than about 60 um before its first register.
- The command interface, address generator, coordinate decode and tile
  directory sit in the south-west, below the banks. The BA registers are
  placed at the channels.
- The fill FIFO's fabric side sits on the south edge under the bank columns,
  and its compute side drives one fill write bus north into the channels.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - command stream
     - west
   * - test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - west, north of the command pins
   * - fill and credits
     - south
   * - output
     - east, below the notch

No pin lies on the notch's edges. Signals route on M1 to M7, and M8 and M9
carry power.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - followpin rails
   * - M5, M6
     - straps, M5 also over every macro's M4 rails
   * - M7
     - signals and the vias of the power stacks
   * - M5
     - 0.12 um straps on a 5.4 um pitch
   * - M6
     - 0.288 um straps on a 6 um pitch, in the gaps between M8 straps
   * - M8 (horizontal), M9 (vertical)
     - 2.0 um mesh on a 6 um pitch over the whole core
   * - pads
     - 16 um pads on the M9 straps under a flip-chip bump grid, each rail's
       bumps 50 um apart

The limit is 3% per rail of the 0.7 V typical supply, the corner at which
sign-off computes power and drop, so 21.0 mV. We keep at least 0.5%
(3.5 mV) for the standard cells, so the grid and the macros alone may take
at most 2.5% (17.5 mV). The floorplan's own IR run uses the same supply.

- Macro power is 4 x 3.5 + 4 x 2.5 = 24 mW. With the planning estimate the
  bank rows fill 125 x 71.5 = 8,940 um² of the west arm, which gives about
  2.7 W/mm².
- One bump per rail serves 50 x 50 = 2,500 um², so each carries about
  2.7 W/mm² x 2,500 um² / 0.7 V = 9.6 mA over the banks.
- A pad of radius 8 um feeding a uniformly loaded cell of equal area (radius
  28 um) through a mesh of effective sheet resistance R drops about
  I R / (2 pi) x (ln(28 / 8) - 0.46) = 0.127 I R. Holding that to 1.5% of the
  rail (10.5 mV, the rest of the 2.5% going to the vias and M5 straps down
  to the macros) needs R at most 8.6 ohm per square.
- With the kit's M7 figure scaled to M8 and M9 (about 0.4 ohm per square,
  the kit gives no figure for these layers, so this is an estimate), each
  layer needs a strap width of at least 1/21 of its pitch over the banks.
  The 2.0 um straps on a 6 um pitch are a third of it.

The widths and pitches are set from an IR run on the floorplan, which must
show at most 2.5%. The first grid was sized with the macro power alone
(1.1% and 1.8%), and sign-off, with 22 mW of cells and the banks' own
clock power, then read 4.62% and 8.02% (run r03). Two faults caused most of
it: M6 straps of the other net under five M8 straps blocked the stacks from
M8 to M5, and the ground bumps had no row near the south edge. The grid of
the table above keeps M6 clear of the M8 straps, and the floorplan run now
loads the banks at sign-off's figures and the cells' last measured power
spread over the rows. The bump grid puts both rails on rows 10, 60 and
110 um, staggered by 25 um (the alignment is in the integration notes).
Each stack from M8 to M5 has at most four rows of cuts, because its pad on
M6 must stay within that layer's 0.64 um width rule.

Power
=====

Power is measured at the typical corner, on the final netlist, with activity
from the testbench's idle, quarter and workload runs.

- Every pipeline stage's registers are enabled by that stage's valid bit.
  Every storage array is enabled per entry or per bank from its write enable:
  coefficients, configuration, both FIFOs, the command and output queues,
  the tile directory and the read windows. Only valid bits, pointers,
  counters and synchronizers (about 300 of about 8,100 flops) stay ungated,
  so over 96% of flops sit behind clock gates against the specification's
  90%.
- Operand isolation at the multipliers comes from the gated operand
  registers, which hold when the stage is idle. No gate is added inside a
  multiplier stage.
- Idle standard-cell power must be at most 15% of full load and quarter
  load at most 40%. With every stage gated, idle power is the clock trunk up
  to the gates plus leakage, so the trunk is kept small: up to 64 bits share
  one clock gate (243 gates), and the tree is built from BUFx4 and BUFx8
  with sink clusters of 32. Run r05 measured 9.6% and 38.6%.
- ``fill_tready`` rises only after a cycle with ``fill_tvalid`` high, outside
  the drain after a compute reset alone, so the 129-bit fill beat register,
  whose enable stays on a flop, is not clocked while the fabric is quiet.
- Synthesis maps with RVT and LVT cells. SLVT cells are used only where a
  timing report shows the need, and stay at or below 28% of cells.

Sizing
======

The first synthesis counts cells at ``HTAPS = 4``. ``HTAPS`` is then set,
within 2 to 4, to the value whose count comes nearest to 50,000 cells. If the
count is still far off, we correct the planned size in this note and never
pad or cut the design to reach it.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells at ``HTAPS = 4``, 3, 2 (run r01)
     - 33,167, 28,687, 24,153
   * - chosen ``HTAPS``
     - 4
   * - cells after routing (run r03)
     - 43,586, of which 9,274 flops and 7,004 buffers

All three counts lie well below the plan's estimate of 50,000, so we keep
``HTAPS = 4`` and take the measured count as the planned size of the block.
The cells added between synthesis and routing are clock, hold and repair
buffers.

Verification
============

The reference model is an untimed SystemVerilog package, bit-exact to the
interface note. The self-checking testbench uses it as its scoreboard, models
the sequencer and the fabric (fills in order of first use, credits, the
retire window of 126, the tile bound), and is written from this note and the
interface note by someone other than the RTL's author. Every run ends with
the scoreboard empty and no assertion fired. In every run the fabric model
asserts that it never fills a tile that another slot holds and never sets a
retire sequence more than 126 past the oldest unfinished render, every reset
lasts at least 20 ns, and each change of ``fill_tready`` and ``crd_valid``
(``cmd_ready`` and ``out_valid``) must come in the time step of a rising edge
of ``fclk`` (``clk``), or be a fall in the time step of its own domain's
reset. A render whose credit has come back must be delivered within 200
cycles of ``out_ready``.

The bench's allowances follow from the block:

- Port timing has no allowance. The four ports are driven from registers of
  their own clock, and the bench drives every input 0.05 ns after an edge, so
  a path from an input to an output shows as a change 0.05 ns late. RTL and
  netlist runs have no delays. A run with back-annotated delays would need
  the clock-to-output delay as its allowance (``PORT_DELAY``).
- A compute reset that falls while the restart of an earlier one is still
  awaited may see one restart more, but only on the first two ``fclk`` edges
  after the fall. The restart credit leaves from a register that the new
  reset masks from the third edge on (see "Resets" in the interface note).
  From that edge the bench allows exactly one restart.

With a seed, ``random``, ``comp_reset`` and ``fab_reset`` also draw the
instant of every reset edge, as described below.

Every reset edge lies at least 1 ps away from every edge of both clocks, and
the bench fails any reset edge that shares a time step with a clock edge,
whichever of the two runs first. Both simulators place the bench's delays at
1 ps. Verilator 5.046 reads ``$realtime`` as whole nanoseconds inside a product,
so the bench copies the time into a variable before it scales it. Without a
seed every reset edge comes 1 ps after a falling edge of ``clk`` (3 ps where
that lands on an ``fclk`` edge). A run with ``+seed=N`` draws the instant of
each reset edge from a stream of its own: up to 32 more ``clk`` cycles, then
either edge of ``clk`` and 1 ps to half a period after it. Each run prints
the falls of each reset by the quarter of each clock's period and by what
the ports were doing (a fill in mid-packet, a header waiting, a credit, an
output word taken or held, a command waiting, a restart pending, or
nothing). Over 100 seeds the compute resets of ``comp_reset`` and the
fabric resets of ``fab_reset`` each fell in every quarter of both periods
and in every one of these states (run r13).

Every random draw of the bench is a statement of its own, so one seed draws
the same stimulus in Verilator and in our simulator. Each run prints a digest
(32-bit FNV-1a) of the commands that it queued, the fill beats that the
block took, its ``out_ready`` pattern and its reset edges.

``make regress``, outside CI, runs the random, ``comp_reset`` and
``fab_reset`` runs over many seeds: 100 seeds each on the patched RTL in
Verilator and in our simulator (whose digests must agree seed by seed), 20 on
release 1.0's RTL, and 3 on the final netlist of each layout at its own
clock.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Stimulus and checks
   * - workload
     - 30 degree rotation in 32 by 32 blocks with fills running, bit-exact,
       prints ``FIGURE throughput_pct`` (at least 75), full-load activity
   * - latency
     - one render on warm tiles, no fill, ``out_ready`` high, prints
       ``FIGURE cmd_latency_cycles`` (17, at most 19)
   * - quarter
     - picture-in-picture, one valid output in four, activity
   * - idle
     - clocks running after configuration, no render, activity
   * - comp_reset
     - compute reset at beat 20 of a fill with ``fill_tvalid`` held, and again
       with a stale header waiting. Two compute resets in quick succession with
       a header presented throughout. A compute reset with all sixteen slots
       valid and no credit at the fabric, which must bring sixteen credits
       back. A render on the refilled tiles and a command, ``out_ready`` and a
       header in the first cycle after each reset. From release 1.1, a
       compute reset in mid-render under a narrow range, after which the
       full range must come back, and a ``CLIP`` write as the first command
       after a reset
   * - fab_reset
     - fabric reset in mid-render at sequences 100 and 200, including a render
       that finished with all its tiles kept. Numbering must carry on. A fill
       and a command in the first cycle after. Five rounds with renders A and
       B accepted under ``out_ready`` low and a fabric reset while A's last
       words wait in the pipeline. With a seed, four more fabric resets at
       drawn moments of running traffic (drawn fill gaps, angles,
       ``out_ready`` patterns and word counts), one in four followed by a
       second reset before the restart has gone out
   * - edges
     - origins (0, 0) and (-5.5, -3.25), blocks past the right and bottom
       edges, a 30 degree picture with corners outside, outside flag. Every
       vertical tap lands above line 0, on line 0, on the last line and below
       it, at both field parities
   * - peak
     - 0 degrees on warm tiles with ``out_ready`` high, one ``out_valid`` per
       cycle mid-row with and without a reserve stage, each bank reading each
       word once per row. Back-to-back renders where the second needs a tile
       that the first retires. Runs of one-row renders at a step of six
       samples, which read a new word in every bank of the footprint on
       every cycle, on two rows that between them use all four field n
       banks. The fill of the next render's tile is let go once a run is
       under way. Its words take their banks after eight cycles of waiting,
       so the fill ends inside the run and that render follows it at one
       word per cycle
   * - wrap
     - more than 256 renders with fills prefetched across the wrap. After a
       compute reset, three batches of 127 renders on one tile, each taking
       one fill with a retire sequence exactly 126 past the oldest unfinished
       render (0 to 126, 127 to 253, 254 to 124)
   * - config
     - configuration packets between renders with pixels in flight, both
       field parities on a still picture walked down several field lines, a
       new field filled under the same tile positions as the last. Four pairs
       of renders from two pictures in tile (0,0), the second starting on the
       words that the first read last, its tile filled only once the first
       one's slot has come back. Two blocks over different tiles at equal
       phases, rendered again with ``test_mode`` high, where their words must
       be equal and no credit may leave, then both resets. From release 1.1,
       on a coefficient table whose samples reach 0 and 1023: the reset
       range, a ``CLIP`` write between renders and one queued behind a render
       in flight (with ``out_ready`` low and high), low above and equal to
       high, limits at 0 and 1023 and one step inside real samples, ignored
       writes to neighbouring addresses, which must not delay the render
       behind them, and random ``CLIP`` writes
   * - random seed 1, 2
     - random affine maps at reductions up to 1.40 and any angle, random fill
       timing and ``out_ready``, resets of either domain. From release 1.1,
       random ``CLIP`` writes with bits set outside the fields, some of them
       first after a reset, each held for one to three renders

The two Murphi models run by ``make model``, outside CI, and each must finish
within five minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Scope and checks
   * - ``tile_messages``
     - 2 slots, 3 tiles, renders of 1 or 2 tiles, up to 4 renders in flight,
       3-bit sequence (later means 1 to 3 ahead, retire at most 2 past the
       oldest unfinished render), both resets along each path (two in all).
       Checks that a slot is owned by one side, no fill lands in a slot in
       use, no tile sits in two slots, a pixel reads only a current, complete
       tile within its retire sequence, no tile retires before its last
       reader, every message is expected, and deadlock. A render of three
       tiles must deadlock.
   * - ``tile_pipeline``
     - one bank with a two-word window, 2 slots, 2 tiles of 2 words, the skid,
       the registered stall, fill writes forced after one cycle of waiting,
       retirement in TC and credits at BR. Checks that every pixel takes the
       right words at BR, no bank read follows the credit of its slot or hits
       a slot being filled, the skid never overflows, and deadlock.

Variants of both models with the rejected rules (retire window of 127, a
restart after one packet, renumbering at a fabric reset, retirement at BR,
window tags at BR, no row-start clear) must each fail with their
counterexample, so ``make model`` shows every check failing once.

The models leave out the following. The messages model has no malformed
packets and no ``fill_tlast`` check, treats a packet as a header and one last
beat, and lets the fabric use the lowest free slot. The pipeline model has one
bank, pixels that always need two words, fill data that is present as soon as
the header arrives, a render kept alive by a slot for at most one further
render instead of a sequence number, and no resets. The drain rule and the
restart spacing are checked only in the messages model.

Every run prints the words that the range changed, and a run that writes
``CLIP`` fails if no word was changed. For release 1.1 the bench and the
model are patched copies (``eco/tb.patch``); release 1.0's bench, unpatched,
passes on the patched RTL, because ``CLIP`` resets to the full range.

Our own scripts measure utilization on the L, scan chain balance, the scan
shift simulation through every chain, the four-state reset simulation, the
power ratios, the gated-flop share, the SLVT share and the tile bound.

Release 1.1: output range
=========================

Release 1.1 limits every output sample to a programmable range, so that the
chip can keep each component stream inside its legal video range (64 to 940
for luma, 64 to 960 for chroma) while a key stream keeps 0 to 1023. The
register ``CLIP`` (0x09) and the limit are specified in the interface note.
Release 1.0 stays as it was signed off, and release 1.1 is made from it as an
ECO on its final layout.

Where the limit sits
--------------------

``CLIP`` lives in ``cm_cmd`` beside the other configuration registers. Its
write is decoded with the picture registers (0x06 to 0x09), so it waits in CD
until the address generator reports every earlier pixel pushed into the
output queue (``ag_drained``), as a ``MOTION`` write does. Release 1.0
dropped a write to 0x09 at once.

The limit is applied in the OQ stage, between the H2 register and the output
queue: the word that H2 presents is limited as it is written into the ring
and, when the ring is empty, into the output register. No register is added,
so the latency stays 17 cycles and the loop that the 20-entry output queue
covers (from AG to the output handshake) keeps its length. The queue counts
words, not values, so it holds exactly as many words as before. The H2 stage
already ends in the 22-bit final add and the clip to 0 to 1023, and the
limit's two 10-bit compares and selects would have lengthened it by about
360 ps at the slow corner (the patch's synthesis). In OQ the word comes
straight from a register and had most of the period to spare.

A write takes effect one cycle after ``ag_drained`` is seen, and
``ag_drained`` rises one cycle after the last push into the queue, so the
last pixel of an earlier render has been in the queue for at least two
cycles when the range changes, and no word in flight is limited by a range
that was written behind it.

ECO
---

The RTL and testbench changes are patches in ``eco/``, which make applies to
a copy of release 1.0's files in ``build/carmanah_mas_clip/src``. The patched
RTL is synthesized whole, as release 1.0's is, and that netlist is the
equivalence reference of the ECO's layout.

The gates of the change come from synthesizing the changed logic alone
(``eco/clip_logic.sv``) with the release's libraries, bars and clock gate
settings. Its ports are nets of the routed release: the inverted outputs of
the command queue's head entries and read pointer, of the CD registers, of
``u_agen.drained_q`` and of the ten sample bits of ``u_hfilter.h2_data``, and
the old next state of ``u_cmd.cd_pic_write_q``. It has 138 cells: the twenty
``CLIP`` flops behind one clock gate, the write enable and reset selects, the
decode of 0x09 at the queue head ORed into the old next state of
``cd_pic_write_q``, and the limit. A stored form of the reset value was not
needed, since every flop of the block resets synchronously.

The ECO stage (``eco/clip.tcl``) reads release 1.0's final database and:

- removes the fill cells,
- creates the patch's cells, with the flops as their scan twins under their
  RTL names (``u_cmd.clip_low_q``, ``u_cmd.clip_high_q``),
- connects the patch's inputs to the release nets, moves the next state of
  ``cd_pic_write_q`` to the patch, and moves every functional load of the
  inverted ``h2_data`` sample bits to the patch's limited bits while each
  flop's scan output stays where it was,
- hangs the clock gate on the clock net of the nearest release clock gate,
  with that gate's test enable, adds one root buffer behind it as the tree
  does for every gated net, and takes the reset from the nearest active-high
  net of the compute reset's tree,
- puts the twenty flops into the scan chain ahead of the nearest compute
  flop, in order along x,
- places each new cell at the mean of the pins that it shares a net with,
  and legalizes the new cells into free rows with every release cell locked,
- takes the wires off every net whose pins changed and routes them and the
  new nets incrementally, globally and in detail.

A second session (``eco/clip_final.tcl``) times the result on extracted
wires, repairs setup, hold, slew and capacitance with the release cells held
as they are, routes what a repair adds, fills the rows and writes the
database, DEF, netlists and GDS of ``build/carmanah_mas_clip/final``.
Views, pictures and checks come from release 1.0's rules on that folder.

The ECO's sign-off configuration ``signoff/carmanah_mas_clip.toml`` takes the
same locked limits. Its ``[frozen]`` table starts from release 1.0's final DEF
and keeps ports, pins, pin order, outline, placement and the clock tree, with
the new cells as the only exceptions. The netlist and logic change by design,
and the base layers and routing layers take the new cells and wires. Its
goals were set from the patch before the ECO's first run: at most 160 cells
added (138 and the root buffer, with room for repair buffers), no cell moved,
and at most 400 nets rerouted (64 release nets gain patch pins, 11 release
pins move, about 140 new nets, and the neighbours that the router moves).

Release 1.2: the 1.25 GHz grade
===============================

Release 1.2 adds a faster speed grade of release 1.1: the same function and
cycle behaviour with ``clk`` at 1.25 GHz (800 ps) at SS, 0.63 V, 100 C, in
release 1.0's outline, pins and abstract, so that the chip can place either
grade in the same spot. It is a new layout from synthesis on, not an ECO.
Releases 1.0 and 1.1 stay as they are, and ``make`` still rebuilds both
routed DEFs unchanged.

The grade builds in ``build/carmanah_mas_1250`` from the patched copy of the
RTL and bench that release 1.1 makes. Its design file is that copy's with
``clk`` at 0.8 ns, so every bench run, on the RTL and on the netlists, runs
at 800 ps. The grade's synthesized RTL is also its equivalence reference.
The flow is release 1.0's, with the grade's constraints and the settings of
``flow/settings_1250.tcl`` read after the common ones.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 and 1.1
     - 1.25 GHz grade
   * - ``clk`` in ``func``
     - 888.8 ps
     - 800 ps
   * - ``clk`` uncertainty, setup and hold
     - 27 ps, 8 ps
     - 27 ps, 8 ps
   * - ``fclk``, ``clk`` in ``shift``
     - 1250 ps, 10 ns
     - 1250 ps, 10 ns
   * - crossing bound (``set_max_delay``)
     - 0.888 ns
     - 0.800 ns
   * - command ports, outside and block
     - 355 ps and 533.8 ps
     - 355 ps and 445 ps
   * - output ports, outside and block
     - 400 ps and 488.8 ps
     - 400 ps and 400 ps
   * - fill and credit ports, outside and block
     - 680 ps and 570 ps
     - 680 ps and 570 ps
   * - scan ports in ``func``
     - 178 ps
     - 160 ps (a fifth of the period)
   * - bank power for the drop analysis
     - 3.5 and 2.5 mW
     - 3.9 and 2.8 mW (scaled by 1.25/1.125)

The port budgets keep their absolute times, so the block's share of the
command and output cycles shrinks to 445 ps and 400 ps, less 27 ps of setup
uncertainty. What the block spends of it depends on what each port meets
first. At the slow corner a flop's clock-to-output is 90 to 110 ps and its
setup 31 to 34 ps.

- ``cmd_valid`` and ``out_ready`` reach the enables of clock gates (of the
  command queue and of the output queue's read side). A gate's enable needs
  65 to 75 ps of setup, and the gate's clock arrives 100 to 130 ps before
  the registers' mean, because the gate stands at the root of its branch.
  That leaves about 210 ps from the pin to the gate.
- ``cmd_ready`` and ``out_valid`` are qualified by the compute domain's
  synchronized reset, so their paths run from the synchronizer's second
  flop through the reset's buffer tree and one gate to the pin. For
  ``cmd_ready`` that is about 320 ps from the flop's clock pin, of 418 ps.
- ``out_data`` comes straight from the output register, and the command
  data reach the queue entries through their write selects. The fill and
  credit ports keep their 570 ps as before.

The gates' early clock shows only after the tree, so the grade's port
slack is read on the routed layout, not at placement. The pins are release
1.0's: the flow takes every signal pin from the committed abstract
(``views/carmanah_mas.lef``) and fixes it, where release 1.0 placed them by
connectivity within each group's span. The placer then puts the command
queue, the reset synchronizers and the output queue near their pins by
connectivity. On the grade's final layout (run r10) the worst port is
``out_ready`` with 52.3 ps, then ``cmd_ready`` with 75.2 ps and the command
inputs with 77.8 ps.

Reading at 800 ps
-----------------

We started from release 1.1's layout, timed at 800 ps on its own SPEF
(slow corner, ``func``). Of its endpoints, 247 fail and 1,414 lie within
100 ps. Every failing path is cell delay, as at 888.8 ps, where the same
paths kept 26.5 ps and more:

.. list-table::
   :header-rows: 1

   * - Capturing unit
     - Failing at 800 ps
     - Worst slack at 800 ps, ps
     - Worst path, cells and wires, ps
   * - ``u_motion`` (``md1_partial`` to ``md2_k``)
     - 25
     - -62.3
     - 709.6 and 1.5
   * - ``u_vfilter``
     - 100
     - -56.0
     - 703.2 and 1.7
   * - ``u_coord``
     - 8
     - -51.2
     - 652.8 and 2.0
   * - ``u_vtblend``
     - 80
     - -46.1
     - 716.5 and 10.6
   * - ``u_hfilter``
     - 22
     - -32.0
     - 582.6 and 4.9
   * - ``u_outq`` (``clip_low_q[3]`` to ``out_data[1]``)
     - 5
     - -21.7
     - 601.8 and 14.3
   * - other units
     - 7
     - -24.5
     - 

Release 1.1 was synthesized for 888.8 ps, so its deep logic was built no
faster than that clock needed. We then synthesized and placed release 1.1's
RTL at 800 ps with the flow as it was, and read the paths by unit at global placement (slow corner,
ideal clocks, estimated wires; ``make grade-paths-stage
PATHS_STAGE=scan_stitch``). With the pins placed by connectivity, 4
endpoints failed, by 13.9 ps at most (TNS -22.5 ps), and 601 lay within
100 ps. With release 1.0's pins fixed, 50 failed, by 71.0 ps at most (TNS
-891.9 ps):

.. list-table::
   :header-rows: 1

   * - Capturing unit
     - Failing
     - Within 100 ps
     - Worst slack, ps
     - Worst path, cells and wires, ps
   * - ``u_vfilter``
     - 24
     - 181
     - -71.0
     - 736.3 and 4.0
   * - ``u_vtblend``
     - 6
     - 200
     - -51.9
     - 686.3 and 1.1
   * - ``u_hfilter``
     - 8
     - 46
     - -45.1
     - 658.9 and 8.7
   * - ``u_motion``
     - 12
     - 27
     - -41.2
     - 661.4 and 12.0
   * - ``u_coeff``, ``u_coord``
     - 0
     - 47
     - +0.7
     - 672.0 and 16.0
   * - other units
     - 0
     - 49
     - +62.7
     - 

Every failing path is cell delay in the filters, the blend and the motion
sum, with no bank and almost no wire on it. At placement the paths through
the banks keep 160 ps for setup, and no endpoint of the output queue, where
the output range's limit sits, lies within 100 ps. The pins of release 1.0
cost nothing on a failing path: the difference between the two placements
is in how the placer's repair sized the same logic. So the grade's time is
found in cells, and there is no reason to move a bank or to change the
RTL.

The banks have a typical view alone, which the constraints derate by 10%
at every corner, so their paths are estimates. On the grade's final layout
the reads keep 113.1 ps at the slow corner (a 128x64 bank's ``rd_out`` to
the operand stage), because the bank's clock pin sits about 70 ps behind
the capturing flops. The kit's flops are 1.43 to 1.48 times slower at the
slow corner than at the typical one. With the banks derated by 1.45 the
reads keep 36.8 ps, and they fail at about 1.62.

Timing plan
-----------

- Synthesis maps at 800 ps with RVT and LVT cells, as the releases do, so
  that the deep logic of the filters and the motion sum is built for the
  faster clock from the start. At 800 ps it gives 6,760 LVT cells of
  34,331 (20%).
- Timing-driven global placement repairs with every flavour, SLVT included,
  as in the releases; the tree, routing and final stages bar SLVT in their
  repair (``place_dont_use``) and may swap between RVT and LVT. So SLVT
  cells stand only where the placer's timing showed the need, and later
  repair can take them back to LVT.
- No useful skew. The tree is balanced within 40 ps as in the releases, so
  hold costs only the repair's buffers against the 10 ps hold margin.
- Sizing and placement keep the releases' settings (placement density 0.62,
  the frozen outline, the banks where release 1.0 has them, the clock tree
  from BUFx4 and BUFx8 with sink clusters of 32). Detailed routing starts
  only within 5% of the period on global routes.
- The output range's path gets no special treatment, and the limit stays
  in the OQ stage. Built at 800 ps, no endpoint of the output queue lies
  within 100 ps at placement, and on the final layout its worst keeps
  85.9 ps.
- A change of the RTL or of the bank placement is made only for a path
  that the report above names, moves logic between existing stages, and
  keeps the latency at 17 cycles.

Leakage is the price of the faster cells. SLVT cells leak about 100 times as
much as RVT and 10 times as much as LVT. Release 1.1's extracted
quarter-load share (39.4%) left about 0.19 mW of room below 40% at
1.25 GHz, and the own check about 0.35 mW. A full 28% share of SLVT cells
(about 11,500 at the grade's mean of 11.5 nW) adds about 0.11 mW by the
libraries' figures and about 0.08 mW in the power report, which takes the
extracted quarter-load share to about 39.8%. The budget is therefore set in
leakage, counted as the sum of the typical-corner library figures of the
placed cells (the flavour picture's table): at most 0.05 mW above release
1.1's 0.023 mW. By unit, SLVT cells may make up at most 5% of the cells of
the units whose paths failed at 800 ps on release 1.1's layout, and 3%
elsewhere. At the grade's mean of 11.5 nW a cell, that caps the SLVT
leakage at about 0.017 mW:

.. list-table::
   :header-rows: 1

   * - Units
     - SLVT cap
     - Cap, cells and leakage
     - Run r10
   * - motion and blend, filters, command, address and coordinate
     - 5%
     - 639 cells, 7.3 uW
     - 270 cells, 2.3 uW
   * - tile directory and scheduler, operand select, coefficients, output
       queue, fill and credit FIFOs, clock tree and resets
     - 3%
     - 853 cells, 9.8 uW
     - 475 cells, 6.3 uW

Expected figures
----------------

Before the closure run, the layout with release 1.0's pins (run r10) gave
these figures. Power and leakage are at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Grade, expected
   * - setup and hold in the flow, slow and fast corner
     - +26.5 ps and +12.0 ps
     - +16.1 ps and +11.7 ps
   * - SLVT cells, share of cells
     - 374, 0.9%
     - 746, 1.8%
   * - standard-cell leakage, library sum and power report
     - 0.023 mW and 0.018 mW
     - 0.031 mW and 0.023 mW
   * - full-load standard-cell power (own check)
     - 15.30 mW
     - 17.15 mW
   * - idle and quarter load, own check
     - 9.6% and 38.6%
     - 9.6% and 38.8%
   * - idle and quarter load, extracted power report
     - 10.7% and 39.4%
     - 10.6% and 39.4%

Dynamic power grows with the clock in both the quarter and the full-load
run, so their ratio moves only with leakage and with the faster clock's
larger cells. The grade's own check reads 38.8% against 40%.

Drop
----

The grid is release 1.0's. The floorplan's own drop run loads the banks at
the grade's 3.9 and 2.8 mW plus the 3.5 mW that their models draw at
800 ps, and the cells at the grade's last measured 17.9 mW (sign-off of run
r10) spread over the rows. It reads 1.86% on VDD and 2.04% on VSS, against
the 2.5% that keeps 0.5% for local peaks. With release 1.0's cell figure
(22.3 mW) scaled to 1.25 GHz it read 2.57%, but that figure predates the
clock gating and is a third above what either release draws. Sign-off's
analysis, with each placed cell's own power, read 2.20% in run r10.

Release 1.4: power and area recovery
====================================

Release 1.4 lays out release 1.1's function again at 888.8 ps, from
synthesis on, in release 1.0's outline, pins and abstract, with less hold
padding, less power and area, and spare cells for fixes in metal alone. It
is the configuration ``carmanah_mas_lp``, built in ``build/carmanah_mas_lp``
from the patched copy that release 1.1 makes, with the settings of
``flow/settings_lp.tcl`` read after the common ones. The cycle behaviour is
release 1.1's, and the locked testbench of release 1.3 runs unchanged.
Releases 1.0, 1.1 and 1.2 stay as they are, and ``make`` still rebuilds
their three routed DEFs unchanged.

Where the power and area go
---------------------------

Run r16 measured release 1.1's layout again with the locked testbench
(``make recovery-report``), which sums each cell's power at the typical
corner by unit and by group. Its totals equal the own check (1.474, 5.913
and 15.304 mW) and the extracted report (1.708, 6.290 and 15.980 mW) within
0.05%. Extracted figures, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Idle
     - Quarter load
     - Full load
     - Quarter-load excess
   * - clock network (tree buffers and clock gates)
     - 1.209
     - 1.949
     - 3.442
     - +0.182
   * - registers
     - 0.487
     - 2.267
     - 5.845
     - +0.440
   * - hold buffers
     - 0.001
     - 0.194
     - 0.355
     - +0.105
   * - setup repair buffers
     - 0.003
     - 0.452
     - 1.286
     - +0.129
   * - other logic
     - 0.010
     - 1.428
     - 5.052
     - +0.158

The excess is the quarter-load power above the idle power plus a quarter of
the dynamic part, 1.01 mW in all. By unit it lies in the tile directory and
scheduler (+0.46 mW), the fill and credit FIFOs (+0.25 mW), the clock tree
(+0.18 mW), motion and blend (+0.18 mW) and operand select (+0.15 mW),
while the coefficients draw 0.23 mW less than a quarter. The cause lies in
the rates of the two runs, not in the gating. The quarter run delivers its
4,096 words in 16,113 cycles, and the workload run 16,384 words in 19,500
cycles, since its pipeline runs at 84%, so the quarter run's word rate is
30.3% of the workload's and not 25%. The quarter run renders an odd field
at half scale, so each of its words needs about four times the source
pixels, and its fills come at 89.8% of the workload's rate (3,528 fill
beats against 4,758). The pipeline's clock gates open exactly 4,096 times
in the quarter run, once for each word. Fitted to these rates, the
recovered layout's own-check figures split into an idle floor of 1.41 mW,
a fill-driven part of about 0.38 mW and a pixel-driven part of about
12.9 mW at full load.

Of the 3,687 hold buffers, 1,762 were placed at the tree stage, 1,035 on
global routes and 890 on the final layout. 2,561 sat on scan links between
flops behind different clock gates, 22 on links behind one gate and 1,104
on functional ends. By the estimate of the report (an end's worst slack less
the delays of its hold buffers, with the wires as they are), 1,117 buffers
serve ends that would fail at zero margin without them, 1,698 ends that
would meet zero but not the flow's 10 ps, and 872 ends that would meet even
10 ps, since the tree stage padded paths that routing lengthened later.
Flops take 3,394 of the 6,777 um2 of cells, hold buffers 289 um2, clock
buffers 159 um2 and setup repair buffers 166 um2.

Targets
-------

The goals apply section 1's percentages to run r16, whose figures are those
on record.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (r16)
     - Goal
     - Where it is judged
   * - hold buffers
     - 3,687
     - at most 1,800, each on an end that fails hold at the 4 ps margin
       without it
     - own check ``hold_buffers``
   * - full-load standard-cell power, own check and extracted report
     - 15.304 and 15.980 mW
     - at most 14.080 and 14.70 mW
     - own check ``recovery_targets``
   * - quarter-load share, both
     - 38.6% and 39.4%
     - at most 37.0%
     - own check ``recovery_targets``
   * - idle share
     - 9.6% and 10.7%
     - at most 15%
     - own checks ``power_ratio`` and ``recovery_targets``
   * - standard-cell area, spare cells left out
     - 6,777 um2
     - at most 6,574 um2
     - own check ``recovery_targets``, and sign-off's ``cell_area_um2`` with
       the spare cells' cap (at most 6,673 um2)
   * - setup at the slow corner, hold at the fast corner
     - +33.0 and +11.9 ps
     - at least +26.7 ps, hold positive
     - sign-off goals

The quarter-load goal is the hard one. The pixel-driven part alone gives a
share of 30.3%, and a saving in it falls more at full load than at quarter
load, so it raises the share. With the split above, reaching 37% at
14.08 mW from the recovered layout's figures needs the idle floor about
0.38 mW lower (1.03 mW against 1.41 mW) and the rest of the 0.6 mW from the
pixel-driven part; the fill part is too small to carry it.

Hold margin
-----------

The flow repairs hold once, on the final layout's extracted wires, at the
fast corner in both modes. The tree and global-route stages repair none,
because their estimates change before the final layout, and their padding
left release 1.1 with 872 buffers on ends that need none.

The margin covers the flow's optimism against sign-off at the fast corner.
``make hold-pairs`` times every end of a final layout as the final stage
does (both corners in one session, the flow's extraction) and pairs its
slack with sign-off's, end by end, for ``func`` and ``shift`` apart. On
release 1.1 (19,312 ends in ``func``, 28,864 in ``shift``, where the fabric
flops run on ``clk`` through the clock mux), the flow was at most 3.0 ps
optimistic on the ends within 20 ps of the margin (``u_operand.os_py[3]``,
a scan link). Over all ends the 99th percentile of the flow's optimism was
3.7 ps in ``func`` and 7.0 ps in ``shift``, and the differences up to 10 ps
lie on ends with over 80 ps to spare. The margin is therefore 4 ps, and each
recovered layout is paired again after its sign-off run (run r18).

The repair pads an end on the wires of its first round, and later rounds and
the exact extraction leave some ends with more slack than their buffers
gave. After the repair, the final stage therefore takes out each hold
buffer whose worst hold path keeps the margin and 2 ps more without its own
delay, at most one for each end, routes the changed nets again and repairs
what then misses.

The repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (RVT),
which the placement bar ``*xp*_ASAP7*`` otherwise keeps out. A delay cell
gives about twice the delay of a ``BUFx2`` in less area, and it switches
less capacitance, so a scan link needs one cell where it took two or three
buffers. The bar returns for the setup repair after each hold repair.

Scan order
----------

The scan links between flops of different clock gates see the skew between
gated branches (the tree is balanced within 40 ps), so they failed hold
where a link between flops of one gate does not. The chains now keep the
flops of each gate together: the chain regions are cut along the centres of
the gates' groups, and within a chain's part the groups follow a serpentine
of their centres, each group its own. A flop without a gate is a group of its
own. The chains stay within 580 to 581 flops, and the synchronizer rule
holds. In the trial runs this took the hold buffers from 1,489 to 603.

Clock tree
----------

Idle power is the trunk of the tree up to the clock gates, the ungated
flops and the gates themselves, and the trunk is most of it. Two changes
cut it:

- Up to 128 bits share one clock gate, against 64, so that wide stages that
  share an enable (such as the blend's 320-bit operand stage) need half the
  gates: 207 gates against 244, and fewer sinks on the trunk.
- The leaves aim at a slew of 60 ps at the slow corner instead of the tree
  builder's 37.5 ps, so each leaf buffer drives about twice as many flops:
  about 920 clock buffers against 1,180. The largest slew at a register
  stays under 45 ps at the typical corner, where sign-off's limit is 60 ps.

Both lower the idle floor and the full load together, since a gated leaf
switches only when its gate is open.

Setup and area
--------------

The setup repair already sizes every cell for slack and area before detailed
routing. A separate power recovery at the tree stage
(``repair_timing -recover_power`` with a 40 or 70 ps setup margin) gained
nothing and was taken back by the repair itself (runs r17b and r17c). The
area comes instead from fewer hold and clock buffers. The final repair aims
at 25 ps of setup on the flow's extraction, which sign-off read as 6.5 ps
better on release 1.1, so that sizing down keeps the 26.7 ps goal.

Spare cells
-----------

Groups of 14 spare cells stand on a 30 um grid over the rows of the L, and
on a 15 um grid where the named cells nearest a point belong mostly to a
control unit (command, address and coordinate, tile directory and scheduler,
output queue). A point over a bank or its halo is skipped, and a group is
added where a spot of the rows still lies more than 25 um from every group.
Each group holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - inverter
     - ``INVx2``
     - 2
   * - buffer
     - ``BUFx2``
     - 1
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
   * - multiplexer (with an inverter)
     - ``AO22x1``
     - 1
   * - XOR2
     - ``XOR2x2``
     - 1
   * - flop
     - ``SDFHx1``
     - 1
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each

All are RVT. Each input is tied to the state of least leakage in the kit's
typical tables (a NOR2 leaks 31 pW with both inputs high and 107 pW with both
low), the outputs stay open, and the flop has its clock and data high, its
scan enable and scan input low, and sits in no chain. Every spare cell is
``dont_touch``, so no repair uses or removes it. The spare cells are named
``spare_*`` and the own checks count them apart (gated flops, SLVT share,
scan chains, cell area). The hand-off lists each spare cell with its kind
and place (``views/lp/carmanah_mas_spares.tsv``).

Expected figures
----------------

Before the recovered layout's run, trial sl60 of run r17 (the same settings
at four threads) gave these figures in the own check, against release
1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Expected
     - Goal
   * - hold buffers
     - 3,687
     - about 440
     - at most 1,800
   * - full-load standard-cell power
     - 15.30 mW
     - 14.6 mW
     - at most 14.08 mW
   * - quarter-load share
     - 38.6%
     - 38.5%
     - at most 37.0%
   * - idle share
     - 9.6%
     - 9.5%
     - at most 15%
   * - standard-cell area without spare cells
     - 6,777 um2
     - about 6,450 um2
     - at most 6,574 um2
   * - setup in the flow, slow corner
     - +26.5 ps
     - +26.6 ps (aim 25 ps)
     - sign-off at least +26.7 ps

The plan therefore expects to miss the two power goals. Three attempts of
different kinds were made (hold padding, clock power, gating of the
ungated registers), and none brought the full load within 0.5 mW of its
goal or the quarter share under 38%. What limits the quarter share is the
idle floor: its 351 ungated registers draw about 0.49 mW, and synthesis
keeps a register ungated where its load enable is folded with the
synchronous reset, so the gating patch of run r17 gated only 28 of them.
Gating them needs the reset written outside the enable, a change of the
RTL's reset style that lies outside this job. What limits the full load is
the pixel-driven part, which no measure of the plan reduces beyond its
clock and hold buffers.

Release 1.5: the idle floor
===========================

Release 1.5 lowers the idle floor of the recovered layout, so that the
quarter-load share falls to 37%. It is the configuration
``carmanah_mas_lp`` built again from release 1.4's sources with one more
RTL patch (``lp/clock_gates.patch``, applied after ``eco/rtl.patch``) and
the same settings, plus the placement of the new gates. Release 1.4's
layout stays buildable from tag ``v1.4``.

Where the floor goes
--------------------

``scripts/floor_report.py`` splits release 1.4's layout (run r18) at its
clock gates: the trunk is every clock buffer between a clock port and the
first gate or flop, the gates are the gate cells, and the leaf buffers are
those behind a gate. It reads the cells' power from the recovery report's
sessions and each gate's open cycles from the toggles of its gated clock in
the bench's activity files. In mW, own check and extracted:

.. list-table::
   :header-rows: 1

   * - Group
     - Idle
     - Quarter load
     - Full load
   * - trunk (103 buffers and the clock multiplexer)
     - 0.676 / 0.866
     - 0.676 / 0.866
     - 0.676 / 0.866
   * - clock gates (207)
     - 0.088 / 0.088
     - 0.111 / 0.113
     - 0.142 / 0.147
   * - leaf buffers (807)
     - 0.003 / 0.004
     - 0.421 / 0.557
     - 1.271 / 1.680
   * - flops behind gates (8,952)
     - 0.017 / 0.017
     - 1.784 / 1.782
     - 5.360 / 5.355
   * - ungated flops (351)
     - 0.464 / 0.464
     - 0.480 / 0.479
     - 0.510 / 0.509
   * - other logic
     - 0.141 / 0.159
     - 2.160 / 2.177
     - 6.692 / 6.732
   * - leakage
     - 0.020 / 0.020
     - 0.022 / 0.022
     - 0.020 / 0.020

The trunk is 0.87 mW of the 1.62 mW extracted floor and toggles in every
cycle of every run. Its load is the clock pins of the 207 gates and of the
351 ungated flops. Sharing each trunk buffer's power among the sinks below
it gives the coefficient tables 0.27 mW (64 gates and their 64 written
bits), the bank scheduler 0.13 mW, the tile directory 0.09 mW, the fill
and credit FIFOs 0.15 mW, and the output queue 0.04 mW. The ungated flops
split into synchronizer stages (52, 0.063 mW), Gray pointers (18,
0.022 mW), binary pointers (24, 0.029 mW), counters (29, 0.039 mW), valid
bits and handshake flags (116, 0.164 mW) and other flags (112, 0.147 mW).

The gates' open cycles, weighted by their flops, by unit (idle, quarter,
workload; 4,436, 16,114 and 19,500 cycles of ``clk``, 3,150, 11,447 and
13,853 of ``fclk``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flops
     - Open share
   * - coefficients
     - 66
     - 2,782
     - 0%, 2.0%, 6.7%
   * - tile directory
     - 17
     - 376
     - 0%, 0%, 0%
   * - command decode and configuration
     - 13
     - 453
     - 0.9%, 0.3%, 0.3%
   * - output queue
     - 23
     - 334
     - 1.2%, 4.4%, 11.8%
   * - fill FIFO (of ``fclk`` cycles)
     - 20
     - 1,191
     - 0%, 6.8%, 7.7%
   * - credit FIFO
     - 16
     - 64
     - 0%, 0%, 0%
   * - operand select
     - 15
     - 1,276
     - 0%, 9.8%, 29.9%
   * - bank scheduler
     - 19
     - 817
     - 0%, 20.4%, 59.0%
   * - blend, filters, coordinates, address generator
     - 18
     - 1,659
     - 0%, 25.4%, 84.0%

Targets
-------

The baseline is run r18. A saving that appears whole in every run lowers
the quarter share only by its part above 37% of the full-load saving, so
37% needs the quarter run's saving, less 0.37 times the full load's, to
reach 0.23 mW in the own check and 0.33 mW extracted.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (r18)
     - Release 1.5
   * - quarter-load share, own check and extracted
     - 38.5% and 39.2%
     - at most 37.0% in both
   * - idle power, own check and extracted
     - 1.408 and 1.617 mW
     - reported, at most 15% of full load
   * - full-load power, own check and extracted
     - 14.67 and 15.31 mW
     - at most 14.82 and 15.46 mW (release 1.4's goal of 14.08 and
       14.70 mW stays listed)
   * - hold buffers
     - 225
     - at most 1,800, each needed at the margin below
   * - standard-cell area, spare cells left out
     - 6,436.8 um2
     - at most 6,574 um2
   * - setup (slow) and hold (fast) in sign-off
     - +39.3 and +5.1 ps
     - at least +26.7 ps, hold positive
   * - flops behind clock gates
     - 96.2%
     - at least 90%
   * - latency and throughput
     - 17 cycles, 87.8%
     - 17 cycles, at least 75%, every port transfer in the same cycle

Gates ahead of the leaf gates
-----------------------------

The plan cuts the trunk where whole branches stay shut through the quarter
run: storage that is written only on a configuration or coefficient
command, a fill completion or an output word. One gate of the wrapper
``cm_clock_gate`` stands ahead of each such branch, and synthesis still
gates the registers below it by their own enables. Registers whose load
enable is folded with a synchronous reset, which synthesis leaves ungated,
are gated at their cause: their reset is a term of the gate above them, so
their clock stops outside reset and outside their loads, and the reset
still reaches them through the open gate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers below it
     - Enable
     - Expected saving, idle / quarter / full, own and extracted (mW)
   * - ``u_coeff.u_table_gate``
     - tables and written bits (2,624 flops, 64 gates, 64 ungated flops)
     - ``coef_write | rst``
     - 0.33/0.32/0.31 and 0.38/0.37/0.36
   * - ``u_tiledir.u_slot_gate``
     - tags, render numbers, slot state (424 flops, 17 gates, 48 ungated)
     - reset, ``tc_last``, ``|retired_q``, ``fill_done``, ``fill_abort``,
       ``|pending_q``
     - 0.14/0.14/0.14 and 0.16/0.16/0.16
   * - ``u_cmd.u_config_gate``
     - configuration registers and the coefficient write's fields (298
       flops, 10 gates)
     - ``rst | (cd_valid_q & (cd_walk_write_q | cd_pic_write_q |
       cd_coef_q))``
     - 0.02/0.02/0.02 and 0.03/0.03/0.03
   * - ``u_outq.u_ring_gate``
     - the ring (304 flops, 19 gates)
     - ``h2_valid``
     - 0.04/0.03/0.01 and 0.04/0.03/0.01
   * - ``u_fill.u_word_gate`` (``fclk``)
     - the FIFO words (1,032 flops, 16 gates)
     - ``in_valid_q``
     - 0.02/0.02/0.02 and 0.02/0.02/0.02

Each saving is the branch's share of the trunk, the clock pins of its gates
and the power of its ungated flops, times the share of cycles in which the
new gate is closed, less one more trunk sink and the gate's own clock pin.
In all, 0.55, 0.53 and 0.49 mW in the own check and 0.63, 0.60 and
0.56 mW extracted, which gives 0.35 and 0.40 mW against the 0.23 and
0.33 mW needed: a quarter share of about 36.1% and 36.6%.

Every enable comes from registers of the cycle before, so no new gate sits
on the bank-conflict path. The tile directory's slot state also loads on
the retire pulse, which comes from the tag compare late in the cycle. The
gate takes ``tc_last`` instead (the last pixel of a render is at TC,
passing or held), which is a superset from registers. No enable follows a
port or a synchronizer in the same cycle: the fill words' gate reads the
port register's valid bit, which every push needs, one cycle after the
beat is taken.

What stays as it is:

- Synchronizer stages and the Gray pointers that start crossing bounds are
  never gated.
- The command queue loads on ``cmd_valid`` in the cycle of the port, and
  with the block idle no register holds that term a cycle ahead. Its two
  gates keep no gate above them, since a same-cycle enable there would
  leave about 170 ps for the logic behind ``cmd_valid``.
- The credit FIFO's 16 gates drive four flops each, and its ungated flops
  are synchronizer stages, Gray and binary pointers.
- The pipeline's gates open with every word (25.4% of the quarter run's
  cycles), and a gate over several stages stays open through each render.
  Their trunk share is under 0.04 mW in idle, so an upper gate would save
  under 0.03 mW in the quarter run.
- The bank scheduler's ungated flops (about 0.1 mW of their own and
  0.1 mW of trunk) sit on the stall path, which drives gate enables across
  the block. They stay ungated in this release.
- Single ungated counters and flags elsewhere: a gate costs about as much
  as two or three flops' clock pins.

Placement and tree
------------------

Each new gate is placed by query (``upper_gate_pattern``) at the centre of
the registers below it, through the leaf gates, before the tree is built,
and the tree builder then builds its branch from there. Clocks are ideal
until the tree is built, so every idea is judged after it, on the routed
layout, with the power check on its parasitics. The records report setup
on paths that leave a new gate's branch (the tables into the lookup
registers, the ring into the output register, the words into the read
side) and the slack of the new enables.

Hold margin and checks
----------------------

The hold margin was derived again on trial t2 of run r20 (``make
hold-pairs``): on the ends within 20 ps of the margin the flow read at most
7.27 ps more than sign-off, all on bank pins (away from the banks under
2 ps), so with 1 ps for the configuration's hold goal the margin is
8.3 ps. The hold-buffer check now times the layout as the final stage's
trim does, in a session of the flow with both corners and its extraction,
so the trim runs without a guard and until a pass takes nothing out, and
it also takes out a buffer that lies on no hold path at the fast corner.

- ``lp/cm_gate_checks.sv`` checks each new gate: it is open in every cycle
  in which a register below it would change, its clock pulses only after
  cycles in which the condition above or ``scan_en`` (its test enable) is
  high, and every register below it with a synchronous reset holds its
  reset value after each reset alone. A register is not compared with the
  functional copy on the edge after one with ``scan_en`` high, since a
  shift loads it from a chain. Sign-off's bench may not reach inside the
  design, so the checks bind in only in ``make lp-gate-checks``, which
  runs the bench's twelve runs with them and two seeds of the directed
  case ``scan_shift`` (``tests/cases/long_idle_tb.sv``): after the restart
  credits, both clocks stop, ``test_mode`` rises, ``clk`` runs at 100 MHz
  with ``scan_en`` high for 64 cycles and low for four, and after both
  resets a render is checked word by word. The RTL has no chains, so the
  bench loads one register under each gate with new data after each shift
  edge. Sixteen bad cases in ``tests/cases/`` narrow and widen each
  enable, hold the table gate open through its test enable, cut a reset,
  leave the test enable out of the slot gate's check and compare the table
  gate's registers after a shift edge, and each must fail on the checks'
  message (``make lp-gate-checks-cases``).
- ``make lp-port-compare`` compares every port transfer of the bench's
  runs, seed by seed, with release 1.4's RTL, and a directed case
  (``tests/cases/long_idle_tb.sv``) sends the first command and the first
  fill after 4,000 idle cycles. A patch that delays one command by a
  cycle must make it fail (``make lp-port-compare-cases``).
- Sign-off's mutant and coverage checks run on the patched RTL. Sign-off
  proves a gate held open through its test enable equal at the ports; the
  gate checks catch it.

Release 1.6: spatial blend in metal
===================================

Release 1.6 adds ``SPATIAL``, bit 24 of ``MOTION`` (the interface note,
sections Registers and Missing lines and motion), as a change of the kind
that arrives after the base layers are committed. It is configuration
``carmanah_mas_metal``: release 1.5's routed database, with spare cells of
the recovered layout wired into the function and every cell left where it
was. Only M1 to M5 and the vias between them change. Release 1.5's RTL,
scripts and layout stay as they are, and ``make`` rebuilds its routed DEF
unchanged.

Function and RTL
----------------

``SPATIAL`` is a fifth field of the ``MOTION`` register in ``cm_cmd``, so
it is written, reset and ordered exactly as the threshold and shift are. A
``MOTION`` write waits in CD until ``ag_drained``, so no pixel in flight
sees a new value. In ``cm_motion`` the factor that MD2 registers becomes 16
whenever ``SPATIAL`` is set, and the output word's factor field, which is
MD2's factor carried down the pipeline and saturated at 15, shows 15. No
register or stage is added, so the latency stays 17 cycles. The RTL change
is ``metal/spatial.patch``, applied after ``eco/rtl.patch`` and
``lp/clock_gates.patch`` to a copy of the sources in
``build/carmanah_mas_metal/src``.

Where SPATIAL enters the factor
-------------------------------

The plan read setup slack at the slow corner on release 1.5's routed layout
with extracted wires (``metal/plan.tcl``, run r23):

.. list-table::
   :header-rows: 1

   * - Point
     - Bit 0
     - Bit 1
     - Bit 2
     - Bit 3
     - Bit 4
   * - Input of the MD2 factor register (``md2_k`` D pins)
     - 39.5
     - 39.5
     - 41.3
     - 33.8
     - 102.0
   * - Between the register and the blend (paths from ``md2_k``)
     - 59.5
     - 60.8
     - 44.2
     - 60.6
     - 161.0

Slack is in ps. A select placed on either side costs a gate and a wire on
every bit: at the register's input bit 3 would fall near 10 ps, under the
configuration's goal of 26.7 ps, and between the register and the blend the
select would drive each bit's eight to 27 loads from a spare cell. The
synthesized netlist already forces bits 0 to 3 to zero through one term
(``_22687_``, an OR3 that each bit's last gate takes directly), and bit 4
has 102 ps to spare. So ``SPATIAL`` enters at the register's input through
that term: it is ORed into the term's input with the most slack (pin C,
80.8 ps, against 39.5 ps on A and 60.9 ps on B), and ORed into bit 4's next
state at the register's D pin. The paths into bits 0 to 3 through pins A
and B keep their length.

Spare cells, nets and connections
---------------------------------

``metal/eco.tcl`` finds every object by query: the factor register and the
term, the ``MOTION`` register's clock leaf, the reset select of bit 24 that
the other zero-reset configuration registers share, the whole spare group
nearest to the factor and ``MOTION`` registers (g21, 8.6 um from their
common centre and the nearest group to each of them),
the chain link into the ``MOTION`` register nearest to the spare flop, and
a scan enable of that register. A release net that the change reroutes
must have its wires on M1 to M5 alone, since its old wires are removed and
it is routed again there; the query refuses any other. Bit 24's select
(``_29074_``) runs on M6 and M7, so the spare takes the select's two inputs
and repeats it.

.. list-table::
   :header-rows: 1

   * - Spare of group g21
     - Becomes
     - Inputs
     - Output drives
   * - ``spare_g21_dff`` (SDFHx1)
     - ``SPATIAL`` register, on the ``MOTION`` leaf ``clknet_0__09937_``
     - D ``eco_spatial_next``, SE ``net3613``, SI ``_04179_``
     - ``eco_spatial_n``: its inverter and ``threshold_q[1]``'s scan input
   * - ``spare_g21_ao22``
     - bit 24's reset select (AND, B inputs on the group's tie low)
     - ``net3491`` (``cd_data_q[24]``), ``net2669`` (compute reset, inverted)
     - ``eco_spatial_next``
   * - ``spare_g21_inv_0``
     - ``SPATIAL`` in true polarity
     - ``eco_spatial_n``
     - ``eco_spatial``
   * - ``spare_g21_nor2_0``, ``spare_g21_inv_1``
     - zero term's input C ORed with ``SPATIAL``
     - ``_22673_``, ``eco_spatial``
     - ``eco_factor_zero`` to ``_47543_`` pin C
   * - ``spare_g21_nor2_1``, ``spare_g21_nand2_0``
     - bit 4's next state ORed with ``SPATIAL`` (the NAND2's B on tie high)
     - ``_22698_``, ``eco_spatial``
     - ``eco_factor_top`` to ``md2_k[4]`` pin D

Three release nets are cut: ``_04179_`` leaves ``threshold_q[1]``'s scan
input, ``_22673_`` leaves the OR3's pin C and ``_22698_`` leaves
``md2_k[4]``'s D. Seven are joined: the clock leaf, ``net3613``,
``_04179_``, ``net3491``, ``net2669``, ``_22673_`` and ``_22698_``, and the
group's two tie nets lose the pins that moved. With the seven new nets that
makes 16 nets to route. The change list (``views/metal/``) names each used
spare, its function and its connections, and the scan-shift and spare-cell
checks read it.

The spare flop sees exactly the edges of the ``MOTION`` flops, below the
configuration gate and the ``MOTION`` leaf gate, whose enable contains the
reset and the ``MOTION`` write. Its D is the same select of reset and data
as theirs, so a compute reset alone clears it and a fabric reset alone
leaves it. It joins chain 11 between ``threshold_q[2]`` and
``threshold_q[1]``, with its scan enable on the ``MOTION`` register's own
scan-enable net, so that chain grows from 581 to 582 flops.

Routing
-------

The nets that the change touches lose their wires and are routed again,
globally and in detail, with the global route held to M2 to M5 and the
detailed route taking them first and keeping to their guides' layers
(``-first_nets`` without timing). The router moves no other wire. A
router limited to M5 reroutes every net that has wire above it, and was
stopped (run r23). ``metal/eco_diff.py`` compares the ECO's DEF with release
1.5's: cells, connections, wiring and the masks whose shapes change.
``metal/final.tcl`` times the result on extracted wires and writes the
database, DEF and netlists. It repairs nothing, because a metal-only change
has no cell to add or size. Fill is cell fill only, and it stays: no cell
moves, and the routing layers carry no metal fill in any release.

Planned timing of the new paths (placement parasitics, before routing; in
ps):

.. list-table::
   :header-rows: 1

   * - Path end
     - Setup, slow
     - Hold, fast
   * - ``spare_g21_dff`` D (from ``cd_data_q[24]`` and the reset)
     - 492.3
     - 88.5
   * - ``spare_g21_dff`` SI (from ``threshold_q[2]``)
     - 741.8
     - 23.3
   * - zero term through pin C into ``md2_k[0..3]``
     - 31.7
     - 52.7
   * - ``md2_k[4]`` D through the bit 4 OR
     - 46.0
     - 32.9

Routed timing of the new paths, with extracted wires (``metal/final.tcl``,
run r23; in ps):

.. list-table::
   :header-rows: 1

   * - Path end
     - Setup, slow
     - Hold, fast
     - Hold in shift, fast
   * - ``spare_g21_dff`` D
     - 469.2
     - 88.3
     - 107.9
   * - ``spare_g21_dff`` SI
     - 742.4
     - 23.2
     - 23.2
   * - zero term through pin C into ``md2_k[0..3]``
     - 38.0
     - 54.7
     - 54.7
   * - ``md2_k[3]`` D (through pin A, unchanged)
     - 33.4
     - 42.0
     - 42.0
   * - ``md2_k[4]`` D through the bit 4 OR
     - 49.8
     - 34.6
     - 34.6

Goals and checks
----------------

The sign-off configuration ``signoff/carmanah_mas_metal.toml`` takes the
locked limits and sets its goals before the ECO's first run: no cell added,
removed, moved or resized, and at most 32 nets rerouted (the plan's 16 and
an allowance of 16 for neighbours that the router moves, as it moved 27
beside 208 touched nets in release 1.1's ECO). Its ``[frozen]`` table starts
from release 1.5's routed DEF and keeps the base layers, ports, pins, pin
order, outline and the clock tree with the spare flop excepted as the one
new sink, and the layers V5 to M9 and Pad. Setup must keep 26.7 ps and hold
must stay positive, as in release 1.5.

- Sign-off's ``equiv`` compares the ECO's final netlist with the patched
  RTL synthesized whole (``make metal-synth``), and ``rtl`` with the patched
  RTL. ``make metal-eq`` proves the final netlist equal to that synthesized
  netlist in ``make signoff`` (CI builds no routed layout), and ``make
  metal-eq-cases`` must see it refuse two netlists with one wrong
  connection each: the spare flop's D and scan input swapped, and the zero
  term's input put back on its old net. The second matters because the
  blend and the output field ignore bits 0 to 3 of the factor while bit 4
  is set, so no bench run can see that splice, and only equivalence with
  the RTL's register (16, not 16 with stale low bits) does.
- The scan-shift check counts a spare flop of the change list that it
  finds on a chain as a scan flop, and the spare-cell check judges the
  unused spares alone and lists the used ones. Both give release 1.5's
  lines on release 1.5's layout.
- The metal bench is the locked bench with ``eco/tb.patch`` and its own
  ``metal/tb.patch``. Its model takes ``SPATIAL``, its random runs draw
  the bit, and ``+no_spatial`` keeps it at 0. Directed cases cover it on a
  rotated picture with motion, a ``MOTION`` write between renders and one
  queued behind a render in flight, each reset alone in mid-traffic, and a
  ``MOTION`` write in the first cycle after each reset ends. Hand-made
  mutants of the new logic must each be caught (``make metal-mutants``).
- With ``+no_spatial`` every port transfer of the bench's runs equals
  release 1.5's RTL, seed by seed, and a patch that moves one transfer must
  make the comparison fail (``make metal-port-compare``, ``make
  metal-port-compare-cases``).
- The locked bench on the patched RTL writes random data to bit 24, which
  its model ignores, so its runs that set the bit on a picture with motion
  fail. ``make metal-locked-runs`` records which.
