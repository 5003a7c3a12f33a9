Carmanah-MAS interface
======================

Carmanah-MAS resamples one component stream. It takes render commands and
configuration packets on a 64-bit command stream, receives source tiles from
the frame-store fabric on a 128-bit AXI4-Stream, returns free tile slots to
the fabric as credits, and delivers one 16-bit word for every output pixel.
This note gives everything that can be seen at the ports, exactly enough to
build a checker from. The reference model in ``tb/cm_ref_pkg.sv`` follows it
bit for bit, with ``eco/tb.patch`` applied for release 1.1.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - compute clock, 1.125 GHz (888.8 ps), or 1.25 GHz (800 ps) in the
       1.25 GHz grade
   * - ``rst_n``
     - in
     - 1
     - async
     - compute reset, active low, asserted asynchronously
   * - ``fclk``
     - in
     - 1
     - 
     - fabric clock, 800 MHz, asynchronous to ``clk``
   * - ``frst_n``
     - in
     - 1
     - async
     - fabric reset, active low, asserted asynchronously
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - command word valid
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - command word accepted when high with ``cmd_valid``
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - command or configuration packet
   * - ``fill_tvalid``
     - in
     - 1
     - ``fclk``
     - AXI4-Stream TVALID
   * - ``fill_tready``
     - out
     - 1
     - ``fclk``
     - AXI4-Stream TREADY
   * - ``fill_tdata``
     - in
     - 128
     - ``fclk``
     - header or data beat
   * - ``fill_tlast``
     - in
     - 1
     - ``fclk``
     - last beat of a fill packet
   * - ``crd_valid``
     - out
     - 1
     - ``fclk``
     - one credit on this cycle (no back-pressure)
   * - ``crd_data``
     - out
     - 8
     - ``fclk``
     - credit word
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output word valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - output word taken when high with ``out_valid``
   * - ``out_data``
     - out
     - 16
     - ``clk``
     - output word
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: fabric domain runs on ``clk``, resets bypassed, banks disabled
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs

The top module ``carmanah_mas`` has one parameter, ``HTAPS``, the number of
horizontal filter taps (2 to 4). The chip uses ``HTAPS = 4`` (see the
specification for the choice). The scan ports are present in the RTL, where
``scan_out`` is tied low; the chains are stitched in the layout.
``test_mode`` changes only while the block is idle (no render in flight, no
fill packet in progress and no credit due) and while ``clk`` and ``fclk``
are both low. With ``test_mode`` high and ``scan_en`` low the block takes
commands and delivers one word for every pixel as in the functional mode,
but no bank is enabled, so no tile is read or written. The samples and
blend factors of those words are undefined, and they do not depend on the
tiles that the pixels address. A render still waits for its tiles, and
fills and credits follow the functional rules on ``clk``, restart credits
included.
After ``test_mode`` falls, both resets must be low together, as after
power-up, before the block is used again.

Both streams follow the valid/ready rule: a transfer happens on a rising edge
where valid and ready are both high, and a source that raises valid keeps it
and its data until the transfer. ``cmd_ready``, ``out_valid``,
``fill_tready`` and ``crd_valid`` are driven from registers of their own
clock, gated only by the synchronized resets, so no input reaches them in the
same cycle. The credit stream has no ready: the fabric takes every credit.

Command stream
--------------

Every command word carries an opcode in bits 63 to 60. Words with any other
opcode are accepted and ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Fields
   * - 1
     - render
     - ``[4:0]`` block width minus 1, ``[12:8]`` block height minus 1, all other bits 0
   * - 2
     - register write
     - ``[55:48]`` register address, ``[31:0]`` data, other bits ignored
   * - 3
     - coefficient write
     - ``[56]`` axis (0 vertical, 1 horizontal), ``[52:48]`` phase, ``[10t+9:10t]`` coefficient of tap t, t = 0 to 3, other bits ignored

