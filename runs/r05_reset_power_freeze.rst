r05: reset crossings, clock tree power, DRC at the banks and RTL freeze
========================================================================

Run r04 left DRC rule M4.S.2 and the quarter-load power open, and a second
reading of the plan found that a reset of one clock domain reached the
other in the middle of its cycles. This run fixes all three, freezes the
RTL and the outline, and ran the whole sign-off again at commit e1fb71f
with ``--record``.

.. image:: r05_routed.png
   :width: 600

Causes and fixes
----------------

- Reset crossings. The compute clock's copy of ``frst_n`` was asserted
  asynchronously and fed the synchronous resets of the slot valid bits, the
  read windows and the fill FIFO's read side, while the compute pipeline
  kept running, and ``rst_n`` alone could drop ``fill_tready`` between
  ``fclk`` edges. RTL simulation and static timing show neither. A new
  bench assertion on the port timing of every ready and valid failed in
  the comp_reset, wrap and random runs on the RTL of r04. Each reset now
  reaches the other clock through two plain flops, each FIFO clears its
  write pointer only on its own reset come back from the reading clock,
  and the shortest reset is sixteen ``fclk`` cycles.
- DRC M4.S.2 (64 markers). The markers lay between each bank abstract's
  24 nm pin squares and the same abstract's M4 rails, 24 nm apart against
  the deck's 40 nm, not between our wires and the pins. The GDS merge
  streamed the kit's LEF abstract of the banks into the GDS, where
  sign-off judged it as drawn layout. The banks now stay empty cells, which
  sign-off takes as black boxes with their LEF pins, as the kit's memories
  have no drawn view.
- Quarter-load power (41.6% of full load). Per instance, with the activity
  of r04, the ungated clock tree drew 1.57 of the 2.33 mW of the idle run,
  and the 129-bit fill beat register another 0.13 mW, clocked whenever
  ``fill_tready`` was high. Three changes, each judged on its own:

  - ``fill_tready`` now rises only after a cycle with ``fill_tvalid`` high,
    so the beat register, whose enable stays on a flop, is not clocked while
    the fabric is quiet;
  - the tree is built from BUFx4 and BUFx8 with sink clusters of 32, in
    place of BUFx16f roots and BUFx12f leaves;
  - synthesis puts up to 64 bits behind a clock gate (243 gates against
    389), so the ungated tree has fewer sinks.

Trials
------

The clock tree was tried on the placement of r04, with r04's activity and
placement parasitics, so that only the tree changed:

.. list-table::
   :header-rows: 1

   * - Tree
     - Idle, mW
     - Quarter, mW
     - Full, mW
     - Quarter share
     - Largest register clock slew (slow)
   * - r04: root BUFx16f, BUFx4 to BUFx12f
     - 2.33
     - 6.68
     - 16.05
     - 41.6%
     - 45.7 ps
   * - root BUFx8, BUFx4 and BUFx8
     - 2.02
     - 6.40
     - 15.86
     - 40.3%
     - 38.1 ps
   * - root BUFx12f, BUFx4 and BUFx8
     - 2.12
     - 6.45
     - 15.81
     - 40.8%
     - 37.4 ps
   * - root and tree BUFx4
     - 1.93
     - 6.31
     - 15.79
     - 40.0%
     - 38.2 ps
   * - root BUFx8, BUFx4 and BUFx8, clusters of 32
     - 1.89
     - 6.14
     - 15.31
     - 40.1%
     - 49.3 ps
   * - root BUFx8, BUFx4 and BUFx8, clusters of 64
     - 1.79
     - 5.96
     - 14.96
     - 39.8%
     - 71.2 ps

Clusters of 64 were not taken, since their slew comes near sign-off's 60 ps
limit at the typical corner. On the frozen RTL the whole flow and the power
check then gave:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock gates
     - Setup after routing
     - Idle
     - Quarter
   * - 32 bits a gate
     - 389
     - +40.7 ps
     - 11.8%
     - 40.0%
   * - 64 bits a gate
     - 243
     - +46.2 ps
     - 9.8%
     - 38.8%

Results
-------

The whole sign-off passed at commit e1fb71f (``make signoff
SIGNOFF_FLAGS=--record``, 40 minutes with the flow on eight threads)::

    PASS  slack        45 of 45 items passed, 550 s
    PASS  crossings    9 of 9 items passed, 901 s
    PASS  clocks       13 of 13 items passed, 1301 s
    PASS  ir           2 of 2 items passed, 1388 s
    PASS  drc          3 of 3 items passed, 1845 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1981 s
    SIGNOFF PASS carmanah_mas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_shift: PASS 9275 of 9275 scan flops on 16 chains of 579-580 flops, 0 bits wrong
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4714, 5.9058, 15.2860 mW
    netlist_shares: PASS gated flops 8932 of 9283 (96.2%, at least 90%), SLVT cells 374 of 40817 (0.9%, at most 28%)

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup slack (sign-off, worst scene)
     - +37.2 ps
     - +33.0 ps
   * - hold slack (sign-off, worst scene)
     - +11.1 ps
     - +11.9 ps
   * - IR drop, worst rail (sign-off)
     - pass
     - 1.94%
   * - DRC markers judged
     - 64 M4.S.2
     - 0
   * - idle / quarter load, share of full load
     - 14.4% / 41.6%
     - 9.6% / 38.6%
   * - standard-cell power idle / quarter / full
     - 2.33 / 6.74 / 16.20 mW
     - 1.47 / 5.91 / 15.29 mW
   * - clock gates / gated flops
     - 392 / 96.5%
     - 243 / 96.2%
   * - cells after routing
     - 39,734
     - 40,817
   * - die bounding box
     - 201.0 by 125.6 um
     - 200.88 by 125.55 um (frozen)
   * - throughput / latency
     - 87.8% / 17 cycles
     - 87.8% / 17 cycles

Not checked, or weak
--------------------

- The sign-off's DRC runs its deck on 55 of the die's 273 windows a run.
  Two more draws on the same layout (``signoff run --only drc --seed 2``
  and ``--seed 3``) passed as well, with 25,497 stock markers in the
  second. Windows that none of the three drew were not checked.
- The banks are black boxes in the GDS. Their own layout, with the pin
  squares 24 nm from their rails, is left to the top that streams it in.
- The clock tree and clock gate trials ran on placement parasitics and on
  the activity of r04; only the last run's figures come from the sign-off
  flow and the power check on the final layout.
- The port-timing assertion lets an output change up to 0.1 ns after its
  clock edge, so a reset that falls within 0.1 ns after an edge would not
  show a missing flop. Near two close compute resets the bench allows two
  restarts, so an extra restart there would not be caught.
- Mutants 13, 24, 101 and 106 survived this run. After it, a section of
  the peak run (fills under reads on every bank) caught 24, 101 and 106
  (commit 763327a, in a sign-off run of the bench, coverage, mutants and
  gate-level simulation alone). Mutant 13 holds one bank's test-mode
  disable off: in functional mode the logic is the same, in test mode it
  only turns unknown read data into real data, and after the reset that
  must follow scan every slot is refilled before a pixel reads it.
