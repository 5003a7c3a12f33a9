r09: release 1.1
================

The release run of Carmanah-MAS 1.1, at commit 8b1bdb4 (tag ``v1.1``): a
clean checkout with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release``. It built release 1.0's layout and views, then
the ECO of release 1.1 and its views, and ran the whole sign-off with the
release bars and the own checks on each layout (56 minutes; 8 threads
for the flow, 6 sign-off jobs). The record was written by run r08 with
``--record``, since sign-off refuses the two flags together, and each
configuration's record check compared this run with it.

Since run r08 the bench gained the ignored-write check of the config run
(commit c6b3b1e), and the documents changed. Both routed DEFs have the
checksums of run r08: release 1.0's
``40803ae487321738ab8d82eedfc3925c3adc514ba8ce24bad692c2608d16cfd6`` and
the ECO's ``5db84386ca7b8311e1eaab8ee4d34de3c7518daf7fcb608d57e7af0ccbdd0329``.

Release 1.1
-----------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  frozen       7 of 7 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  parasitics   3 of 3 items passed, 191 s
    PASS  electrical   13 of 13 items passed, 192 s
    PASS  slack        45 of 45 items passed, 199 s
    PASS  corners      11 of 11 items passed, 203 s
    PASS  placement    4 of 4 items passed, 226 s
    PASS  lvs          7 of 7 items passed, 236 s
    PASS  grid         7 of 7 items passed, 252 s
    PASS  crossings    9 of 9 items passed, 274 s
    PASS  macros       11 of 11 items passed, 431 s
    PASS  exceptions   3 of 3 items passed, 624 s
    PASS  clocks       13 of 13 items passed, 625 s
    PASS  constrained  19 of 19 items passed, 625 s
    PASS  sdc          23 of 23 items passed, 625 s
    PASS  power        4 of 4 items passed, 687 s
    PASS  routing      6 of 6 items passed, 758 s
    PASS  coverage     3 of 3 items passed, 809 s
    PASS  bench        16 of 16 items passed, 824 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  rtl          7 of 7 items passed, 946 s
    PASS  gatesim      24 of 24 items passed, 1038 s
    PASS  drc          3 of 3 items passed, 1111 s
    PASS  mutants      2 of 2 items passed, 1156 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS carmanah_mas_clip: 31 passed; not applicable: antenna, levels, faults
    scan_shift: PASS 9295 of 9295 scan flops on 16 chains of 579-600 flops, 0 bits wrong
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4736, 5.9126, 15.3039 mW
    netlist_shares: PASS gated flops 8952 of 9303 (96.2%, at least 90%), SLVT cells 374 of 40956 (0.9%, at most 28%)

The ``frozen`` check against release 1.0's final DEF counted 139 cells
added, 0 removed, 0 resized, 0 moved and 235 nets rerouted, with no change
of ports, pins, pin order, outline, placement or clock tree beyond the 22
new cells that ``frozen.except`` names; the three ECO goals passed. Setup
+33.0 ps, hold +11.9 ps, coverage 100% of lines and 99.76% of branches,
mutants 30 of 30 and 20 of 20, IR drop 1.94%, 65.56 mW in sign-off's power
check.

Release 1.0
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS carmanah_mas: 30 passed; not applicable: frozen, antenna, levels, faults
    scan_shift: PASS 9275 of 9275 scan flops on 16 chains of 579-580 flops, 0 bits wrong
    reset_xcheck: PASS 0 of 5587 control output samples unknown after reset
    power_ratio: PASS idle 9.6% (at most 15%), quarter 38.6% (at most 40%) of full load; standard cells 1.4714, 5.9058, 15.2860 mW
    netlist_shares: PASS gated flops 8932 of 9283 (96.2%, at least 90%), SLVT cells 374 of 40817 (0.9%, at most 28%)

The figures equal those of run r08 (see its record for the ECO's figures
before and after, the changed area and the worst paths through the new
cells).

Not checked, or weak
--------------------

- DRC ran on 55 of 273 windows on each layout.
- The banks are black boxes in the GDS and have typical models only.
- Release 1.0's configuration freezes nothing, so its ``frozen`` is not
  applicable; the checksum comparison above is the project's own.