Registers (all reset to 0 by ``rst_n``, but ``CLIP``):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Meaning
   * - 0x00
     - ``ORIGIN_X``
     - 31:0
     - source x of output pixel (0, 0) of the next render, signed Q16.16
   * - 0x01
     - ``ORIGIN_Y``
     - 31:0
     - source y (frame lines) of that pixel, signed Q16.16
   * - 0x02
     - ``STEP_X_PIXEL``
     - 31:0
     - x step per output pixel, signed Q16.16
   * - 0x03
     - ``STEP_Y_PIXEL``
     - 31:0
     - y step per output pixel, signed Q16.16
   * - 0x04
     - ``STEP_X_LINE``
     - 31:0
     - x step per output line, signed Q16.16
   * - 0x05
     - ``STEP_Y_LINE``
     - 31:0
     - y step per output line, signed Q16.16
   * - 0x06
     - ``PICTURE``
     - 10:0, 26:16
     - source width minus 1 (samples), source height minus 1 (frame lines)
   * - 0x07
     - ``FIELD``
     - 0
     - parity of field n: field n holds the frame lines y with y mod 2 equal to this bit
   * - 0x08
     - ``MOTION``
     - 12:0, 19:16, 24
     - motion threshold, motion shift, ``SPATIAL`` (release 1.6)
   * - 0x09
     - ``CLIP``
     - 9:0, 25:16
     - low and high limit of the output samples (release 1.1; resets to 0x03FF_0000, the full range)

Writes to other addresses, and to bits outside these fields, are ignored.
A write to another address, like a word with an unknown opcode, is dropped
in the cycle after it is decoded and waits for no pixel in flight, so a
render behind it that waits for the render ahead starts as if the write
were not there.
Release 1.0 has no ``CLIP`` register and ignores writes to 0x09.
Releases up to 1.5 ignore ``MOTION[24]``. From release 1.6 it is
``SPATIAL``: software written for release 1.5 that sets the bit gets a
different picture on release 1.6, and a block that never writes a one to
bit 24 delivers exactly release 1.5's words. ``SPATIAL`` resets to 0 with
the rest of ``MOTION`` on a compute reset, a fabric reset alone leaves it,
and a ``MOTION`` write rewrites it with the other fields. ``CLIP``
holds its reset value as stored, 0 in the low and 1023 in the high limit, so
a block that never writes ``CLIP`` delivers exactly the samples of release
1.0.
The source height must be even (``PICTURE[16]`` = 1) and at most 2048 frame
lines. The width is at most 2048 samples. ``PICTURE`` resets to a picture of
one line, so the output of a render before the first ``PICTURE`` write is
undefined.

Coefficients are signed 10-bit numbers in units of 1/256. The vertical table
has 32 phases of 4 taps. The horizontal table has 32 phases of ``HTAPS``
taps, and a write to it ignores taps ``HTAPS`` and above. Tables reset to 0.

Ordering of commands
~~~~~~~~~~~~~~~~~~~~

Commands take effect in their order on the stream.

- Writes to ``ORIGIN_*`` and ``STEP_*`` wait only until the previous render
  has issued its last pixel, because only the address walk reads them.
- Every other register write and every coefficient write waits until every
  pixel of every earlier render has left the filters. It never changes a
  pixel in flight. A ``CLIP`` write thus limits every pixel of the renders
  behind it and none of the renders ahead of it.
- A render starts as soon as the previous render has issued its last pixel
  and the configuration ahead of it has taken effect. Each write then takes
  one cycle.

Render blocks
-------------

A render walks an output block of ``w`` by ``h`` pixels (1 to 32 each) in
raster order. Pixel (i, j), column i of row j, has the source coordinate

    x = ORIGIN_X + i * STEP_X_PIXEL + j * STEP_X_LINE

    y = ORIGIN_Y + i * STEP_Y_PIXEL + j * STEP_Y_LINE

in signed Q16.16 with 32-bit two's complement wrap. The hardware forms these
sums by repeated addition.

Each render takes the next 8-bit render sequence number: the number of
render commands accepted since ``rst_n`` was released, modulo 256. A fabric
reset alone leaves the numbering as it is, because the fabric cannot see
which renders finished without returning a credit.

Sample arithmetic
-----------------

Source pictures
~~~~~~~~~~~~~~~

The source is a frame of width W and height H (both from ``PICTURE``) held
as three fields. ``N[f][c]`` is field n, line f, sample c: frame line
``2f + P``, where P is the ``FIELD`` parity. ``M[f][c]`` (field n-1) and
``Q[f][c]`` (field n+1) hold the other parity, frame line ``2f + 1 - P``.
Every field has H/2 lines, 0 to H/2 - 1. Samples are unsigned 10-bit.

Footprint
~~~~~~~~~

For a pixel with coordinates (x, y):

- ``xi = x >>> 16`` and ``yi = y >>> 16`` (arithmetic shift, so floor).
- The phases are the top five fraction bits: ``px = x[15:11]``,
  ``py = y[15:11]``.
- Columns ``c_t = clamp(xi - (HTAPS/2 - 1) + t, 0, W - 1)`` for t = 0 to
  HTAPS - 1 (integer division; for HTAPS = 4 the columns are xi - 1 to
  xi + 2).
