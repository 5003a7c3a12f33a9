Design review
=============

Every finding below comes with a failing case, and the specification or the
flow carries the fix. R1 to R17 come from reviews of the plan and of the
protocol, R18 to R22 from a reading of the landed layout, constraints and
records, R23 to R30 from a reading of the output range of release 1.1 and
its ECO, R31 to R34 from a reading of the 1.25 GHz grade's job, and R35 to
R38 from a review of the grade's timing plan, which worked its cases on
the layout of run r10, and R39 to R44 from the testbench's seed regression
and a reading of its allowances against the RTL (run r13). P1 to P5 come
from a reading of the power and area recovery's job, and R45 to R54 from a
review of its plan that worked its cases on the recovered layout of run r18
and the trials of run r17. E1 to E5 come from a reading of the metal-only
ECO's plan (release 1.6), and E6 to E10 from a review of that plan that
worked its cases on the ECO's first routed layout (run r23). Bench runs are those of the specification's
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 64 by 64 render at unity scale from source (64.0, 64.0) touches tile
       columns 2 to 5 and rows 3 to 8, 24 tiles. Slots free only when the
       render ends, so the 17th tile never gets a credit and the walk hangs.
     - high
     - Render blocks are limited to 32 by 32. The tiles held at once, for the
       current render and those kept for later ones, must not exceed 16. A
       32 by 32 block needs at most 12 at unity and still fits at a 1.40
       reduction at any angle.
     - ``make model`` (a render over the bound must deadlock),
       ``scripts/tile_bound.py``, workload, random seed 1 and 2 with the
       fabric model asserting the bound
   * - R2
     - TC checks window tags that BR writes two cycles later. At unity and
       0 degrees, the next two pixels see the old window, read a word again
       and evict one still needed, so two pixels in six take wrong samples.
     - high
     - Window tags and their replacement order live in TC and follow TC's own
       read decisions. The banks' channels hold only the data, written at BR
       in the same order.
     - peak, workload, ``make model`` (pipeline model, and its variant with
       tags at BR must fail)
   * - R3
     - Taps beyond the picture edge ask for tiles that do not exist. At
       origin (0, 0) the taps at x = -1 and field line -1 map to no tile, and
       TC misses forever.
     - high
     - Every tap is clamped to the picture in AD1, so edge samples repeat. A
       pixel whose centre lies outside sets the outside flag. The reference
       model and the fabric's tile list use the same rule.
     - edges
   * - R4
     - A compute reset alone in mid-fill. The fabric keeps ``fill_tvalid``
       high on beat 21, and when ``fill_tready`` rises the block takes a data
       beat as a header, so every later header is out of step.
     - high
     - Packet framing lives in the fabric domain and only ``frst_n`` resets
       it. Before the restart the block discards the packet in progress and
       every packet presented at a boundary. The epoch in every header is
       checked against the newest restart.
     - comp_reset, ``make model`` (messages model, compute reset in
       mid-packet)
   * - R5
     - A reset of one domain alone leaves the two sides numbering renders from
       different bases. The block is on render 100 and the fabric restarts at
       0, so (0 - 99) mod 256 = 157 looks passed and the tile retires at once.
     - high
     - Numbering counts render commands since ``rst_n`` on both sides. A
       compute reset starts it at 0, a fabric reset alone leaves it as it is
       (the model showed that renumbering at a fabric reset deadlocks).
     - fab_reset, comp_reset, ``make model``
   * - R6
     - The 8-bit "not later than" compare had no window. A tile kept 184
       renders ahead looks passed, and an unsigned compare frees render 0's
       tiles at the end of render 255.
     - medium
     - a is later than b when (a - b) mod 256 lies in 1 to 127. The fabric
       sets a retire sequence at most 126 past the oldest unfinished render
       (the model showed that 127 retires a tile on arrival after a
       restart).
     - wrap, ``make model`` (3-bit sequence, any legal retire sequence)
   * - R7
     - A 16-entry output queue covers exactly the 16-cycle loop from issue in
       AG to the handshake. With both reserve cycles spent, the peak falls to
       16/18.
     - medium
     - The queue has 20 entries, and its depth follows the stage count.
     - peak
   * - R8
     - Fields n-1 and n+1 were not put into line order. With parity 0 at
       frame line 20, missing lines 19 and 21 come from banks 1 and 0, and
       line 19 takes line 21's temporal average on half the footprints.
     - medium
     - Operand select swaps each n-1 and n+1 bank pair when the upper missing
       line is odd.
     - config (still picture at both parities, several field lines)
   * - R9
     - The banks put 24 mW into the west arm, about 2.7 W/mm². Feeding each
       bump at a single point gives about 4.8% static IR drop against 3%.
     - high
     - Each rail is fed over 16 um pads on the M9 straps at the 50 um bump
       grid, with wider and denser M8 and M9 straps over the banks, sized by
       an early IR run that leaves at least 0.5% for the cells.
     - IR run on the floorplan with grid and macro power before placement,
       and on every routed run
   * - R10
     - The gating plan left out the storage arrays (fill FIFO 1,032 flops,
       windows 1,024, directory, queues, credit FIFO). Only 60 to 72% of
       about 8,100 flops were gated, and idle power came to 17 to 25% of full
       load.
     - medium
     - Every storage array is enabled per entry or per bank from its write
       enable. Only valid bits, pointers, counters and synchronizers (about
       300 flops) stay ungated.
     - gated-flop script on the first synthesized netlist, power ratios from
       idle, quarter and workload
   * - R11
     - The locked cell limit of 100,000 lets synthesis reach 150,000 cells
       before the size check fails.
     - medium
     - None. The count of about 50,000 is an estimate that synthesis
       settings alone move by half, so the limit is a ceiling of twice the
       estimate. The sizing rule (``HTAPS`` set at the first synthesis to
       come nearest 50,000) and the measured count hold the planned size.
     - cell count in the specification and the runs table at every synthesis

