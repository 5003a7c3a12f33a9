r18: the recovered layout, built, signed off and recorded
=========================================================

This run built the recovered layout (``make lp-final lp-outputs
lp-views-commit lp-checks``) at the flow's eight threads from commits
5b8edaa and ad637d2, and signed it off with ``--record`` (commit 610fe01
holds the row). Its settings are those of ``flow/settings_lp.tcl``: hold
margin 4 ps on the final layout alone with the kit's delay cells, a hold
trim with a 1 ps guard in up to three passes, chains ordered by clock gate,
leaves aiming at 60 ps, clock gates of up to 128 bits, a final setup aim of
25 ps, and 490 spare cells in 35 groups.

Sign-off
--------

::

    SIGNOFF PASS carmanah_mas_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  goals        6 of 6 items passed
    figures: setup_slack_ns=0.0393 hold_slack_ns=0.005139 cell_area_um2=6489.8 power_mw=64.818

The worst hold end is a bank pin (``we_in`` of ``g_large_bank[3]``, review
R49). The registers' clock slew reads 40.9 ps at the typical corner
(limit 60 ps), and the drop 1.89% (13.2 mV). The floorplan's own drop run,
with the cells at 15.2 mW, reads 1.58% on VDD and 1.84% on VSS.

Hold trim and pairs
-------------------

::

    pass 1: hold buffers 394, taken out 158
    pass 1: hold buffers after the repair 236
    pass 2: hold buffers 236, taken out 10
    pass 2: hold buffers after the repair 226
    pass 3: hold buffers 226, taken out 1
    pass 3: hold buffers after the repair 225

    make hold-pairs PAIRS_LAYOUT=build/carmanah_mas_lp/final/carmanah_mas.odb PAIRS_SIGNOFF=build/signoff/carmanah_mas_lp PAIRS_MARGIN=4
    mode   ends   paired  worst_flow  worst_signoff  diff_max  diff_p99  diff_min  near_margin  diff_max_near
    func    19275  19275       6.41          5.14      7.65      4.29    -24.66        3962           3.96
    shift   28790  28790       6.41          5.14      8.04      6.61    -10.59        4028           3.96

On the ends within 20 ps of the margin the flow is at most 3.96 ps
optimistic, under the 4 ps margin, and sign-off's worst hold is +5.1 ps.

Own checks
----------

::

    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.5% (at most 40%) of full load; standard cells 1.4077, 5.6529, 14.6700 mW
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 580-581 flops, 0 bits wrong, 35 spare flops left out
    netlist_shares: PASS gated flops 8952 of 9303 (96.2%, at least 90%), SLVT cells 670 of 36913 (1.8%, at most 28%), 490 spare cells left out
    spare_cells: PASS 35 groups, 490 spare cells (...), 53.1 um2 = 0.82% of 6436.8 um2 of standard cells (at most 1.5%), farthest cell 22.36 um from a group's centre (at most 25 um)
    hold_buffers: FAIL 225 hold buffers (at most 1800), 222 of them needed at the 4 ps margin, ...; 3 not needed: hold4196 (5.6 ps without it), hold4192 (4.9 ps without it), hold4189 (4.4 ps without it)
    recovery_targets: FAIL full load 14.67 mW own (at most 14.080), 15.31 mW extracted (at most 14.70); quarter 38.5% own, 39.2% extracted (at most 37.0%); idle 9.6% own, 10.6% extracted (at most 15%); area 6436.8 um2 without 490 spare cells (at most 6574)

The two misses stand in ``signoff/pending``. The three hold buffers keep
their ends 4.4 to 5.6 ps without them in the check's estimate (fast corner
alone, the views' SPEF), where the flow's trim, timing both corners in one
session, read them under its 5 ps.

Before and after
----------------

``make recovery-report`` on the recovered layout, against run r16 (extracted
typical SPEF, mW, and um2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r16)
     - Recovered (r18)
   * - idle, quarter, full load, extracted
     - 1.709, 6.290, 15.981
     - 1.617, 5.995, 15.309
   * - idle, quarter, full load, own check
     - 1.474, 5.913, 15.304
     - 1.408, 5.653, 14.670
   * - clock network at full load
     - 3.442
     - 2.847
   * - registers at full load
     - 5.845
     - 5.873
   * - hold buffers at full load
     - 0.355
     - 0.010
   * - setup repair buffers at full load
     - 1.286
     - 1.433
   * - other logic at full load
     - 5.052
     - 5.146
   * - quarter-load excess
     - 1.014
     - 0.955
   * - hold buffers (cts, route, final)
     - 3,687 (1,762, 1,035, 890)
     - 225 (1, 0, 224)
   * - hold buffers on scan links between gates
     - 2,561
     - 18
   * - cell area without spare cells
     - 6,777.2
     - 6,436.8
   * - flops, clock gates, clock buffers, hold buffers, setup repair, inverters, other logic
     - 3,393.7, 64.0, 158.5, 288.8, 166.3, 225.6, 2,480.2
     - 3,405.8, 54.3, 114.0, 19.7, 176.6, 239.4, 2,480.1 (the spare cells' 53.1 among them)
   * - setup and hold in sign-off
     - +33.0, +11.9 ps
     - +39.3, +5.1 ps

.. list-table:: By unit, extracted, mW at quarter and full load, and cell area in um2
   :header-rows: 1

   * - Unit
     - Quarter, r16
     - Quarter, r18
     - Full, r16
     - Full, r18
     - Area, r16
     - Area, r18
   * - command, address and coordinate
     - 0.180
     - 0.201
     - 0.610
     - 0.663
     - 534.8
     - 539.1
   * - tile directory and scheduler
     - 1.416
     - 1.397
     - 2.882
     - 2.770
     - 1,145.8
     - 1,066.1
   * - operand select
     - 0.625
     - 0.628
     - 1.909
     - 1.961
     - 990.1
     - 992.3
   * - motion and blend
     - 0.931
     - 0.935
     - 2.980
     - 2.986
     - 828.5
     - 769.1
   * - filters
     - 0.440
     - 0.440
     - 1.616
     - 1.583
     - 467.6
     - 447.3
   * - coefficients
     - 0.333
     - 0.329
     - 1.958
     - 1.947
     - 1,692.8
     - 1,625.6
   * - output queue
     - 0.062
     - 0.069
     - 0.182
     - 0.203
     - 157.9
     - 161.0
   * - fill and credit FIFOs
     - 0.480
     - 0.442
     - 0.529
     - 0.485
     - 730.7
     - 660.8
   * - clock tree, clock mux and resets
     - 1.823
     - 1.554
     - 3.315
     - 2.712
     - 227.9
     - 173.9
   * - spare cells and cells of no unit
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 1.2
     - 54.6

The clock network gave most of the saving (0.60 mW at full load), the hold
buffers 0.35 mW; the setup repair buffers drew 0.15 mW more. The hold cell
left at ``cts`` is one that the setup repair put on a bank pin.

Not checked here: the hold check's estimate takes the wires as they are;
the banks' timing and power rest on their typical view. Failed on the way:
a first trim that re-read the constraints after the repair doubled the
port delays and added 511 buffers (setup -147 ps on the routed layout); the
trim no longer re-reads them.
