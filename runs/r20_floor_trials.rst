r20: the idle floor and trial layouts with gates ahead of the leaf gates
========================================================================

Release 1.4's recovered layout (run r18) was split at its clock gates by
``scripts/floor_report.py``, on the recovery report's power sessions and
the power check's activity (commit e8a1fdb). Two trial layouts followed
at the flow's eight threads, each with the patch ``lp/clock_gates.patch``
applied after the ECO's.

Where the floor went
--------------------

Extracted typical SPEF, mW (the own check's placement estimates in the
specification's table):

.. list-table::
   :header-rows: 1

   * - Group
     - Idle
     - Quarter
     - Full
   * - trunk (103 buffers, the clock multiplexer)
     - 0.866
     - 0.866
     - 0.866
   * - clock gates (207)
     - 0.088
     - 0.113
     - 0.147
   * - leaf buffers (807)
     - 0.004
     - 0.557
     - 1.680
   * - flops behind gates (8,952)
     - 0.017
     - 1.782
     - 5.355
   * - ungated flops (351)
     - 0.464
     - 0.479
     - 0.509
   * - other logic and leakage
     - 0.179
     - 2.199
     - 6.752

Shared among the sinks below each trunk buffer, the coefficient tables took
0.27 mW of the trunk in idle (0.17 mW for their 64 gates, 0.09 mW for their
64 ungated written bits), the bank scheduler 0.13 mW, the tile directory
0.09 mW, the fill and credit FIFOs 0.15 mW, the output queue 0.04 mW. The
gates of the storage units were open in 0% to 12% of the workload's
cycles, the pipeline's in 84%.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup, hold (flow, ps)
     - Hold buffers
     - Idle, quarter, full, own (mW)
     - Idle, quarter, full, extracted (mW)
   * - r18
     - release 1.4
     - +31.5, +6.4
     - 225
     - 1.408, 5.653, 14.670
     - 1.617, 5.995, 15.309
   * - t1
     - the five gates, placed where global placement left them
     - +31.3, +5.6
     - 352
     - not measured
     - not measured
   * - t2
     - t1 with each new gate moved to the centre of the registers below it
       before the tree
     - +28.9, +7.0
     - 346
     - 0.872, 5.168, 14.340
     - 1.046, 5.483, 14.971

t1's build was taken over by t2 when the placement setting went in, so its
power was not measured. On t2 the quarter share is 36.0% in the own check
and 36.6% extracted (idle 6.1% and 7.0%), against 38.5% and 39.2% on r18.
The idle floor fell by 0.54 mW (own) and 0.57 mW (extracted), close to the
plan's 0.55 and 0.63 mW; full load fell by 0.33 and 0.34 mW against the
plan's 0.49 and 0.56 mW, since the hold repair added 121 buffers. Area
6,455.2 um2 without the spare cells. The new gates moved 8.8 to 49.7 um to
the centres of their registers (the configuration gate most).

Sign-off's ``slack``, ``clocks`` and ``electrical`` checks on t2 (``--only``,
its own output folder) passed: 45 of 45, 13 of 13 and 13 of 13. Its worst
hold was +3.64 ps at the fast corner, on the write enable of small bank 3.

Enable slack and crossing branches (t2)
---------------------------------------

``make lp-enable-slack`` at the slow corner, the flow's extraction, ps:

.. list-table::
   :header-rows: 1

   * - Object
     - Enable
     - Leaving the branch
     - Entering the branch
   * - ``u_coeff.u_table_gate``
     - +366.8
     - +215.4 (tables into the vertical lookup)
     - +720.1
   * - ``u_tiledir.u_slot_gate``
     - +179.7 (from ``pass_read_q`` through ``tc_last``)
     - +87.7 (``retired_q`` into a leaf gate's enable)
     - +113.1
   * - ``u_cmd.u_config_gate``
     - +282.2
     - +30.2 (``width_m1_q`` into the coordinate decode)
     - +298.6
   * - ``u_outq.u_ring_gate``
     - +456.1
     - +315.4 (ring into ``out_data``)
     - +102.7
   * - ``u_fill.u_word_gate``
     - +736.5
     - +250.5
     - +896.6

Every leaf gate's enable kept +68.3 ps. The stall path, from the tags
(now below the slot gate) to the registered stall, kept +172.7 ps, and to
the leaf gates' enables +95.0 ps. The ports that feed enables kept
``cmd_valid`` +118.6 ps and ``out_ready`` +94.4 ps into leaf gates, and
``fill_tvalid`` +211.3 ps into its ready register; no new gate reads a
port. The fill words' clock arrives 144.5 ps after the edge against the
write pointer's 90.7 ps, which the pointer's two compute edges cover.

Hold margin
-----------

``make hold-pairs`` on t2 against its sign-off (``PAIRS_MARGIN=4``): the
flow read the ends within 20 ps of the margin at most 7.02 ps more
optimistic than sign-off (``addr_in[4]`` of small bank 3), and 7.27 ps on
the ends under 28.3 ps (``wd_in[2]`` of the same bank). Away from the
banks the difference stayed under 2 ps. With 1 ps for the hold goal the
margin is 8.3 ps. The hold-buffer check at 4 ps, timed as the trim times
(``flow/scripts/hold_session.tcl``), found 337 of t2's 346 buffers needed
and 9 not: 8 keep their end 4.4 to 4.7 ps without them, inside the trim's
1 ps guard, and one (``hold4935``, on ``scan_en`` into a scan flop's SE
pin) lies on no hold path in either mode. The recorded layout therefore
takes the 8.3 ps margin, no guard, and a trim that also takes out buffers
on no hold path.

Review
------

The plan's review (F5 to F12 in the review table) worked each domain's
reset alone, scan shift and capture, configuration and coefficient writes,
the first command and fill after a long idle time, the stall path and the
branches' timing through the patch and t2. It found no transfer that
moves. Its finding F8 narrowed the configuration gate's enable to the
write types in CD before the recorded layout.

Not run on the trials: the views' other checks, DRC and LVS.