- Frame rows ``r_k = clamp(yi - 1 + k, 0, H - 1)`` for k = 0 to 3.
- ``clampf(f) = clamp(f, 0, H/2 - 1)``.

Every ``>>`` below is an arithmetic shift.

Missing lines and motion
~~~~~~~~~~~~~~~~~~~~~~~~

The motion lines are the two lines of fields n-1 and n+1 that the unclamped
footprint crosses. Let ``s = yi - 1``, ``s1`` the first of s and s + 1 whose
parity differs from P, and ``g = s1 >> 1``. The motion lines are
``clampf(g)`` and ``clampf(g + 1)``.

    SAD = sum over both motion lines f and every column c_t of ``|M[f][c_t] - Q[f][c_t]|``
    (a line counts twice where both motion lines clamp to it)

    k = min(16, max(0, SAD - threshold) >> shift)

k is the blend factor in sixteenths: 0 is fully temporal, 16 fully spatial.
With ``SPATIAL`` set (release 1.6), k = 16 on every pixel whatever the SAD,
so every missing line is field n's line average alone. A fully temporal
blend needs no bit of its own: the largest SAD is 2 x ``HTAPS`` x 1023
(8,184 for ``HTAPS`` = 4), so a threshold of 8,191 gives k = 0 on every
pixel. The output word's blend-factor field carries the k that was used,
saturated at 15.

Each row ``r = r_k`` gives one value per column c:

- If ``r mod 2 = P`` the row is present: ``v = N[r >> 1][c]``.
- Otherwise the row is missing, and

  - ``a = N[clampf((r - 1) >> 1)][c]`` and ``b = N[clampf((r + 1) >> 1)][c]``
    are the field n lines above and below it,
  - ``spatial = (a + b + 1) >> 1``,
  - ``temporal = (M[r >> 1][c] + Q[r >> 1][c] + 1) >> 1``,
  - ``v = (k * spatial + (16 - k) * temporal + 8) >> 4``.

Filters
~~~~~~~

With ``CV[p][t]`` the vertical and ``CH[p][t]`` the horizontal coefficients:

    ``col_t = clip((sum over k of CV[py][k] * v(r_k, c_t) + 128) >> 8)``

    ``sample = clip((sum over t of CH[px][t] * col_t + 128) >> 8)``

where ``clip`` limits to 0 to 1023. Products and sums are exact (no
truncation before the shift), so each axis rounds half up once.

Output range
~~~~~~~~~~~~

With ``low`` and ``high`` the two fields of ``CLIP``, the sample of the
output word is

    ``max(low, min(high, sample))``

so with ``low`` above ``high`` every sample equals ``low``, and with both
equal every sample equals that value. The chip keeps each stream in its
legal video range this way, for example 64 to 940 for luma and 64 to 960
for chroma, while a key stream keeps the full range. The limit leaves the
blend factor and the flags of the word as they are.

Output word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - sample, within the range of ``CLIP``
   * - 13:10
     - blend factor k, saturated at 15
   * - 14
     - last pixel of its render
   * - 15
     - outside: ``x < 0``, ``xi > W - 1``, ``y < 0`` or ``yi > H - 1``

Words leave in the order of the pixels, render after render.

Latency
~~~~~~~

With the tiles of a render already loaded, no fill in progress and
``out_ready`` high, the first pixel's word is presented on ``out_valid`` 17
cycles, or 18 when the first pixel's columns cross a bank word, after the
command is accepted: counting rising edges of ``clk`` after the accepting
edge, the 17th (or 18th) is the first at which ``out_valid`` is sampled
high. The bound is 19 cycles. The peak rate is one word per cycle.

Tile storage
------------

A tile holds 24 samples by 8 field lines in each of the three fields. Tile
(tx, ty) holds columns ``24 tx`` to ``24 tx + 23`` and field lines ``8 ty``
to ``8 ty + 7``. ``tx`` is 0 to 85 and ``ty`` 0 to 127. The block has 16
tile slots. A pixel reads the tiles that hold its clamped columns and field
lines, at most two tile columns by two tile rows.

A bank word holds six samples of one field line: sample ``6w + i`` of a tile
row is in bits ``10i + 9`` to ``10i`` of word w (w = 0 to 3), and bits 63 to
60 are zero.

Fill packets
------------

A fill packet is one header beat and 48 data beats, with ``fill_tlast`` on
beat 49 only.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - slot
   * - 14:8
     - tile x (tx)
   * - 22:16
     - tile y (ty)
   * - 31:24
     - retire sequence
   * - 32
     - epoch
   * - others
     - 0, ignored

