r10: the 1.25 GHz grade, first layouts
======================================

The grade lays release 1.1's RTL out again at 800 ps, in release 1.0's
outline. This run decided how: three builds on the working build folder
(commits 1d20124 to 3ff5b51, 8 threads), each read at global placement and
after the final stage, then the whole sign-off and the own checks on the one
that was kept. Releases 1.0 and 1.1 were rebuilt after each change of the
common flow files, and their routed DEFs kept their checksums
(``40803ae487321738ab8d82eedfc3925c3adc514ba8ce24bad692c2608d16cfd6`` and
``5db84386ca7b8311e1eaab8ee4d34de3c7518daf7fcb608d57e7af0ccbdd0329``).

.. image:: r10_units.png
   :width: 800

The grade's placement by unit (colours as in the release note, section Release 1.2). The pins are
release 1.0's, and the banks stand where release 1.0 has them. The placer
put the logic in the same order along the data flow as in release 1.0,
with two shifts: the fill FIFO (olive) moved east of the fill pins, to the
south edge under the notch's corner, and the command, address and
coordinate logic (blue) sits further north, next to the tile directory.
The fill ports keep 229 ps of their budget and the command ports 75 ps.

Start
-----

Release 1.1's final layout, timed at 800 ps on its own SPEF with the
grade's constraints (``make grade-start-paths``), is where the grade's time
had to be found. Slow corner, ``func``, slack in ps:

::

    setup endpoints under 100 ps of slack: u_operand 279 u_vtblend 260 u_vfilter 197 u_outq 186 u_banksched 123 u_agen 95 u_coeff 74 u_hfilter 48 u_coord 45 u_motion 34 - 31 u_fill 22 u_tiledir 18 u_cmd 2
    unit  u_motion          25    34    -62.3  cells  709.6 wires   1.5  from u_motion.md1_partial[2][2]$_DFFE_PP_/QN
    unit  u_vfilter        100   197    -56.0  cells  703.2 wires   1.7  from u_vtblend.mb_rows[17]$_DFFE_PP_/QN
    unit  u_coord            8    45    -51.2  cells  652.8 wires   2.0  from u_cmd.width_m1_q[2]$_SDFFE_PP0P_/QN
    unit  u_vtblend         80   260    -46.1  cells  716.5 wires  10.6  from u_motion.md2_k[0]$_DFFE_PP_/QN
    unit  u_hfilter         22    48    -32.0  cells  582.6 wires   4.9  from u_coeff.v2_horz_digits[33]$_DFFE_PP_/QN
    unit  -                  3    31    -24.5  cells  516.5 wires  10.9  from u_banksched.tc_q[16]$_DFFE_PP_/QN
    unit  u_outq             5   186    -21.7  cells  601.8 wires  14.3  from u_cmd.clip_low_q[3]$_SDFFE_PP0P_/QN
    bank  bank_read    setup slack    74.7  hold slack    88.0
    port  command_in   setup slack    38.9  hold slack    33.8
    port  output_in    setup slack    39.3  hold slack    48.2

247 endpoints fail, by 62.3 ps at most, all on cell delay and none through
a bank; the output range's path reads -21.7 ps, as expected from its
67.1 ps at 888.8 ps. Since release 1.1 was synthesized for 888.8 ps, the
first step was to synthesize for 800 ps and place with the flow as it was.

Three builds
------------

.. list-table::
   :header-rows: 1

   * - Build
     - Pins
     - Synthesis
     - Cells synthesized
     - Setup at placement, WNS and TNS
     - Failing at placement
     - Setup and hold, final stage
     - Kept
   * - A
     - by connectivity, as release 1.0 placed them
     - default effort
     - 34,331
     - -13.9 ps, -22.5 ps
     - 4
     - +22.6 ps, +10.9 ps
     - no: the abstract differs from release 1.0's
   * - B
     - release 1.0's, from the committed abstract
     - default effort
     - 34,331
     - -71.0 ps, -891.9 ps
     - 50
     - +16.1 ps, +11.7 ps
     - yes
   * - C
     - release 1.0's
     - high effort
     - 33,580
     - -46.8 ps, -464.7 ps
     - 
     - +14.0 ps, +11.9 ps
     - no: less setup margin after routing