A second reading of the plan, again without running anything, gave the
cases below. Each was worked through the specification and the RTL as they
stood, and each got a directed test or an assertion that runs in every bench
run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R12
     - A magnified picture uses tile (0,0) in every block. If the fabric
       fills the next field's (0,0) into a second slot while the last render
       of the old field runs, both slots hit with one tag, and a render that
       starts on the word the last one read can take the old field's samples
       from the read windows.
     - high
     - The fabric must not hold one tile in two slots, so it fills the new
       field's tile only once the old slot's credit has come back. The
       windows already start empty at every render, since a render's first
       pixel starts a row.
     - config (two pictures in tile (0,0)), fabric-model assertion in every
       run
   * - R13
     - ``frst_n`` alone falls just before a ``clk`` edge. The compute side's
       copy of it, asserted asynchronously, reached the synchronous resets of
       the slot valid bits and the FIFO in a domain that keeps running, so
       some flops cleared a cycle apart or went metastable, and ``rst_n``
       alone could drop ``fill_tready`` in the middle of an ``fclk`` cycle.
     - high
     - Each reset reaches the other domain through two plain flops of that
       clock. A FIFO clears its write pointer only when the reset has come
       back from the reading clock, and every reset lasts sixteen ``fclk``
       cycles, so each cleared pointer crosses before either side leaves the
       reset.
     - port-timing assertion in every run (it failed in comp_reset, wrap and
       random before the fix), crossing check in sign-off
   * - R14
     - After a restart the last finished render counts as 255. A retire
       sequence of 127, which "at most 127 past the oldest unfinished
       render" allowed, counts as passed, so the tile retires on arrival and
       its render waits forever.
     - high
     - The fabric sets a retire sequence at most 126 past the oldest
       unfinished render (found by the messages model as well).
     - wrap (three batches of 127 renders, each on one fill), fabric-model
       assertion in every run
   * - R15
     - Renders A and B are accepted with ``out_ready`` low, and ``frst_n``
       alone is pulsed while A's last words wait in the pipeline. If the
       block renumbered from the oldest unfinished render, block and fabric
       would disagree on which render is 0, and no port shows the choice.
     - high
     - Render numbering goes on through a fabric reset. Only ``rst_n``
       starts it again at 0.
     - fab_reset (five rounds with renders in flight)
   * - R16
     - After ``rst_n`` alone with all sixteen slots full and no packet in
       progress, a drain that waits for the next ``fill_tlast`` never ends,
       since the fabric holds no credit. After beat 20 of a packet, a drain
       that needs the rest of the packet deadlocks if ``fill_tready`` stays
       low until the restart.
     - high
     - The block drains only a packet in progress and packets presented at
       a boundary, with ``fill_tready`` high, and sends the restart in the
       first cycle with ``fill_tvalid`` low at a boundary.
     - comp_reset (all slots full, and a reset after beat 20)
   * - R17
     - At the top edge with field n on the odd lines, tap row -1 clamps to
       line 0, a missing line, whose own upper neighbour clamps to 0 again.
       A reading that clamps within the field would use line 1 instead, and
       the two differ along the top and bottom rows.
     - medium
     - None in the design. The specification clamps frame rows to the
       picture first and rebuilds a missing row from ``clampf`` lines of
       field n, so the edge row of the frame repeats, and the reference model
       and the RTL agree.
     - edges (every tap above, on and below both edge lines at both
       parities)
   * - R18
     - Every layout picture was covered by the M5 and M8/M9 straps, so
       neither the cells, the banks and their channels nor the data flow
       could be seen, and the README's picture was 1.3 MB.
     - low
     - ``make unit-picture`` draws the placement without wires, 800 pixels
       wide, with the cells coloured by unit, the banks, the signal pins
       and the free notch.
     - the pictures of run r06 and later
   * - R19
     - Mutant 13 (one 256x64 bank's test-mode disable held off) survived,
       although the interface note says that ``test_mode`` disables the
       banks.
     - medium
     - None in the design. The interface note now states what the block
       does with ``test_mode`` high: words for every pixel that do not depend
       on the tiles addressed. The config run renders two blocks over
       different tiles at the same phases, first in the functional mode and
       then in test mode, where their words must be equal, and catches the
       mutant.
     - config (test mode renders), mutants 30 of 30 and 20 of 20
   * - R20
     - In test mode the banks are disabled, so the registers that take bank
       read data capture unknown values, and nothing told a pattern
       generator which.
     - medium
     - None in the design. The specification's test section gives what
       capture sees from the banks and the number of scan flops that take
       it (1,240), and ``make views`` writes their names.
     - ``carmanah_mas_capture_mask.txt`` among the views
   * - R21
     - The power grid section set the 3% drop limit at 0.63 V (18.9 mV),
       while the flow's drop analysis and sign-off use the 0.7 V typical
       supply.
     - low
     - The section now takes 0.7 V for the limit (21.0 mV) and derives the
       margins from it once.
     - sign-off ``ir``, the floorplan's drop run
   * - R22
     - The abstract blocked every layer over the whole bounding box, so the
       chip could neither place the keyer's macros in the notch nor route
       through it.
     - high
     - The abstract's obstructions cover the L only, and an outline DEF
       gives the L polygon to the chip's overlap check.
     - ``make views`` (the views check), ``make views-cases`` (the
       bounding-box abstract refused)
   * - R23
     - Release 1.0 decodes only 0x06 to 0x08 as picture writes and drops
       any other address at once. A ``CLIP`` write decoded that way would
       take effect while the pixels of the render ahead of it are still in
       the filters and change their range.
     - high
     - The decode takes 0x06 to 0x09, so ``CLIP`` waits in CD for
       ``ag_drained`` as ``MOTION`` does. In the ECO the decode of 0x09 at
       the queue head is ORed into the next state of ``cd_pic_write_q``.
     - config (a ``CLIP`` write queued behind a render in flight), sign-off
       ``equiv`` and ``rtl`` on the ECO's layout
   * - R24
     - Limiting in H2 puts two 10-bit compares and selects behind the
       22-bit final add: about 360 ps more at the slow corner on a stage
       that had less than that to spare. A stage of its own would make the
       latency 18 and lengthen the loop that the output queue covers.
     - medium
     - The limit sits in OQ, between the H2 register and the queue's ring
       and output register, where the word comes straight from a register.
       Latency stays 17 and the loop keeps its length.
     - latency (17 cycles), workload (throughput), sign-off ``slack`` on the
       ECO's layout
   * - R25
     - The high limit resets to 1023. A flop with an asynchronous set has
       no scan twin in the kit.
     - low
     - Every flop of the block resets synchronously, so the reset value is
       a data select on ``rst``, and the register resets to 0x03FF_0000 as
       written. A block that never writes ``CLIP`` delivers release 1.0's
       samples.
     - release 1.0's bench unpatched on the patched RTL, reset four-state
       check on the patched RTL
   * - R26
     - The ECO moves the loads of the inverted ``h2_data`` sample bits to
       the limited bits. Moving all of them would also move the next scan
       flop's shift input, and the chain would shift limited data.
     - high
     - Only functional loads move, and each flop's scan output stays on its
       own net.
     - scan shift through every chain of the ECO's layout (0 bits wrong)
   * - R27
     - Twenty new scan flops in one chain make it 600 flops long against 579
       in the shortest.
     - low
     - 3.6% apart, inside the 5% balance of the chains. The flops go ahead of
       the nearest compute flop, so no chain crosses clock domains again.
     - scan shift on the ECO's layout (chains of 579 to 600)
   * - R28
     - The new clock gate hangs on a leaf of the ungated tree with one root
       buffer behind it, so the ``CLIP`` flops are clocked about 28 ps after
       the output register that they feed (302 against 274 ps at the slow
       corner). Their setup paths lose that time.
     - low
     - The limit's worst setup path (``clip_low_q`` to ``out_data``) keeps
       67 ps at the slow corner, and the worst hold path into the new flops
       (the shift input from the chain's previous flop) 27 ps at the fast
       corner, so the repair added nothing.
     - sign-off ``slack`` and ``clocks`` on the ECO's layout
   * - R29
     - Widening the decode of picture writes past 0x09 (to 0x0b, 0x0d or
       0x19) makes writes to the addresses between wait for the filters
       instead of being dropped. No output word changes, and the bench of
       the first cut of release 1.1 missed it: hand-made mutants of the
       constant survived.
     - low
     - None in the design. The interface note now says that a write to
       another address is dropped at once and never delays the render
       behind it, and the config run measures that gap.
     - config (ignored writes between two renders)
   * - R30
     - Release 1.0's bench writes random data to addresses above 0x08, and
       its model ignores them. On the RTL of release 1.1 a draw of 0x09
       would limit the samples while that model expects the full range.
     - low
     - None: release 1.0's bench stays as it was. Its two random seeds draw
       no write to 0x09, so it passes on the patched RTL. The patched bench
       models ``CLIP``.
     - release 1.0's bench on the patched RTL (twelve runs pass)
   * - R31
     - A grade that misses 800 ps after three attempts stands in
       ``signoff/pending``, but the release would run ``--release`` on every
       configuration, which fails on any open item, so releases 1.0 and 1.1
       could not be released beside it.
     - high
     - Sign-off flags per configuration: ``make signoff`` gives the grade
       ``GRADE_SIGNOFF_FLAGS`` (the same as ``SIGNOFF_FLAGS`` by default).
       Releases 1.0 and 1.1 keep ``--release``, and a grade with a listed
       miss runs without it and ends SIGNOFF OPEN with only its listed
       rows, which the README and the tag then state.
     - ``make signoff`` of the release run of release 1.2
   * - R32
     - The grade lays out release 1.1, not release 1.0. The output range's
       path (``clip_low_q[3]`` to ``out_data[1]``) kept 67.1 ps at 888.8 ps,
       so about -21.7 ps at 800 ps, in the output queue, and release 1.0's
       path table by unit does not count it. The limit can't move: H2 ends
       in the add and clip, and behind the ring a later ``CLIP`` write would
       reach words already queued.
     - medium
     - The grade's reading at placement is taken on the patched RTL's own
       layout, by unit, with the output queue among the units. Built for
       800 ps, the limit's logic kept 70 ps there, and the limit stays in
       OQ.
     - the grade's path report by unit at placement, sign-off ``slack`` on
       the grade's layout
   * - R33
     - SLVT cells leak about 100 times as much as RVT and 10 times as much
       as LVT. Release 1.1's extracted quarter-load share of 39.4% leaves
       about 0.19 mW of leakage below 40% at 1.25 GHz, and a full 28% share
       of SLVT cells (about 11,500 at some 17 nW) spends all of it.
     - low
     - The SLVT budget is set in leakage (at most 0.05 mW above release
       1.1's), LVT is offered first, SLVT only to the placer's repair, and
       the plan gives the expected idle and quarter shares from the own
       check and the extracted report before the closure run.
     - power ratio check and power report on the grade's layout, the
       flavour picture's leakage by unit
   * - R34
     - The specification gave the shift mode's port budget as 3.0 ns, while
       the shift constraints and every sign-off configuration use 2.0 ns, a
       fifth of the 10 ns period.
     - low
     - The specification now says 2.0 ns, for every release and the grade.
     - sign-off ``sdc`` and ``slack`` in ``shift`` on every configuration
   * - R35
     - The plan derived the port budgets as if every port met a plain
       register within 50 ps of clock-to-output and 15 ps of setup.
       ``cmd_valid`` and ``out_ready`` end on clock-gate enables (setup
       64 to 74 ps, clock 100 to 130 ps early), which leaves about 210 ps,
       not 400 and 360, and ``cmd_ready`` runs through the reset tree (319 ps
       from the clock pin). At placement, with ideal clocks, ``out_ready``
       read 105.5 ps; on the routed layout 52.5 ps, the worst port.
     - medium
     - No port fails. The specification now derives the budgets from what
       each port meets, with the slow corner's flop figures (90 to 110 ps,
       31 to 34 ps), and reads port slack on the routed layout.
     - ``make grade-paths`` (ports by interface), sign-off ``slack`` on the
       grade's layout
   * - R36
     - The grade's own floorplan drop run used release 1.0's bank figures
       (3.5 and 2.5 mW), not the grade's 3.9 and 2.8 mW. With those and the
       cells at release 1.0's figure scaled to 1.25 GHz (24.8 mW), it reads
       2.57%, over the 2.5% that keeps the margin, and the flow stops.
     - medium
     - The grade's settings load the banks at its own figures and the cells
       at the grade's measured 17.9 mW (sign-off of run r10): 2.04%.
       Release 1.0's figure of 22.3 mW predates the clock gating and was
       never lowered. The grid is in the released abstract and stays.
     - ``make grade-ir`` (the flow's stage), sign-off ``ir`` on the grade's
       layout (2.20% in run r10)
   * - R37
     - A full 28% share of SLVT cells adds about 0.11 mW of leakage by the
       libraries' figures and 0.08 mW in the power report, not the whole
       0.19 mW of room. The plan's expected leakage (0.036 mW) was the
       placement's, the budget named no basis, and the output range's
       70 ps at placement came from the build with free pins.
     - low
     - The budget counts the library sum of the placed cells, the expected
       figures are the final layout's (0.031 mW by the libraries, 0.023 mW
       in the report), and the output queue's slack is quoted from the
       kept build.
     - the flavour picture's table and the power report of the grade
   * - R38
     - The banks' read paths were quoted at placement (160 ps) and not
       marked as estimates, though the banks have a typical view alone. On
       the routed layout they keep 113.4 ps, and with the banks as much
       slower at the slow corner as the kit's flops (1.45 times) about
       37 ps.
     - low
     - The specification quotes the routed figure as an estimate, with the
       run at a derate of 1.45 (36.8 ps) and the derate at which the reads
       fail (about 1.62).
     - the path report's bank lines, and its run with the banks derated by
       1.45 (run r10)
   * - R39
     - Random seed 30 failed in Verilator on releases 1.0 and 1.1 with
       ``fill_tready high while a reset is asserted``. The guard read the
       time as whole nanoseconds there (``$realtime`` inside a product), so
       ``rst_n`` fell at 1485.625 ns, exactly on a rising edge of ``fclk``.
       The bench counted that edge as the first after the fall, and the
       block's synchronizer took the level from before it, as hardware
       may. The block met the interface note (two or three edges), so the
       bench was at fault.
     - medium
     - The guard copies the time into a variable before it scales it, and
       the bench fails any reset edge in the time step of a clock edge. The
       old guard fails ``comp_reset`` with that check in Verilator.
     - ``make bench-cases`` (seed 30 in both simulators on both RTLs, and
       the old guard as a bad case), ``make regress`` (run r13)
   * - R40
     - The port-timing check allowed 0.1 ns after the edge, but the bench
       drives its inputs 0.05 ns after the edge, so a port that follows an
       input combinationally passed. ``cmd_ready`` gated by ``cmd_valid``
       passes all twelve runs with the old allowance.
     - medium
     - All four ports come from registers, so the allowance is 0 in runs
       without delays. The reason is in the specification's verification
       section.
     - ``make bench-cases`` (``port_cmd_ready_comb`` fails ``latency`` at
       cycle 35)
   * - R41
     - Near two close compute resets the bench allowed a second restart
       even where the first could no longer leave (8 of the 17 close pairs
       of ``comp_reset``), and the unused allowance stayed open until the
       next reset.
     - low
     - The extra restart is allowed only on the first two ``fclk`` edges
       after the second fall, where the RTL can still send it (interface
       note, "Resets").
     - ``comp_reset``, ``make bench-cases`` (``restart_repeat``, a restart
       sequence that repeats, fails ``comp_reset``)
   * - R42
     - The fabric model drew stale-epoch packets while the block discarded
       packets before a restart. A stale header presented in the cycle after
       the block decided to restart carried the new epoch, and the block
       took it as a current packet, as the note's rules say. The bench
       counted it as dropped and failed on its credit (random seeds 84 and
       91 of the old bench in Verilator, 84 in our simulator).
     - low
     - No stale packet is drawn in that window, and a header of the new
       epoch presented before the restart credit fails as a bench fault.
     - ``make regress`` (run r13)
   * - R43
     - On other seeds (other pictures, so other fill timing) the fabric
       that acts late on a restart often still had an old-epoch header
       waiting at the restart, so the bench drew no stale header of its own
       and failed its stimulus check (20 of 100 ``comp_reset`` seeds of
       release 1.1's old bench, 6 of 40 of the new one on release 1.0
       before the fix).
     - low
     - A header of the old epoch that waits through the restart counts as
       the late fabric's stale header.
     - ``make regress`` (run r13)
   * - R44
     - Release 1.1's ``CLIP`` write as the first command after a reset used
       the range 150 to 800, which cut no word on the picture that seed 45
       draws, so the stimulus check failed.
     - low
     - The range is 400 to 600, which cut words on every seed drawn.
     - ``make regress`` (run r13)

   * - P1
     - The quarter-load share under savings that scale with the load. An
       8% cut of full load taken from load-scaled power alone leaves the
       extracted quarter load at about 5.98 mW against 14.70 mW, 40.7%,
       over the specification's 40%.
     - high
     - The plan shows each idea's effect on the idle floor and on the
       load-scaled part apart, finds the cause of the quarter-load excess
       first (the fill path and the quarter run's word rate, R45), and no
       run crossed 40% (the trials of run r17 read 38.1% to 39.1%).
     - runs r16 and r17, own checks ``power_ratio`` and
       ``recovery_targets``
   * - P2
     - The hold margin cannot be derived from the worst slacks alone: the
       flow's worst is its margin and sign-off's +11.9 ps, which says
       nothing of how far the two differ on one end.
     - high
     - ``make hold-pairs`` pairs the flow's final hold slack with sign-off's
       end by end, for ``func`` and ``shift`` apart; the flow is at most
       3.0 ps optimistic near the margin on release 1.1 and on the
       recovered layout, so the margin is 4 ps. A final repair on the final
       parasitics stays.
     - runs r16 and r18 (``make hold-pairs``)
   * - P3
     - A change that only narrows a clock-gate enable leaves the outputs as
       they were, so the mutant that widens it again is release 1.1's RTL
       and passes the locked testbench.
     - high
     - The gating patch came with a bound check of each new enable against
       its condition, which failed on the widened enables
       (``vert_written_load`` and ``occ_load`` held at 1). The patch gained
       nothing and was withdrawn (R46), so the recovered layout's RTL is
       release 1.1's and the mutant and coverage checks run on it as on
       release 1.1.
     - commits 7fe934f and 776b9e5, run r17 (trial ``gp``)
   * - P4
     - The kit has no multiplexer cell, so a spare group without one cannot
       mend a select in metal.
     - medium
     - An ``AO22x1`` with one of the group's inverters stands in for the
       multiplexer.
     - own check ``spare_cells`` (every group holds every kind)
   * - P5
     - A baseline measured with release 1.1's own bench would set the goals
       against another stimulus than the recovered layout's.
     - medium
     - Run r16 measured release 1.1's layout with the locked testbench of
       release 1.3, and the goals apply the percentages to its figures.
     - run r16
   * - R45
     - The plan splits quarter-load power into the idle floor, a fill part
       equal in both runs and a pixel part at a quarter of full load. The
       quarter run delivers 4,096 words in 16,113 cycles and the workload
       run 16,384 words in 19,500 cycles, so the quarter run's word rate is
       30.3% of the workload's, not 25%. Its fills come at 89.8% of the
       workload's rate (72 fills against 97). Over the trial layouts the
       quarter run's dynamic power rises by 0.289 mW per mW of full-load
       dynamic power, which fits 30.3% and not 25%. With the measured rates
       the fill part is 0.39 mW on the recovered layout and 0.43 mW on
       release 1.1, where the plan's split gives 1.24 and 1.31 mW. Most of
       release 1.1's 1.01 mW excess is the higher word rate, and the fill
       path cannot give much of the 0.4 mW that the plan asks of the idle
       floor and the fill path together. The plan's expected figures name
       the fill path as what limits both power goals and point to a new
       bank write bus, which could save part of 0.39 mW at most.
     - medium
     - The specification now derives the excess from the measured rates:
       the quarter run's words come at 30.3% of the workload's rate and its
       fills at 89.8%, so the pixel-driven part alone sets a floor above
       25%, and the fill part is about 0.4 mW, not 1.2 mW.
     - own check ``power_ratio`` (the runs' word, cycle and fill counts in
       its bench logs), ``make recovery-report``
   * - R46
     - The quarter-load goal of 37% cannot be reached with the measures
       that the plan lists. The recovered layout reads 1.408, 5.656 and
       14.675 mW (own check), so 38.5% (39.2% extracted). With the rates
       of R45, 37% at the goal of 14.08 mW needs an idle floor of about
       1.03 mW, 0.38 mW below the layout's, and more if the pixel part
       falls further. The plan's clock changes took the idle floor from
       1.573 mW (trial ``ctl``) to 1.408 mW, and no trial reached 37%.
       The best was 38.15% (``s70b``, 70 ps leaves and 256-bit gates,
       both outside the plan). The only pool of that size in the idle
       floor is the 351 ungated flops. The registers draw 0.490 mW in the
       extracted idle run, nearly all of it in these flops. The withdrawn
       patch (7fe934f) gated only 28 of them, because synthesis keeps the
       multiplexer when the reset is folded into the load enable. Its
       withdrawal (776b9e5) weighs full-load power (14.665 against
       14.604 mW), but the patch was meant for the idle floor, which it
       moved by 0.005 mW (``gp`` against ``sl60``).
     - high
     - Not done in this job: gating these registers needs their reset
       written outside the load enable so that synthesis keeps a gate, a
       change of the RTL's reset style that the locked testbench and a new
       bound check must cover. The quarter-load goal stays a listed miss
       with the recovered layout's figure and this derivation as its
       reason.
     - own checks ``power_ratio`` and ``recovery_targets``, and for a new
       patch the locked testbench (bit-exact), the patch's bound checker
       and sign-off's ``rtl`` and ``equiv`` checks
   * - R47
     - The full-load goal is missed. ``recovery_targets`` fails with
       14.675 mW own (goal 14.080) and 15.313 mW extracted (goal 14.70),
       a saving of 4.1% where 8% was planned. The extracted saving is
       almost all in the clock network (3.442 to 2.850 mW at full load),
       while combinational power fell by only 0.10 mW although the hold
       cells fell from 3,687 to 394. In the trials the savings moved the
       quarter share both ways. The hold repair at the final stage alone
       lowered it (39.07% to 38.95%, ``ctl`` to ``lp1``), and so did the
       chains ordered by clock gate (38.66%, ``g1``), gates of 128 bits
       (38.62%, ``m128``) and the 60 ps leaves (38.49%, ``sl60``). The step
       from ``g1`` to ``c9m`` (128-bit gates, leaves at 90% of their
       capacitance limit, the 25 ps final aim) raised it to 38.84%, with
       full load down 0.177 mW and quarter load only 0.041 mW, and gates of
       256 bits raised it with more power (38.71%, ``b256``). The power
       recovery at the tree stage changed nothing (``r40`` and ``r70``
       equal ``lp1`` within 0.001 mW).
     - high
     - Both power goals stay in the own check and fail there; the miss is
       listed in ``signoff/pending`` and the release note with the recovered
       layout's figures, the trials of run r17 and findings R45 and R46 as
       the reason.
     - own check ``recovery_targets``
   * - R48
     - ``check-hold-buffers`` fails on the recovered layout: 394 hold cells
       (at most 1,800), 181 needed and 213 not needed at 4 ps. 122 of the
       213 sit on 79 ends that carry several cells, where each cell alone
       could go but the end falls under 4 ps without all of them. At
       ``u_fab_rst_c.stage1_q`` RESETN, for example, an HB4xp67 of 36.5 ps
       is judged needed and three HB1xp67 of 16.3, 13.1 and 11.3 ps are
       not, at 38.5 ps of slack. The other 91 are single cells on ends
       that keep 4.4 to 31.8 ps without them, such as ``hold4244`` (an
       HB1xp67 of 37.4 ps) on ``wd_in[28]`` of ``g_small_bank[3]``, which
       has 59.9 ps with it. The recovery report, whose release 1.1 counts
       the specification quotes, takes an end's cells together, so the check
       and the report do not count alike.
     - medium
     - The check takes the cells of one end together, largest delay
       first, and the final stage takes out, after its repair, each hold
       buffer whose worst path keeps the margin and 2 ps without it (at most
       one for each end), routes again and repairs what then misses
       (``hold_trim_guard``).
     - ``check-hold-buffers``, and a case in ``check-recovery-cases`` with
       a two-cell chain on an end that needs one of the cells, which must
       pass
   * - R49
     - The worst hold end in sign-off is a bank pin, not a scan link:
       ``we_in`` of ``g_large_bank[3]`` keeps 5.8 ps at the fast corner
       (8.4 ps in the flow). On release 1.1 the worst bank pin kept 19.1 ps
       and on the grade 21.8 ps. The banks have a typical view alone,
       derated by 10%, and their own hold time is a fixed 50 ps, so the
       4 ps margin, derived from flop-to-flop pairs, rests on an estimate
       at these pins. The path runs from ``ba_write_q[7]`` through one
       inverter, and the bank's own clock buffer puts its clock 33 ps
       after the launching flop's.
     - medium
     - Kept: the bank pins hold 5.8 ps in sign-off, which models the
       banks' typical view with twice the cells' derate, as the releases
       did. The margin is not raised for them; the hand-off notes name the
       bank pins as the block's smallest hold.
     - sign-off's fast-corner hold on the macro pins, ``make hold-pairs``
   * - R50
     - The hold margin's derivation says that 99% of all ends lie within
       2 ps of sign-off. Run r16's own table shows a 99th percentile of
       3.68 ps (``func``) and 6.98 ps (``shift``) on release 1.1, and the
       recovered layout reads 4.30 and 6.35 ps. The statement that carries
       the margin, at most 3.0 ps on the ends near the margin, holds (see
       the cases that held, below).
     - low
     - The specification gives the 99th percentiles as measured and keeps
       the 3.0 ps figure on the ends near the margin as the reason for
       4 ps.
     - ``make hold-pairs`` (run r16 and the recovered layout)
   * - R51
     - The floorplan's drop run loads the cells at ``cell_workload_mw`` of
       22.3 mW, release 1.0's figure from before the clock gating, because
       ``flow/settings_lp.tcl`` does not set it. Sign-off measured
       15.23 mW of cells on the recovered layout (64.82 mW in all, 49.60 mW
       of banks). The floorplan run reads 2.31% on VDD and 1.91% on VSS,
       and sign-off's ``ir`` check 1.28% and 1.89% (``ir_drop_pct`` 1.886,
       release 1.1 1.940). The run passes and errs on the safe side, but it
       describes no layout of this release, against the specification's
       rule that the floorplan run uses the cells' last measured power (the
       1.25 GHz grade sets its own 17.9 mW).
     - low
     - ``flow/settings_lp.tcl`` sets ``cell_workload_mw`` to the recovered
       layout's 15.2 mW, and the floorplan's drop run is made again.
     - the floorplan's drop run (``ir/ir.txt``), sign-off's ``ir`` check
   * - R52
     - The chains ordered by clock gate lengthen the scan links. Their
       half-perimeter wire grew from 44,335 um (``s60``, laid out as
       ``lp1``) to 64,627 um (``g1``), and the routed wire from 267,014 um
       to 292,528 um (9.6%). The links hang on the flops' QN outputs,
       which switch in function, and full-load power stayed at 15.13 mW
       although 886 hold cells went. On the recovered layout the five
       worst scan links lie between flops of one gate. Only 291 of 9,294
       links join flops of different gates (239 more join two ungated
       flops), the worst with 10.9 ps, and 48 hold cells sit on them in
       all.
     - low
     - Kept: the longer links cost no power that the own check could
       measure (g1 equals lp1 at full load), and they removed 886 hold
       buffers.
     - ``check-hold-buffers``, the own power check, the scan links' wire
       from the final DEF
   * - R53
     - The spare cells follow the majority unit of each 15 um tile, so
       the output queue (695 cells) holds 7 of the 35 groups, while motion
       and blend (5,432 cells, where the worst setup paths lie) holds one
       and no group is marked for ``u_agen`` or ``u_motion``. Each group
       has one flop, 35 in all. Coverage holds (every cell within 22.4 um
       of a group, at most 25 um).
     - low
     - Kept: every cell lies within 22.4 um of a group, which is what a fix
       in metal needs. More flops near the datapath's worst paths are a
       choice for a later layout.
     - own check ``spare_cells``
   * - R54
     - Sign-off's verdict on the recovered layout is FAIL, although every
       goal passes. Its ``rebuilt`` check found no ``views/lp/*.lib``,
       because the views were copied there (02:59) after the run had read
       them (02:45), and its ``record`` check found no row for
       ``carmanah_mas_lp`` in ``runs/signoff.csv``.
     - low
     - The views are committed before sign-off (``make
       lp-views-commit``), and the recorded run writes the recovered
       layout's row (run r19).
     - sign-off's ``rebuilt`` and ``record`` checks (run r19)
   * - F1
     - An idle-power goal alone does not secure the quarter-load share: a
       saving that appears whole in every run moves the share only by its
       part above 37% of the full-load saving, so 0.23 mW in the own check
       and 0.33 mW extracted need a floor saving of 0.36 and 0.53 mW.
     - high
     - The targets name the share in both reports, and the plan credits
       each gate with its saving in each run from the gates' open counts
       before the run that spends it.
     - own check ``recovery_targets``, floor report (runs r20 and r21)
   * - F2
     - An upper enable taken from a port or a synchronizer output in the
       same cycle (the command queue on ``cmd_valid``, the fill FIFO's read
       side on the second synchronizer stage) has less time than the leaf
       enable below it, because the upper gate sees its clock earlier.
     - high
     - Every new enable is taken from registers of the cycle before: the
       fill words' gate from the port register's valid bit, and the command
       queue keeps no gate above it. A directed case sends the first command
       and the first fill after 4,000 idle cycles and compares every port
       transfer with release 1.4's RTL.
     - ``scripts/port_compare.sh`` (long-idle case), enable slack report
       (run r21)
   * - F3
     - Clocks are ideal until the tree is built, so an upper gate's early
       clock, its enable's slack and the trunk's saving do not exist at
       placement, and ideas judged there would be judged on nothing.
     - medium
     - Every idea is judged on the routed layout with the power check on
       its parasitics, and the enables' slack is read after the tree.
     - trials t1 and t2 of run r20
   * - F4
     - Release 1.4's 4 ps hold margin covers the flow's optimism of up to
       3.96 ps on ends under 30 ps, which leaves no room for the
       configuration's hold goal of +1 ps.
     - medium
     - The margin is derived again on the first trial layout with the new
       gates: the flow's largest optimism on ends within 20 ps of the
       margin, plus 1 ps.
     - ``make hold-pairs`` on trial t2 (run r20)
   * - F5
     - The specification kept gated clocks out of the RTL because an
       explicit gated clock raced its own enable in the simulator, and the
       patch adds five without saying why that no longer holds.
     - medium
     - The Design section states the reason: the kit's gate latches its
       enable while the clock is low, and every new enable comes from
       registers of the cycle before. The simulator's port transfers equal
       release 1.4's on every run, and sign-off's bench passes in Verilator.
     - ``scripts/port_compare.sh``, sign-off's ``bench`` (runs r20, r21)
   * - F6
     - The plan's checks of the gates were not yet in the bench's runs: no
       bad cases, no line that shows a checker ran, and the mutant and
       gate-level checks not yet run on the patched RTL.
     - medium
     - ``lp/cm_gate_checks.sv`` prints a summary per gate and run, bad
       cases in ``tests/cases/`` narrow and widen each enable and cut a
       reset, and sign-off's ``mutants`` and ``gatesim`` run on the
       recovered layout.
     - ``scripts/gate_checks.sh``, sign-off (run r21)
   * - F7
     - The reset term of three enables comes from a reset synchronizer,
       which asserts asynchronously, so a reset near a rising edge can
       upset the gate's latch and put a runt pulse on its branch.
     - low
     - The registers clocked straight from those branches all have a
       synchronous reset and are reset again in the reset cycles that
       follow, and the registers without a reset sit behind leaf gates
       whose enables are stable registers. No gate-level run with timing
       checks asserts the reset in every quarter of the cycle (listed).
     - argument only
   * - F8
     - The configuration gate's enable (``cd_valid_q & ~cd_render_q``)
       also opened for dropped commands and for every cycle in which a
       write waits in CD, and in scan capture it could differ from the leaf
       gates for states that the decode never makes.
     - low
     - The enable is the write types in CD, ``cd_valid_q &
       (cd_walk_write_q | cd_pic_write_q | cd_coef_q)``, still from
       registers and a superset of every leaf enable.
     - ``lp/cm_gate_checks.sv`` (run r21)
   * - F9
     - Other enables stay open longer than their registers need: the last
       pixel held at TC, a credit owed while ``credit_ready`` is low, and
       beats that the fill FIFO then drops.
     - low
     - Kept: the cost shows in the gates' open counts of the floor report.
     - floor report (run r21)
   * - F10
     - The branches below the new gates launch 10 to 48 ps later, which
       costs setup on the paths that leave them (tables into the lookup
       registers, ring into the output register, tags into the stall
       logic, words into the read side).
     - medium
     - ``make lp-enable-slack`` reports each branch's leaving and entering
       paths, the stall path and the new enables at the slow corner. The
       fill words cross with a bound that leaves out clock latency, so the
       report gives their clock arrival beside the write pointer's: the
       words lag by about 54 ps, against the two compute edges that the
       pointer needs to cross.
     - enable-slack report (runs r20, r21), sign-off ``slack``
   * - F11
     - More hold repair on the first layout with the new gates, and the
       4 ps margin not derived again.
     - low
     - Derived on trial t2 (8.3 ps) before the recorded layout.
     - ``make hold-pairs`` (run r20)
   * - F12
     - The wrapper fixes the smallest integrated gate, which the tree's
       cells must then drive from.
     - low
     - The tree builder buffers behind each gate; sign-off's clock slew
       check covers the registers.
     - sign-off ``clocks`` (runs r20, r21)
   * - E1
     - The locked bench writes random data into bits 31:20 of ``MOTION``,
       so bit 24 is set in about half of its writes, and its model ignores
       the bit. On a picture with motion the renders behind such a write
       deliver k = 15 in the factor field where the model expects the SAD's
       factor, so the locked bench fails on the patched RTL, and a port
       comparison that needs it passing on both sides fails too. Software
       written for release 1.5 that sets the bit changes its picture.
     - high
     - The locked bench's runs on the patched RTL are recorded as they
       fall (``make metal-locked-runs``). The metal bench models the bit,
       the port comparison runs with its draws off (``+no_spatial``), and
       the interface note and the integration notes say that the bit is now
       taken.
     - metal bench, ``make metal-port-compare`` and its bad case (run r23)
   * - E2
     - The scan-shift check leaves cells named as spares out of its
       expected count, so a spliced spare flop gives one flop more than it
       expects; the spare-cell check fails any spare whose inputs leave its
       group's tie cells.
     - medium
     - Both read the ECO's change list. A listed spare flop on a chain
       counts as a scan flop, the unused spares alone are judged, and both
       give release 1.5's lines on release 1.5's layout.
     - ``check-scan``, ``check-spares`` and their bad cases (run r23)
   * - E3
     - An equivalence step on the metal layout in CI needs release 1.5's
       routed layout, which CI does not build.
     - medium
     - ``make metal-eq`` and ``make metal-eq-cases`` run in ``make
       signoff``. CI keeps the metal bench with coverage and mutants and the
       port comparison with its bad case.
     - release run
   * - E4
     - The plan committed netlists and SPEF of the metal layout, which the
       project keeps out of the repository.
     - medium
     - Only the timing models, the spares left and the change list are
       committed (``views/metal/``). ``make`` builds the rest.
     - sign-off ``views`` (``[[rebuilt]]``)
   * - E5
     - A temporal mode repeats a setting that exists: the largest SAD is
       2 x ``HTAPS`` x 1023, at most 8,184, under a threshold of 8,191, so
       that threshold gives k = 0 on every pixel.
     - low
     - One bit only, ``SPATIAL`` (k = 16). The interface note gives the
       threshold for a fully temporal blend.
     - metal bench's directed cases
   * - E6
     - The plan placed the spare flop in scan chain 9; the netlist puts it
       in chain 11, which grows to 582 flops, while chain 9 stays at 581.
     - low
     - The specification and the integration notes name chain 11, as the
       scan-shift check reads it from the final netlist.
     - own check ``scan_shift`` (run r23)
   * - E7
     - While factor bit 4 is set the blend takes the line average and the
       output field shows 15, so bits 0 to 3 do not matter at the ports. A
       netlist that drops the zero-term splice passes every bench run.
     - low
     - Equivalence with the RTL's register (16 with zero low bits) catches
       it, and the equivalence step's bad cases include that netlist.
     - ``make metal-eq-cases``, sign-off ``equiv`` (run r23)
   * - E8
     - Every SPATIAL case of the plan runs on RTL; the equivalence step
       holds ``scan_en`` at 0 and does not look for clock glitches.
     - low
     - Sign-off's gatesim check runs each of the twelve bench runs, the
       directed SPATIAL run among them, on the synthesized and the final
       netlist.
     - sign-off ``gatesim``, 24 of 24 (run r23)
   * - E9
     - The ECO reroutes the whole ``MOTION`` clock leaf, not only the new
       sink's branch, which the frozen clock tree might refuse.
     - low
     - The leaf stays on M1 to M5 with no non-default rule in both
       releases, and the frozen table excepts the one new sink.
     - sign-off ``frozen``, 17 of 17 (run r23)
   * - E10
     - The flow's fast corner skips the A to Y arcs of some XOR and XNOR
       cells, one of which sits in the factor's cone, so the flow's
       fast-corner hold figures there are not sign-off's.
     - low
     - Hold is judged by sign-off's timing alone; the flow's figures in the
       plan are estimates.
     - sign-off ``slack`` (run r23)

The review of the grade's timing plan also worked these cases on the layout
of run r10, and they held:

- The power ratios against SLVT leakage: 9.6% and 38.8% in the own check,
  10.6% and 39.4% in the extracted report. The quarter-load share would
  reach 40% only with about 85% (own check) or 46% (report) of the cells
  in SLVT, both over the 28% bar.
- Hold at the fast corner: the worst is 11.7 ps, a scan link from an SLVT
  flop; of the 819 ends under 15 ps all but one are scan links, and the
  worst functional path keeps 14.9 ps.
- The ports with release 1.0's pins: worst setup 52.5 ps (``out_ready``),
  worst hold 20.9 ps (``cmd_data[31]``).
- The banks at the fast corner: their pins keep 21.8 ps of hold over the
  model's own 50 ps.
- The operand bus around the notch's corner: the worst path from the
  operand registers into the motion stage keeps 29.6 ps with 1.7 ps of
  wire, and wires are 0.6% to 3.4% of those paths.
- The crossing bound: the worst fill-word crossing arrives at 530.7 ps
  against 766 ps.

The review of the recovery plan also worked these cases on the recovered
layout of run r18, and they held:

- Hold on scan links at the fast corner. The five worst scan-link ends are
  the same in ``func`` and ``shift``: ``u_banksched.br_q[65]`` (7.31 ps in
  sign-off, 7.46 ps in the flow), ``u_coeff.mb_vert_digits[26]`` (9.25 and
  9.35 ps), ``u_operand.os_mline[1]`` (9.40 and 9.48 ps),
  ``u_coeff.mb_vert_digits[43]`` (9.41 and 9.95 ps) and ``u_agen.x_q[20]``
  (9.51 and 9.85 ps). In each, launch and capture flop hang on the same
  clock gate, and no hold cell lies on them. The flow's final hold is
  7.5 ps in both modes, and sign-off's worst is 5.8 ps at a bank pin
  (R49). Fabric flops in ``shift`` keep 11.7 ps and more.
- The 4 ps margin. On the ends within 20 ps of it the flow is at most
  2.96 ps optimistic (``func``, ``u_cmd.q_entry1_q[19]``) and 2.84 ps
  (``shift``), within release 1.1's 3.0 ps. Sign-off's worst hold is
  5.8 ps (R49).
- Function. The recovered layout's RTL equals release 1.1's (19 files,
  and the testbench too). Gates of up to 128 bits change only which flops
  share a gate (207 gates, 8,952 of 9,303 flops gated, as with 64 bits).
  Function is covered by sign-off's ``rtl`` check (synthesized netlist
  against the RTL), its ``equiv`` check (final netlist against the
  synthesized one, with ``scan_en`` at 0) and gate-level bench runs, by the
  own power check's three bench runs on the final netlist (bench pass,
  stimulus digests equal to release 1.1's), and for the gates' test enable
  by the scan shift check (9,295 flops, 0 bits wrong). As on release 1.1,
  62 of 28,455 compare points of the ``rtl`` check rest on 20,000 random
  cycles instead of a proof.
- Setup at the slow corner: 39.3 ps in sign-off against the 26.7 ps goal,
  the flow's 31.5 ps, and release 1.1's 33.0 ps. Sign-off reads 7.8 ps
  better than the flow (6.5 ps on release 1.1). Worst by unit: ``u_motion``
  39.3 ps (``md1_partial`` from the operand stage), ``u_vtblend`` 40.8 ps,
  ``u_agen`` 42.6 ps, ``u_vfilter`` 45.7 ps, ``u_coord`` 48.2 ps,
  ``u_hfilter`` 48.3 ps. The final repair's 25 ps aim sized no cell down.
  It raised two ends (21.8 to 27.2 ps on the routed layout).
- Clock slew at the registers: at most 40.9 ps at the typical corner
  (sign-off's ``clock_slew_ps``, limit 60 ps, the plan's 45 ps) and
  58.3 ps at the slow corner against the leaves' aim of 60 ps. Clock power
  in sign-off fell from 3.35 to 2.78 mW.
- Area: 6,446.7 um2 without the 490 spare cells (goal 6,574 um2) and
  6,499.7 um2 with them in sign-off (at most 6,673 um2). The spare cells
  take 53.1 um2 (0.82%).

The review of release 1.5's gates worked these cases through the patch and
trial t2 of run r20 before the recorded layout:

- Each reset alone. The compute reset is a term of the table,
  configuration and slot enables, and either reset clears the slot state
  through the slot gate, so every register below a new gate reaches its
  reset value at the same edge as in release 1.4. After a fabric reset
  alone the fill word gate closes; after a compute reset alone it opens
  for the drained beats, which push nothing.
- Scan shift and capture. ``scan_en`` opens every new gate and every leaf
  gate in shift. In capture the table, slot, ring and word gates' enables
  contain every leaf enable in any state; the configuration gate's first
  enable did not for states that the decode never makes (F8, fixed).
- Configuration and coefficient writes. A write reaches CD, the gate opens
  in that cycle from CD's registers, and the register loads at the same
  edge as before; a coefficient write right after reset loads its fields
  one edge and the table the next, as in release 1.4.
- The first command and fill after a long idle time. No new enable reads a
  port or a synchronizer output; the long-idle case of the port comparison
  sends both after 4,000 idle cycles, with every transfer in release 1.4's
  cycle.
- The stall path. ``tc_last`` comes from ``tc_valid_q`` and the pass
  registers alone, and every slot-state change is covered by a term of the
  slot enable; no enable reads the tag compare.
- Timing across branches. The branches launch 10 to 48 ps later than in
  release 1.4 (F10); every leaving and entering path kept positive slack on
  t2 and on the recorded layout (run r21).

The review of release 1.6's plan worked these cases through the patched RTL,
the ECO's final netlist and its extracted timing (run r23), and they held:

- A ``MOTION`` write queued behind a render in flight. ``spatial_q`` loads
  with the threshold and shift on ``pic_write_en``, which needs
  ``ag_drained``, so every pixel of the earlier render is past MD2 when the
  bit changes, and the next render's first pixel reaches MD1 several cycles
  later. The spare flop shares the ``MOTION`` leaf ``clknet_0__09937_``,
  whose gate enable holds the address decode, the drained write and the
  reset.
- A compute reset alone in mid-traffic and a ``MOTION`` write in the first
  cycle after it. The AO22 takes ``cd_data_q[24]`` in true polarity and the
  compute reset's synchronizer output inverted, with no ``frst_n`` term in
  its cone, the same function as the select of the other zero-reset
  registers. The configuration gate's and the leaf gate's enables both hold
  the reset.
- Scan shift and capture through the spliced chain. SE is ``scan_en``
  through the ``MOTION`` register's own buffers, the links run QN to SI with
  no fork, and ``scan_en`` opens both gate levels above the flop in shift.
  In capture the flop clocks only when the ``MOTION`` gate opens.
- Hold on the new flop's D at the fast corner: 88.3 ps, from the compute
  reset's synchronizer through the AO22, and 107.9 ps from ``cd_data_q[24]``.
- Setup of ``SPATIAL`` into the blend: the cone behind the ``md2_k`` D pins
  equals the patched RTL's factor for every input (a SAT proof over its 60
  inputs), k = 16 whenever ``SPATIAL`` is set, and the output field shows
  15. The worst new-path slack is 33.4 ps on bit 3's unchanged path.
- The configuration gate closed in idle: the new sink sees no edge, and
  with ``SPATIAL`` constant its nets do not toggle.
