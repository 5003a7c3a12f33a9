r24: release 1.6's metal layout, recorded
=========================================

The metal layout of run r23, unchanged, signed off with ``--record`` at
commit e9d07c3's working tree (``signoff run
signoff/carmanah_mas_metal.toml -j 6 --record``), which wrote its row of
``runs/signoff.csv``. Final DEF sha256
``3cda5f3e0d640f8e1e0621399a7885136f2c8db2a28bf4114d3e123ee5246dff``, the
DEF of run r23.

.. code-block:: text

    PASS  frozen       17 of 17 items passed
            note: clock_tree: frozen.except allows 1 changes
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carmanah_mas_metal: 30 passed; not applicable: antenna, levels, faults, record

Sign-off lines:

.. code-block:: text

    setup/func/SS 0.037971 ns, u_operand.os_qline[50] to u_motion.md1_partial[0][9]
    hold/func/FF 0.00596 ns, hold/shift/FF 0.004555 ns, cmd_data[1] to u_cmd.q_entry0_q[1]
    slew/func/SS worst 0.1927 ns (at most 0.32); drop/VDD 1.2766 %, drop/VSS 1.8914 % (at most 3)
    frozen: base_layers, ports, pins, pin_order, outline, clock_tree 0 changes; layers V5 to Pad 0 changes
    lines 100 % (1006 of 1006), branches 99.759 % (414 of 415), mutants 30 of 30 and 20 of 20
    figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 16,
      cell_area_um2 6497.1, power_mw 64.302, bench_throughput_pct 87.8, bench_cmd_latency_cycles 17

Against release 1.5 (run r21): setup +38.0 against +37.8 ps on the same
path, hold in shift +4.6 against +4.7 ps and in function +6.0 against
+6.0 ps on the same command input, drop and area equal. Nothing failed.
