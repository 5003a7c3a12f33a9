r26: the gate checks in scan shift
==================================

This run works on the checks of the clock gates ahead of the leaf gates
(``lp/cm_gate_checks.sv``) and on the directed bench alone, at commit
c853907. The RTL, constraints, flow scripts, layouts, views and sign-off
figures did not change, and no layout or sign-off was run.

Fault
-----

Each gate's test enable is ``scan_en``, so in scan shift every gate ahead
of the leaf gates pulses in every cycle. The checks modelled each enable
from its functional terms alone, so such a pulse counted as a gate that
opened without its enable; their ungated copies follow only the
functional load terms, so a register that a shift loads from a chain
would also have been compared with a copy that could not follow it.

The new ``scan_shift`` test of the directed bench
(``tests/cases/long_idle_tb.sv``) sends the sixteen restart credits after
power-up, stops both clocks low, raises ``test_mode``, runs ``clk`` at
100 MHz with ``scan_en`` high for 64 cycles (new ``scan_in`` data each
cycle) and low for four, stops the clocks, lowers ``test_mode``, asserts
both resets and checks a render word by word. The RTL has no chains, so
after each shift edge the bench loads one register under each gate
(``vert_table[5]``, ``next_q``, ``origin_x_q``, ``ring[0]``,
``fifo_q[0]``) with new data. With the checks of commit 210d21f (the
project's gate-check script run with that checks file in place of the
new one):

.. code-block:: text

    scan_shift:1 FAIL  gate check FAIL u_cmd.u_config_gate enable: the gated clock pulsed after a cycle
                       outside reset without a write in CD
    scan_shift:2 FAIL  (the same)
    gate_checks: FAIL 14 of 14 runs

In each ``scan_shift`` run all five checks complained, 127 or 128 times
each: the enable complaint of every gate and the compare complaint of
every loaded register (``origin_x_q``, ``next_q``, ``vert_table[5]``,
``ring[0]``, ``fifo_q[0]``). The twelve bench runs failed only because the
old summaries carry no shift count, which the script now asks for.

Fix
---

Each check takes ``scan_en`` from the module that it binds into, counts it
in the gate's enable, compares nothing on the edge after one with
``scan_en`` high (the copy then starts again from the shifted values),
complains when ``scan_en`` is unknown, and prints its shift cycles. The
script fails a run whose gate summary has no shift count and a
``scan_shift`` run in which a gate saw no shift cycle.

After (commit c853907, ``make lp-gate-checks lp-gate-checks-cases
lp-port-compare metal-port-compare metal-port-compare-cases``):

.. code-block:: text

    run          result    time  loads/compared/hold cycles of the table, slot, config, ring and word gates
    scan_shift:1 pass        0 s  65/770/642 12/770/692 72/770/633 128/699/641 196/502/355
    scan_shift:2 pass        0 s  65/770/642 12/770/692 72/770/633 128/699/641 196/502/355
    gate_checks: PASS 14 runs, five gates checked in each, in 4 s

    gate_shift_compare  scan_shift:1 fails as expected: u_coeff.u_table_gate vert_table[5]: a833dc7651,
                        an ungated register holds 336eb8b10d
    gate_shift_enable   scan_shift:1 fails as expected: u_tiledir.u_slot_gate enable: the gated clock
                        pulsed after a cycle with no shift, no reset, last pixel at TC, retired or owed
                        slot, fill done or fill abort
    gate_checks: PASS 16 case runs failed on the expected check, in 4 s

    lp-port-compare:    port_compare: PASS 41 runs, 658096 transfers equal
    metal-port-compare: port_compare: PASS 41 runs, 658096 transfers equal
    (both bad cases refused: 22 of 41 runs differ)

The twelve bench runs give the same loads, compares and hold cycles as
before, with 0 shift cycles. The fourteen earlier bad cases still fail on
their messages, among them ``gate_table_test_enable``, a gate held open
through its test enable while ``scan_en`` is low.

The two new refusals were each seen once on a bad input, with the
directed bench edited by hand outside the repository: with ``scan_en``
never raised, both ``scan_shift`` runs failed with ``u_coeff.u_table_gate:
no shift cycle seen``; with ``scan_en`` driven unknown in shift, both
failed with ``gate check FAIL u_cmd.u_config_gate scan_en: unknown``. The
missing shift count was seen above, on the old checks.

Not run
-------

The ``scan_shift`` runs use the recovered layout's RTL with ``HTAPS`` = 4
only, the build that the gate checks run on; ``HTAPS`` = 2 was not run.
The checks bind into RTL modules, so no netlist with stitched chains runs
under them; the shift of the chains themselves is the own scan-shift
check's.
