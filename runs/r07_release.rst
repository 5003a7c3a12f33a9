r07: release 1.0
================

The release run of Carmanah-MAS 1.0, at commit 898a6f8 (tag ``v1.0``): a
clean checkout with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release``, every stage to the GDS and the hand-off views,
then the whole sign-off with the release bars and the own checks on that
layout (25 minutes; 8 threads for the flow, 6 sign-off jobs).

The first attempt asked for ``--release --record`` together, and sign-off
refused the pair ("CI and releases compare figures with the record; write
it in a run of your own") after the flow and the own checks had passed.
The record had been written by run r06 with ``--record``, so the release
run was started again from an empty build folder with ``--release`` alone,
and its record check compared every figure with ``runs/signoff.csv``.

Since run r06 the testbench gained the test-mode renders of the config run
(commit e13e122), and the documents changed. The routed DEF has the same
checksum as in run r06, and so has the placement picture below.

.. image:: r07_units.png
   :width: 800

Sign-off
--------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 176 s
    PASS  placement    4 of 4 items passed, 282 s
    PASS  crossings    9 of 9 items passed, 300 s
    PASS  grid         7 of 7 items passed, 368 s
    PASS  parasitics   3 of 3 items passed, 418 s
    PASS  electrical   13 of 13 items passed, 419 s
    PASS  slack        45 of 45 items passed, 420 s
    PASS  corners      11 of 11 items passed, 420 s
    PASS  rtl          7 of 7 items passed, 459 s
    PASS  routing      6 of 6 items passed, 568 s
    PASS  bench        16 of 16 items passed, 613 s
    PASS  power        4 of 4 items passed, 728 s
    PASS  macros       11 of 11 items passed, 730 s
    PASS  constrained  19 of 19 items passed, 732 s
    PASS  clocks       13 of 13 items passed, 732 s
    PASS  exceptions   3 of 3 items passed, 732 s
    PASS  sdc          23 of 23 items passed, 732 s
    PASS  coverage     3 of 3 items passed, 733 s
    PASS  ir           2 of 2 items passed, 825 s
    PASS  gatesim      24 of 24 items passed, 854 s
    PASS  drc          3 of 3 items passed, 912 s
    PASS  mutants      2 of 2 items passed, 946 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS carmanah_mas: 30 passed; not applicable: frozen, antenna, levels, faults
    scan_shift: PASS 9275 of 9275 scan flops on 16 chains of 579-580 flops, 0 bits wrong
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4714, 5.9058, 15.2860 mW
    netlist_shares: PASS gated flops 8932 of 9283 (96.2%, at least 90%), SLVT cells 374 of 40817 (0.9%, at most 28%)

The mutants check's report (``report.json``) gives 30 of 30 mutants
caught, and 20 of 20 in control logic, with no survivor. The figures are
those of run r06: setup +33.0 ps and hold +11.9 ps, die area 25,220 um²,
40,817 routed cells, wire length 270,440 um, 65.54 mW in sign-off's power
check, IR drop 1.94% (13.6 mV), throughput 87.8%, latency 17 cycles,
coverage 100% of lines and 99.75% of branches. The layout is the same, so
the worst paths and port slacks given for run r06 apply to it.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
   * - ``carmanah_mas.gds``
     - 72,865,594
   * - ``carmanah_mas.lef``
     - 44,631
   * - ``carmanah_mas_outline.def``
     - 291
   * - ``carmanah_mas.v``
     - 5,237,871
   * - ``carmanah_mas_pg.v``
     - 23,711,646
   * - ``carmanah_mas_{slow,typical,fast}.spef``
     - 45,623,903 to 45,623,948 each
   * - ``carmanah_mas_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 678,383, 674,169, 668,768
   * - ``carmanah_mas_shift_slow.lib``, ``_shift_fast.lib``
     - 702,159, 688,445
   * - ``carmanah_mas_func.sdc``, ``carmanah_mas_shift.sdc``
     - 7,227, 1,864
   * - ``carmanah_mas_power.txt``
     - 1,983
   * - ``carmanah_mas_capture_mask.txt``
     - 140,667

The views check passed (same ports, the frozen L with a free notch, nine
arcs ordered), both of its bad cases were refused, and the rebuilt check
found the abstract, the outline and the five models equal to ``views/``.
The power report equals that of run r06.

Not checked, or weak
--------------------

- DRC ran on 55 of 273 windows. After the release run, DRC alone ran six
  more times on the same layout with ``--seed 4`` to ``--seed 9`` (each
  ``signoff run ... --only drc --seed N`` into its own folder): each drew 55
  windows and passed. The draws are random and may overlap, so some
  windows may not have been drawn by any run.
- The banks are black boxes in the GDS and have typical models only.
- ``frozen`` is not applicable: the configuration freezes no earlier
  database, so sign-off does not compare this layout with an older one;
  the checksum comparison above is the project's own.