Build A ran the flow exactly as release 1.0 does, with only the grade's
constraints. It met timing, but its pins came out where its own logic drew
them: the rebuilt abstract differed from the committed one in 772 lines of
pin rectangles, so the grade could not take release 1.0's spot. The flow
now takes every signal pin from ``views/carmanah_mas.lef`` when the
settings name it (``pin_abstract``), fixes it, and checks that the abstract
and the netlist have the same signal ports. Build B is that flow, and its
abstract and outline equal release 1.0's (sign-off ``rebuilt``, 7 of 7).

Build B placed worse than A (50 failing endpoints against 4), but all of
them are cell delay in the filters, the blend and the motion sum, and the
difference lies in how the placer's repair sized the logic, not in the
wires to the pins. The tree stage's repair closed them, and the final stage
kept 16.1 ps. Build C tried the synthesis tool's higher effort on B's
flow: it placed better but routed to 2.1 ps less margin, so the default
stays.

Paths by unit
-------------

Setup at the slow corner, ``func`` mode: at global placement on estimated
wires with ideal clocks, and on the final layout with the SPEF of the
views (``make grade-paths-stage PATHS_STAGE=scan_stitch``, ``make
grade-paths``). Slack in ps; failing endpoints and those within 100 ps.

.. list-table::
   :header-rows: 1

   * - Capturing unit
     - Placement: failing, within 100 ps, worst
     - Final: failing, within 100 ps, worst
     - Final worst path, cells and wires
   * - ``u_vfilter``
     - 24, 181, -71.0
     - 0, 172, +16.1
     - 613.7 and 4.3
   * - ``u_vtblend``
     - 6, 200, -51.9
     - 0, 184, +26.9
     - 573.0 and 1.4
   * - ``u_motion``
     - 12, 27, -41.2
     - 0, 25, +29.4
     - 591.5 and 1.7
   * - ``u_hfilter``
     - 8, 46, -45.1
     - 0, 39, +30.6
     - 598.5 and 2.7
   * - ``u_coord``
     - 0, 28, +7.9
     - 0, 15, +38.5
     - 604.2 and 3.0
   * - ``u_coeff``
     - 0, 19, +0.7
     - 0, 9, +92.0
     - 544.2 and 15.0
   * - ``u_outq`` (with the output range)
     - 0, 0, over +100
     - 0, 7, +85.9
     - 534.7 and 14.9
   * - other units
     - 0, 49, +62.7
     - 0, 128, +52.3
     - 

No path of the grade goes through a bank near its limit: reads from the
banks keep 113.1 ps and their address, enable and data pins 150.4 ps at the
slow corner, with the banks' typical view derated by 10% (estimates). The
same report with the banks derated by 1.45, as much as the kit's flops slow
down from the typical to the slow corner, leaves the reads 36.8 ps. At the
fast corner the worst hold is a scan link (``clip_high_q[9]`` to the shift
input of ``clip_low_q[9]``, +11.7 ps), and the banks' pins keep 21.9 ps.

::

    setup clk  slack    16.1  from u_vtblend.mb_rows[73]$_DFFE_PP_/QN (u_vtblend) to u_vfilter.v1_rows[3][0][4]$_DFFE_PP_/D (u_vfilter)
          cells 613.7, wires 4.3 (1% of the data path)
    port  command_in   setup slack    77.8  hold slack    57.1
    port  command_out  setup slack    75.2  hold slack   135.3
    port  output_in    setup slack    52.3  hold slack    59.4
    port  output_out   setup slack   111.1  hold slack    97.7
    port  fill_in      setup slack   228.8  hold slack    56.4

Threshold flavours
------------------

.. image:: r10_vt.png
   :width: 800

RVT grey-blue, LVT orange, SLVT red (``make grade-outputs``, picture
``carmanah_mas_vt.png``). Cells by flavour and leakage at the typical
corner, from the picture's table (``carmanah_mas_vt.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - RVT, LVT, SLVT
     - SLVT share
     - Leakage, nW (release 1.1)
   * - command, address and coordinate
     - 3,111, 919, 98
     - 2.4%
     - 2,612 (1,288)
   * - tile directory and scheduler
     - 6,159, 1,360, 196
     - 2.5%
     - 4,824 (3,270)
   * - operand select
     - 4,661, 1,341, 120
     - 2.0%
     - 4,219 (3,153)
   * - motion and blend
     - 2,697, 2,773, 128
     - 2.3%
     - 4,799 (3,517)
   * - filters
     - 1,618, 1,393, 44
     - 1.4%
     - 2,460 (1,500)
   * - coefficients
     - 5,970, 2,478, 140
     - 1.6%
     - 6,651 (5,206)
   * - output queue
     - 704, 27, 1
     - 0.1%
     - 192 (138)
   * - fill and credit FIFOs
     - 3,693, 121, 16
     - 0.4%
     - 1,186 (937)
   * - clock tree, clock mux and resets
     - 260, 1,171, 2
     - 0.1%
     - 3,800 (3,971)
   * - all
     - 28,891, 11,585, 746
     - 1.8%
     - 30,749 (22,986)