Data beats 1 to 16 carry field n, 17 to 32 field n-1 and 33 to 48 field n+1.
Within a field, data beat ``2l + h`` (counting from 0) carries line l of the
tile, words ``2h`` in bits 63 to 0 and ``2h + 1`` in bits 127 to 64.

The fabric sends a packet only for a slot that it holds a credit for, with
the epoch of its newest restart credit, and fills tiles in the order of
their first use. ``fill_tready`` rises only in a cycle that follows one with
``fill_tvalid`` high, as AXI4-Stream allows, except in the drain after a
compute reset alone (see "Resets"), when it is high from the release,
whatever ``fill_tvalid``, until the drain ends. So a packet that starts after
a pause waits one cycle for its header to be taken. A tile is usable from the cycle after its last word has
been written, and stays until it retires.

Credits
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - free slot
   * - 5:4
     - 0
   * - 6
     - epoch
   * - 7
     - restart

After either reset the block returns sixteen credits, slots 0 to 15 in
order, the first with the restart bit set (two close compute resets can cut
the first sequence short, as "Resets" describes). The epoch bit toggles in the
cycle in which the restart credit is sent, and every credit carries the
epoch in force. A restart voids every credit and tile that the fabric held,
and the sixteen credits of the sequence return the slots one by one. The
restart credit is sent straight from the fabric
side and never waits in the credit FIFO, so a second reset cannot lose it.
Two restarts are at least sixteen ``fclk`` cycles apart, and the fabric must
present its packets with the new epoch within three cycles of a restart.

Retirement
~~~~~~~~~~

Render sequence a is later than b when ``(a - b) mod 256`` lies in 1 to
127. When the last pixel of a render passes the tag compare, every valid
slot whose retire sequence is not later than that render's sequence is
invalidated there, so no later pixel can hit it, and its credit is returned
once that last pixel has read the banks. A fill that completes with a
retire sequence that is not later than the last render to finish is retired
at once. After ``rst_n`` no render has finished, and the last finished
sequence counts as 255.

The fabric must never set a retire sequence more than 126 past the oldest
unfinished render (at 127 a tile filled just after a compute reset would be
retired at once), may count a render as finished only once a credit shows
it, and must hold at most 16 tiles at once over the renders
that it has taken (those of the current render and those kept for later
ones). A 32 by 32 block needs at most 12 tiles at unity scale at any angle,
and the specification derives the largest reduction at which it still fits
in 16. The sequencer must use smaller blocks beyond that. A render whose tiles cannot
all be held waits forever for a tile.

Packet checks
~~~~~~~~~~~~~

- A packet whose header epoch differs from the epoch in force is discarded
  whole, and no credit is returned for it.
- A packet whose ``fill_tlast`` is not on beat 49 is discarded up to and
  including its ``fill_tlast``. Its slot stays free, and its credit is
  returned again.
- A packet for a slot that is valid is discarded whole, with no credit.

A packet that breaks more than one rule is handled by the first that it
breaks in this order: stale epoch, valid slot, length.

Resets
------

Each reset is asserted asynchronously in its own clock domain and released
there through a two-stage synchronizer. It reaches the other domain through
two more flops of that domain's clock, so that it asserts there on a clock
edge, two or three cycles later, and never in the middle of a cycle of logic
that keeps running. A FIFO clears its write pointer only once the reset has
also come back from the reading side's clock, when that side is already in
reset and cannot take the cleared pointer for new words.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - The pipeline, command queue, output queue, configuration, coefficient
       tables and tile directory are cleared (``CLIP`` to the full range), and both asynchronous FIFOs are
       emptied on both sides. ``cmd_ready`` and ``out_valid`` fall at
       once, ``fill_tready`` and ``crd_valid`` just after the second or
       third ``fclk`` edge after ``rst_n`` falls. A beat or a credit that
       passes up to and including that edge counts: the beat belongs to a
       packet that the block discards after the reset, and the credit is a
       real one (a restart credit among them starts an epoch). Renders in
       flight are lost.
   * - ``rst_n`` released
     - If a fill packet was in progress (``frst_n`` did not fall), the block
       accepts and discards beats up to and including its ``fill_tlast``.
       It then also accepts and discards every whole packet whose header is
       presented at a packet boundary, and sends the sixteen restart credits
       in the first ``fclk`` cycle in which ``fill_tvalid`` is low at a
       boundary. A fabric holds at most 16 credits, so this ends within 16
       packets.
   * - ``frst_n`` low
     - Packet framing, both FIFOs and the epoch are cleared, every slot is
       invalidated, and ``fill_tready`` and ``crd_valid`` fall at once. A
       tile whose last beats were taken just before the fall can still be
       completed on the compute side, and is invalidated when the reset
       reaches ``clk``. The compute pipeline, configuration and queued
       commands are kept: a render in progress stalls at its next missing
       tile.
   * - ``frst_n`` released
     - The block sends the sixteen restart credits once the compute clock
       has left the fabric reset too, about six cycles later. Render
       numbering goes on.

