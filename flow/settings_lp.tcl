# PINS
# The recovered layout keeps release 1.0's abstract, so every pin stands where the released one does.
set pin_abstract views/carmanah_mas.lef

# HOLD
# Hold is repaired once, on the final layout's extracted wires, with the margin that covers the flow's optimism
# against sign-off at the fast corner, plus 1 ps for the hold goal. The kit's delay cells give more delay per
# cell than buffers. On the first layout with the gates ahead of the leaf gates the flow read up to 7.27 ps more
# than sign-off on the ends within 20 ps of the margin (bank 3's write data), so the margin is 8.3 ps.
set hold_margin 8.3
set hold_repair_stages {final}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# IR DROP
# The cells' power at the workload from the recovered layout's sign-off of run r18.
set cell_workload_mw 15.2

# SCAN
# Each clock gate's flops stay together in a chain, so that few links cross gated branches of the tree.
set scan_order_by_gate 1

# CLOCK TREE
# Leaves aim at 60 ps at the slow corner, which keeps the registers' clock slew under sign-off's 60 ps at the
# typical corner, and each leaf buffer then drives about twice the flops.
set clock_max_slew 60

# The clock gates ahead of the leaf gates stand at the centre of the registers below them.
set upper_gate_pattern {u_*.u_*_gate.u_gate}

# FINAL REPAIR
# Sign-off read setup 6.5 ps better than the flow's extraction on release 1.1; 25 ps keeps the goal of 26.7 ps.
# Hold buffers whose end keeps the margin and a guard without them are taken out after the repair. Routing the
# nets again after a removal cost one end of trial t4 0.7 ps (8.7 to 8.0 ps), and the repair then padded 503 ends,
# so the guard is 1 ps, and the hold-buffer check judges need with the same guard.
set final_setup_margin 25
set hold_trim_guard 1

# With three passes, the repair after the third left bank 3's address and write-enable ends 8.7 to 27.5 ps beyond
# the margin without their buffers (trial t3), so the trim goes on until a pass takes nothing out.
set hold_trim_passes 8

# SPARE CELLS
# Groups stand on a grid over the rows, at the finer pitch where the named cells nearest a point belong mostly
# to a control unit. Where a cell is still farther from every group than the distance below, a group is added
# on the rows next to it.
set spare_pitch 30.0                        ;# um, datapath
set spare_control_pitch 15.0                ;# um, control units, a divisor of the datapath pitch
set spare_control_units {u_cmd u_agen u_coord u_tiledir u_banksched u_outq}
set spare_datapath_units {u_operand u_motion u_vtblend u_vfilter u_hfilter u_coeff u_fill u_credit}
set spare_distance_max 25.0                 ;# um, any standard cell to its nearest group, centre to centre
set spare_area_max_pct 1.5                  ;# of the standard-cell area, taps and fill left out
# Each kind: name, master, count in every group, and the inputs tied high. The other inputs are tied low. The
# states are those of least leakage in the kit's typical tables (a NOR2 leaks 31 pW with both inputs high and
# 107 pW with both low). XOR2x2 is narrower than XOR2x1 in this kit. The AO22 and an inverter make a
# multiplexer, which the kit lacks.
set spare_kinds {
  inv   INVx2_ASAP7_75t_R   2 {A}
  buf   BUFx2_ASAP7_75t_R   1 {}
  nand2 NAND2x1_ASAP7_75t_R 2 {}
  nor2  NOR2x1_ASAP7_75t_R  2 {A B}
  aoi21 AOI21x1_ASAP7_75t_R 1 {A1 A2 B}
  oai21 OAI21x1_ASAP7_75t_R 1 {}
  ao22  AO22x1_ASAP7_75t_R  1 {}
  xor2  XOR2x2_ASAP7_75t_R  1 {A B}
  dff   SDFHx1_ASAP7_75t_R  1 {CLK D}
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