The release column is release 1.0's layout, which release 1.1 keeps but for
its 139 cells. SLVT cells are 1.8% of the cells and 28% of the leakage
(8.6 of 30.7 uW); LVT cells, 28% of the cells, give 56%. The grade leaks
7.8 uW more than the release, well inside the plan's budget of 50 uW. Build
A, placed with more freedom, had 1,334 SLVT cells and 36.0 uW.

Power and repair
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r09)
     - Grade (build B)
   * - own check: idle, quarter, full load (standard cells)
     - 1.474, 5.913, 15.304 mW
     - 1.655, 6.650, 17.152 mW
   * - own check: idle and quarter shares
     - 9.6%, 38.6%
     - 9.6%, 38.8%
   * - power report (extracted): idle, quarter, full load
     - 1.708, 6.290, 15.980 mW
     - 1.909, 7.071, 17.952 mW
   * - power report: idle and quarter shares
     - 10.7%, 39.4%
     - 10.6%, 39.4%
   * - sign-off power, banks included
     - 65.56 mW
     - 72.97 mW
   * - hold buffers inserted: tree, routing, final stage
     - 1,762, 1,035, 890 (release 1.0)
     - 1,554, 955, 882
   * - cells after routing, share of the rows
     - 40,956, 47.0%
     - 41,222, 47.3%

Full-load power of the cells rose by 12%, slightly more than the clock
(11%), because the faster clock's logic is larger. The quarter-load share
rose by 0.2 points in the own check and stayed at 39.4% in the report.

Sign-off
--------

The whole sign-off on build B (working build, commit 3ff5b51's layout):

::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        45 of 45 items passed, 317 s
    PASS  ir           2 of 2 items passed, 931 s
    PASS  drc          3 of 3 items passed, 1054 s
    PASS  mutants      2 of 2 items passed, 1086 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for carmanah_mas_1250: run once with --record, and commit it
    SIGNOFF FAIL carmanah_mas_1250 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

DRC alone on the same layout also passed three other draws of 55 windows
(``--seed 2`` to ``--seed 4``). Sign-off read setup +26.9 ps at the slow corner and hold +11.6 ps at the
fast one, static drop 2.20% (15.4 mV), 0 DRC violations on its draw of 55
windows, mutants 30 of 30 and 20 of 20, coverage 100% of lines and 99.76%
of branches, throughput 87.8% and latency 17 cycles at 800 ps. The record
check failed only because the grade had no row yet. Its own checks:

::

    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 580-581 flops, 0 bits wrong
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.8% (at most 40%) of full load; standard cells 1.6551, 6.6502, 17.1521 mW
    netlist_shares: PASS gated flops 8952 of 9303 (96.2%, at least 90%), SLVT cells 746 of 41222 (1.8%, at most 28%)

What failed on the way
----------------------

- Build A's abstract differed from release 1.0's (above).
- The pictures drew no pins for build B, whose pins are fixed, not placed;
  the picture script now reads both.
- The design file that the grade's sign-off read named release 1.0's
  constraints as the flow's, which sign-off noted; it now names the
  grade's.
- The grade's floorplan drop run still loaded the banks at release 1.0's
  figures (review row R36). With the grade's figures and release 1.0's
  cell figure scaled to 1.25 GHz (24.8 mW) it stopped the flow at 2.57%
  against its 2.5%; with the grade's measured cells (17.9 mW) it reads
  1.86% on VDD and 2.04% on VSS. The drop run only reports, and the
  rebuilt layout kept the DEF checksum below.
- A path report run while this sign-off was running rebuilt the grade's
  stages in place, because a hand-typed make command lacked the abstract
  among the stage inputs. The layout came out identical (same final
  timing), and sign-off passed every check that it read, but the figures of
  the release come from the clean-checkout runs that follow.

The grade's routed DEF in this run has sha256
``0498401cf4e312e696f71370206f1e1ac0968f94d5aa104eabca361756ba8cb4``.
