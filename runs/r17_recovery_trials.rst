r17: trial layouts of the recovery
==================================

Each trial is release 1.1's patched RTL synthesized and laid out again in
release 1.0's outline and abstract, through the final stage, with the own
checks' power run on the final netlist (placement estimates, locked
testbench). The trials ran at four threads each, side by side, from commits
2b631d3 to 776b9e5 with the working tree's settings; a trial's settings file
is ``flow/settings_lp.tcl`` of its time with the changes in the table. The
recovered layout itself (run r18) ran at the flow's eight threads, so its
placement differs from the trials'.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before it
     - Setup, hold (flow, ps)
     - Hold buffers
     - Clock buffers, gates
     - Area, um2
     - Idle, quarter, full (mW)
   * - ctl
     - release settings on the new synthesis
     - +30.1, +11.6
     - 3,549
     - 1,181, 244
     - 6,764.3
     - 1.573, 5.986, 15.321
   * - lp1
     - hold margin 4 ps, final stage only, delay cells
     - +29.5, +6.3
     - 1,489
     - 1,181, 244
     - 6,580.4
     - 1.572, 5.893, 15.129
   * - r40, r70
     - lp1 with power recovery at the tree stage, 40 or 70 ps kept
     - +30.5, +6.3
     - 1,505, 1,502
     - 1,181, 244
     - 6,581.4, 6,581.2
     - 1.572, 5.893, 15.130
   * - d60, d100
     - lp1 with sink clusters up to 60 or 100 um across
     - +42.0, +30.2
     - 1,504, 1,598
     - 1,176, 1,170
     - 6,584.2, 6,604.4
     - 1.573, 5.901, 15.172 and 1.524, 5.858, 15.112
   * - s60
     - lp1 with a skew limit of 60 ps
     - +29.5, +6.3
     - 1,489
     - 1,181, 244
     - 6,580.4
     - 1.572, 5.893, 15.129
   * - g1
     - lp1 with scan chains ordered by clock gate
     - +15.5, +7.3
     - 603
     - 1,167, 244
     - 6,534.1
     - 1.504, 5.849, 15.130
   * - m128
     - lp1 with clock gates of up to 128 bits
     - +29.3, +7.7
     - 1,654
     - 1,032, 207
     - 6,546.8
     - 1.444, 5.735, 14.850
   * - c9m
     - g1 and m128, leaf capacitance at 90% of the limit, final setup margin 25 ps
     - +26.3, +7.7
     - 570
     - 1,047, 207
     - 6,482.9
     - 1.489, 5.808, 14.953
   * - sl50, sl60
     - g1 and m128 with leaves aiming at 50 or 60 ps, final setup margin 25 ps
     - +31.3, +7.5 and +26.6, +6.9
     - 418, 435
     - 899, 918
     - 6,448.8, 6,445.7
     - 1.421, 5.659, 14.659 and 1.385, 5.621, 14.604
   * - b256
     - sl60 with clock gates of up to 256 bits
     - +27.2, +9.8
     - 630
     - 855, 193
     - 6,457.9
     - 1.448, 5.681, 14.676
   * - s70, s70b
     - sl60 with leaves at 70 ps, and with 256-bit gates too
     - +27.0, +8.4 and +26.9, +9.5
     - 555, 716
     - 900 and 781, 207 and 193
     - 6,445.4, 6,449.6
     - 1.357, 5.588, 14.568 and 1.301, 5.517, 14.462
   * - gp
     - sl60 with the gating patch for the ungated registers
     - +25.9, +8.7
     - 431
     - 896, 212
     - 6,475.2
     - 1.380, 5.636, 14.665

What the trials decided:

- Hold. The margin, the final stage alone and the delay cells took the hold
  buffers from 3,549 to 1,489 (lp1), and ordering the chains by clock gate to
  603 (g1). Their power is small either way: 0.19 mW at full load from ctl to
  lp1, and g1 equals lp1 at full load.
- Power recovery at the tree stage did nothing. The repair first closed the
  setup margin it was given and then took itself back ("it saved no area, or
  it cost slack").
- The tree builder's clusters are bound by its slew aim (37.5 ps at the slow
  corner), not by their span (d60, d100) or by the cells' capacitance (c9m).
  A 60 ps aim halved the sinks' share of leaf buffers and cut 0.35 mW at full
  load (c9m to sl60). The skew limit was never the bound (s60).
- Clock gates of 128 bits cut 37 gates and 0.28 mW (lp1 to m128). 256 bits
  (b256) gave no more within the spread of the runs, about 0.07 mW.
- A 70 ps aim gained a further 0.04 to 0.14 mW, but the largest slew at a
  register reached 67.8 to 68.8 ps at the slow corner and the skew of s70b
  47.8 ps, so the recovered layout keeps 60 ps and 128 bits.
- The gating patch (commit 7fe934f) gave explicit load enables to the
  registers that no gate covered. Synthesis gated 28 more flops (8,980 of
  9,303), since it keeps registers whose enable is folded with the
  synchronous reset ungated, and the layout drew 0.06 mW more than sl60,
  within the spread. It was withdrawn (commit 776b9e5).
- No trial came near 14.08 mW at full load or 37% at quarter load. The
  quarter share fell from 39.1% (ctl) to 38.1% (s70b) as the idle floor fell.

Failed on the way: three trials started at once raced on release 1.1's
patched copy and one stopped on a patch applied twice; three others stopped
on a setting read before it was defined. Each was run again.
