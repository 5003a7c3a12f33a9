# PINS
# The grade keeps release 1.0's abstract, so every pin stands where the released one does.
set pin_abstract views/carmanah_mas.lef

# IR DROP
# The banks at the grade's figures for the drop analysis, and the banks' own and the cells' power at the
# workload from the grade's sign-off of run r10 (banks 55.11 mW with the 26.8 mW added, cells 17.85 mW).
# Release 1.0's cell figure scaled to 1.25 GHz (24.8 mW) reads 2.57%, over the 2.5% that leaves the margin.
set macro_power_mw {fakeram_256x64 3.9 fakeram7_128x64 2.8}
set macro_workload_mw {fakeram_256x64 3.5 fakeram7_128x64 3.5}
set cell_workload_mw 17.9
