r16: where release 1.1 spends its power, hold buffers and area
==============================================================

This run reads release 1.1's layout as released (the clean build of run r15,
commit 4cd796e) with the locked testbench of release 1.3. Nothing was built
or changed. ``make recovery-report`` (commit 60657b6) summed each cell's
power from the own check's activity, once on placement estimates and once on
the extracted typical SPEF, and ``make hold-pairs`` (commit 8ef4b31) paired
the flow's fast-corner hold slack with sign-off's end by end.

Power
-----

The report's totals equal the figures on record:

::

    parasitics run         cells sum    session  reference      off
    estimate   idle           1.4739     1.4736     1.4736    0.02%
    estimate   quarter        5.9132     5.9126     5.9126    0.01%
    estimate   workload      15.3045    15.3039    15.3039    0.00%
    extracted  idle           1.7088     1.7084     1.7080    0.04%
    extracted  quarter        6.2906     6.2900     6.2900    0.01%
    extracted  workload      15.9808    15.9801    15.9800    0.00%

The quarter-load excess over idle plus a quarter of the dynamic part is
0.98 mW on estimates and 1.01 mW extracted. By unit (extracted): tile
directory and scheduler +0.458 mW (setup repair buffers 0.188, registers
0.099, other logic 0.098, hold buffers 0.073), fill and credit FIFOs
+0.246 mW, clock tree +0.183 mW, motion and blend +0.180 mW, operand select
+0.145 mW, coefficients -0.229 mW.

A count of each clock gate's enabled edges in the own check's activity
(run r17's first layout) shows why. Every pipeline gate opens 4,096 times in
the quarter run's 16,099 cycles, once for each word, while the fill FIFO's
write gates open 3,528 times against 4,758 in the workload run's 19,483
cycles. The fill path works at nearly the same rate in both runs, so its
power is nearly the same in both.

Hold buffers
------------

::

    Hold buffers by stage
      present after cts          1762
      added at route             1035
      added at final              890

                              fails at 0 without   under 10 ps without   meets 10 ps without   total
    scan, same gate                            2                    16                     4      22
    scan, other gate                         298                  1542                   721    2561
    functional D                             490                    83                    71     644
    functional other                         327                    57                    76     460
    total                                   1117                  1698                   872    3687

The second column is an estimate: an end's worst fast-corner hold slack less
the delays of the hold buffers on it, with the wires as they are. The report's
fast-corner slacks equal sign-off's within 1 ps on 3,407 of 3,409 served ends.

Hold pairs
----------

::

    mode   ends   paired  worst_flow  worst_signoff  diff_max  diff_p99  diff_min  near_margin  diff_max_near
    func    19312  19312      12.05         11.87     10.00      3.68    -29.67        8218           3.03
    shift   28864  28864      12.05         11.87     10.00      6.98    -18.62        8355           3.03
    largest optimism: func u_vfilter.v2_cols[19]$_DFFE_PP_/D flow 85.60 sign-off 75.60 ps

``diff`` is the flow's slack less sign-off's, and "near" counts the ends under
30 ps in the flow. On those the flow was at most 3.03 ps optimistic
(``u_operand.os_py[3]``, a scan input); the 10 ps differences lie on ends with
over 80 ps to spare. The margin of the plan is therefore 4 ps.

Area
----

::

                  flops   clock gates  clock buffers  hold buffers  setup repair  inverters  other logic    total
    um2          3393.7          64.0          158.5         288.8         166.3      225.6       2480.2   6777.2
    cells          9303           244           1319          3687          1996       4958        19449    40956

Not checked here: the report reads one layout; the buffers' classes rest
on the estimate above, not on a layout with the buffers taken out.
