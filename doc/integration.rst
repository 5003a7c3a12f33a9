Integration notes
=================

Carmanah-MAS is one flat hard block. Six copies serve the chip, one per
component stream (luma, chroma and key of two DVE channels). These notes
say what the chip must provide around each copy. The ports, packet
formats and reset behaviour are in the interface note.

Outline and pins
----------------

The block is an L: its bounding box is 1.6 wide by 1 high, and the
north-east notch (the east 40% of the width by the north 50% of the height)
is left free for the keyer's macros. The die is drawn as the L polygon,
and every routing layer carries an obstruction over the notch as well.
The outline follows from 54% starting utilization and is fixed at RTL
freeze. The current figures are in the run records.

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

- ``clk`` (1.125 GHz) and ``fclk`` (800 MHz) are asynchronous. The only
  paths between them are the Gray pointers and words of the two FIFOs,
  the reset synchronizers and the resets returned from the other clock,
  each bounded to 888 ps.
- Both resets are asserted asynchronously, held at least sixteen cycles
  of the slower clock (20 ns), and released synchronously inside the
  block. Either one may be asserted alone (see the interface note for what
  each does), and both must be low together once after power-up.
  ``fill_tready`` and ``crd_valid`` fall two or three ``fclk`` edges after
  ``rst_n`` does, and a beat or credit passed in between counts.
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

Views
-----

``make views`` builds the hand-off views from a clean checkout into
``build/carmanah_mas/views``:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``carmanah_mas.gds``
     - the routed block. The eight banks are empty cells, since the kit's
       memories have no drawn view: their layout is streamed in at the top.
   * - ``carmanah_mas.lef``
     - abstract: the bounding box, every layer blocked over it (the notch
       too), pins open
   * - ``carmanah_mas.v``, ``carmanah_mas_pg.v``
     - netlist without supplies, taps and fill (for timing and simulation),
       and with them (for LVS at the top)
   * - ``carmanah_mas_{slow,typical,fast}.spef``
     - parasitics. The kit has one set of extraction rules, so the three
       differ only in their numbering.
   * - ``carmanah_mas_{slow,typical,fast}.lib``
     - timing models, each written in a session of its own from the
       functional constraints without their driving cells
   * - ``carmanah_mas_func.sdc``, ``carmanah_mas_shift.sdc``
     - constraints of both modes

The models carry no derates, so the top applies its own to the block. They
leave out exceptions that run through or to internal points (the reset
inputs' bound to the synchronizers becomes an ordinary recovery check). A
top that reads several corners in one session must use propagated clocks,
or the slow model's clock delays reach every corner. The banks have a
typical Liberty view only, so timing through them is an estimate at the
slow and fast corners. ``make views`` also reads the abstract and the three
models back and checks that their ports agree with the netlist bit by bit
and that each of seven arcs orders slow above typical above fast.
