r06: the locked outline, the L abstract and the views from a clean checkout
==========================================================================

The specification's limits now hold the frozen outline as a goal (die area
at most 25,221 um²). This run builds the block at commit 99cb31b from a
clean checkout, with an empty build folder, through every stage to the GDS
and the hand-off views, and runs the whole sign-off with ``--record`` and
the own checks on that layout (``make signoff SIGNOFF_FLAGS=--record``,
28 minutes on 8 threads for the flow and 6 sign-off jobs).

Since run r05 the abstract leaves the north-east notch free, an outline
DEF gives the chip the L, the views gained shift-mode timing models, a
power report and the capture mask, and the abstract, outline and models
are kept in ``views/``, which sign-off now compares with the rebuilt ones.
The RTL and the flow settings that shape the layout did not change, and
the routed DEF of this run is identical to that of the working build
(same checksum), so the flow repeats exactly at eight threads.

.. image:: r06_units.png
   :width: 800

The placement above (``make unit-picture``) shows the cells coloured by
unit, without wires: command, address and coordinate in blue, tile
directory and scheduler orange, operand select green, motion and blend
red, filters purple, coefficients brown, output queue pink, fill and
credit FIFOs olive, clock tree and resets dark grey. The banks are the grey
boxes, the signal pins black marks on the edges, and the hatched corner is
the free notch.

The placement follows the data flow. Fill beats enter on the south edge,
and the fill FIFO sits above them in the middle of the south band, from
where its words rise into the two bank rows of the west arm. The tile
directory and bank scheduler fill the channel at the notch corner and
between the bank columns, and operand select sits between and below the
banks, where the read data comes out. The pixel path then turns south:
motion detection and the blend lie in the south-west under the banks, the
vertical filter along the south edge, and from there the path runs east
under the notch through the coefficient tables to the horizontal filter
and the output queue, which sit against the east edge next to the output
pins. The command decoder, address generator and coordinates lie in the
middle of the south band, a third of the width away from the command pins
on the west edge: the placer drew them towards the fill and scheduler
logic that they feed, so the command inputs travel 60 to 110 um, within
their budget (see below).

Sign-off
--------

::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        45 of 45 items passed, 408 s
    PASS  ir           2 of 2 items passed, 905 s
    PASS  drc          3 of 3 items passed, 1093 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1142 s
            note: survivor 13 (all): rtl/cm_bank_ram.sv:18: u_banksched.g_large_bank[0].u_bank.test_mode stuck at 0 ...
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS carmanah_mas: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    scan_shift: PASS 9275 of 9275 scan flops on 16 chains of 579-580 flops, 0 bits wrong
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4714, 5.9058, 15.2860 mW
    netlist_shares: PASS gated flops 8932 of 9283 (96.2%, at least 90%), SLVT cells 374 of 40817 (0.9%, at most 28%)

The goals item gives the die area as 25,220 um² against at most 25,221.
The lock check was not applicable in the clean checkout, which had no
locked limits beside it; in the working checkout ``signoff run
signoff/carmanah_mas.toml --only lock`` passes (2 of 2). Every figure
equals that of run r05, and ``runs/signoff.csv`` did not change.

Mutant 13 survived this run (29 of 30, and 20 of 20 in control logic). The
testbench's test-mode renders, added after the run at commit e13e122,
catch it: a sign-off run of the bench, coverage and mutants alone at that
commit caught 30 of 30 and 20 of 20, with coverage unchanged at 100% of
lines and 99.75% of branches.

Timing
------