After a reset, ``fill_tready`` stays low until one ``fclk`` cycle after the
restart credit (the first of the sixteen, with bit 7 set), except while the
block discards beats after a compute reset as above, and the next beat that
is accepted is taken as a header. Each reset must be held low for at least
sixteen cycles of the slower clock (20 ns at the rated clocks), so that
every pointer that a reset clears has crossed to the other clock before
either side leaves the reset. Both resets must be low together once after
power-up.
``cmd_ready`` rises no earlier than the first ``clk`` cycle after ``rst_n``
has been released inside the block. No port accepts a transfer while the
logic of its own clock domain behind it is in reset.

When a second compute reset falls within two ``fclk`` edges before the
restart credit of the first reaches the port, that restart credit (and the
credit of slot 1, if the fall comes in the last of those cycles) is still
sent. The block then drains the packets that the fabric starts with the new
epoch, and sends sixteen restart credits again after the second release,
with the epoch toggled once more. A second reset that falls earlier stops the
first restart, and one restart follows.

Transfers in the edge of a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset can be asserted in the same instant as a rising edge of either
clock, and the order of the two is free. A port of the reset's own domain
falls at once, so a transfer in that edge may happen or not, and the far
side can capture a changing level. The sequencer and the output sink must
therefore be reset by ``rst_n`` as well, or ignore what they capture in that
edge, as the fabric does with ``frst_n``. A reset of the other domain reaches
a port only through two flops of the port's clock, so the port falls just
after a clock edge and a transfer in that edge happens.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Port and reset
     - Transfer in that edge
     - What the other side assumes
   * - Command, ``rst_n``
     - Taken or not
     - The word is lost with every queued command, since the queue is
       cleared at that edge or the next. The sequencer sends the
       configuration again after the release.
   * - Command, ``frst_n``
     - Taken
     - The command is kept. A render waits at its next missing tile.
   * - Fill, ``frst_n``
     - Taken or not
     - The packet is void whichever beat was taken. The fabric starts again
       at the restart credit.
   * - Fill, ``rst_n``
     - Taken (in the second or third ``fclk`` edge)
     - The beat counts for the framing, so its ``fill_tlast`` ends the
       packet, but it is not written. The rest of the packet is taken and
       dropped after the release.
   * - Credit, ``frst_n``
     - Sent or not
     - The fabric is in its own reset and drops the credit. The restart
       credits replace it.
   * - Credit, ``rst_n``
     - Sent (in the second or third ``fclk`` edge)
     - The credit is real. A restart credit starts an epoch, as above.
   * - Output, ``rst_n``
     - Taken or not
     - The word belongs to a render that is lost. The sink drops the words
       of every render whose last word has not arrived.
   * - Output, ``frst_n``
     - Taken
     - Words in the pipeline and the output queue leave as usual.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Fill write and pixel read on one bank in one cycle
     - The read wins. A fill write that has waited eight cycles wins, and
       the pixel pipeline loses one cycle.
   * - Retire and fill of one slot
     - Cannot meet: a slot is filled only after its credit has left, and a
       credit leaves only after the slot's last read.
   * - Fill completes and a pixel waits for that tile
     - The pixel reads the tile no earlier than the cycle after the tile's
       last word was written, and at most two cycles later.
   * - Configuration packet and pixels in flight
     - The packet waits, as in "Ordering of commands".
   * - Restart and a fill in progress, or a header waiting
     - A fill that was accepted before a restart is discarded, or ended by
       its ``fill_tlast`` before the restart credit is sent. After a compute
       reset, headers presented before the restart are discarded with their
       packets, as in "Resets".
   * - Credit and reset
     - Credits not yet sent when the reset reaches the fabric clock are lost
       (at once for ``frst_n``, two or three ``fclk`` edges after ``rst_n``
       falls), and one in the edge of ``frst_n`` may be sent or not. The
       restart credits replace them.
   * - Two slots holding one tile
     - The fabric must not do this. The lower slot number is read.
   * - Two render commands and ``out_ready`` low
     - The block issues a pixel only while the output queue has room for it
       and every pixel in flight, so no pixel is lost and ``out_ready`` can
       stay low for any time.