Worst paths on the layout of this run, with the SPEF of the views, one
corner a session (``make paths``). Sign-off's slack check reads setup
+33.0 ps at the slow corner and hold +11.9 ps at the fast corner; the
flow's timer reads 6.5 ps less setup margin on the same path. The split
into cells and wires covers the data path after the launching register's
clock-to-output, and counts the wire's load on a driver as cell delay.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack, ps
     - Path
     - Cells / wires, ps
   * - func, slow
     - setup ``clk``
     - 26.5
     - ``u_motion.md1_partial[2][2]`` to ``u_motion.md2_k[3]``: the motion
       sum's second stage, no macro
     - 709.6 / 1.5
   * - func, slow
     - setup ``fclk``
     - 145.7
     - ``fill_tvalid`` to ``u_credit.credit_data_q[6]``
     - 310.6 / 3.1
   * - func, fast
     - hold ``clk``
     - 12.0
     - scan link ``u_vtblend.md2_py[2]`` to the SI of ``u_vtblend.md2_py[1]``
     - 0.0 / 0.1
   * - func, fast
     - hold ``fclk``
     - 12.3
     - scan link ``u_credit.credit_data_q[0]`` to the SI of
       ``u_credit.credit_data_q[2]``
     - 0.0 / 0.1
   * - shift, slow
     - setup ``clk``
     - 5,459.8
     - ``rst_n`` to ``cmd_ready``, through the reset bypass
     - 423.6 / 36.1
   * - shift, fast
     - hold ``clk``
     - 12.0
     - the same scan link as in func
     - 0.0 / 0.1

The worst hold paths of both modes are scan links, since the ASAP7 scan
flop checks its SI input whatever the scan enable; the functional D paths
are all above them. At the fast corner no setup endpoint lies within
100 ps of failing. At the slow corner 304 do: 122 in the vertical filter,
103 in the temporal blend, 26 in the horizontal filter, 25 in the motion
detector, and 28 in the coordinate, address, fill and scheduler logic.

Margins: ``clk`` keeps 26.5 ps of its 888.8 ps (3.0%) for setup at the
slow corner and 12.0 ps for hold at the fast one; ``fclk`` keeps
145.7 ps of its 1,250 ps (11.7%) and 12.3 ps. If the clock had to go up,
the first change would be threshold voltage: only 0.9% of the cells are
SLVT, and swapping the near-critical paths of the filters, the blend and
the motion detector would buy several percent without touching the
layout's shape. Beyond that the motion sum (``md1_partial`` to ``md2_k``,
all cell delay) and the vertical filter's accumulation would each need one
more pipeline stage, which moves the command latency from 17 cycles
towards its bound of 19.

Port slack against the budgets of the functional constraints, which give
the outside the stated share of the period and the block the rest:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside, ps
     - Setup slack, slow
     - Hold slack, slow
     - Hold slack, fast
   * - command in (``cmd_valid``, ``cmd_data``)
     - 355
     - 129.0
     - 35.7
     - 15.6
   * - command out (``cmd_ready``)
     - 355
     - 135.2
     - 174.1
     - 83.3
   * - output in (``out_ready``)
     - 400
     - 126.7
     - 51.8
     - 19.5
   * - output out (``out_valid``, ``out_data``)
     - 400
     - 195.1
     - 101.6
     - 45.1
   * - fill in (``fill_*``)
     - 680
     - 145.7
     - 77.4
     - 29.2
   * - fill out (``fill_tready``)
     - 680
     - 251.7
     - 120.0
     - 57.3
   * - credits out (``crd_*``)
     - 680
     - 248.7
     - 78.1
     - 35.5
   * - scan in, functional mode
     - 178
     - 423.9
     - 52.1
     - 21.6
   * - scan out, functional mode
     - 178
     - 298.3
     - 72.3
     - 30.9

In the shift mode every port has at least 5,459 ps of setup slack against
its 2,000 ps budget and at least 15.4 ps of hold slack at the fast corner.

Power
-----

The new power report of the views (typical corner, extracted parasitics,
activity of the bench on the final netlist) gives 1.71, 6.28 and 15.96 mW
of standard cells for the idle, quarter and workload runs, and 41.25 mW in
all at full load with the banks. The integration notes give the table and
reconcile it with sign-off's 65.54 mW. On these extracted figures the
quarter-load share is 39.4%, against 38.6% in the own check, which
estimates wires from the placement: the margin to the 40% limit is small.

Not checked, or weak
--------------------

- DRC ran on 55 of 273 windows, as in every run.
- The banks are black boxes in the GDS; their abstract's pin squares stand
  24 nm from their own rails (deck 40 nm), for the top to judge.
- The timing models carry no derates and leave out exceptions that end
  inside the block.
