# KIT
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {R L SL} { set _ $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set macro_masters {fakeram7_128x64 fakeram_256x64}
set slow_cell_libs [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib*]
set fast_cell_libs [lmap lib $slow_cell_libs { string map {_SS_ _FF_} $lib }]
set macro_libs [lmap macro $macro_masters { set _ $platform_dir/lib/NLDM/$macro.lib }]
set slow_libs [concat $slow_cell_libs $macro_libs]
set site asap7sc7p5t
set threads 8

# LAYERS
set signal_layers {M2 M7}
set clock_layers {M3 M7}
set power_mesh_layers {M8 M9}
set pin_layer_horizontal M4                 ;# west and east edges
set pin_layer_vertical M5                   ;# south edge

# FLOORPLAN
set core_utilization 0.54
set aspect_ratio 1.6                        ;# bounding box, width over height
set notch_width 0.4                         ;# north-east notch, share of the bounding box
set notch_height 0.5
set core_margin 1.08                        ;# die edge to core, four rows
set utilization_ceiling 0.66                ;# placed, after taps, repair and scan
# The outline that 54% gave on the netlist of the RTL freeze, fixed since then. A later netlist is placed into
# it and the floorplan reports its utilization; an empty list derives the outline from the netlist again.
set frozen_die {200.88 125.55}              ;# width and height of the bounding box, um
set frozen_notch {120.528 62.64}            ;# south-west corner of the north-east notch, um

# MACROS
# The field n-1 and n+1 banks (256 words) form the north row, flush with the core's north edge, and the field n
# banks stand right below them. Facing pairs share one channel, and the two channels line up in the columns.
set bank_row_north fakeram_256x64
set bank_row_south fakeram7_128x64
set bank_arm_width 0.6                      ;# west arm, share of the bounding box width
set bank_arm_floor 0.45                     ;# no bank below this share of the height
set bank_channel 20.0                       ;# between the pin edges of a pair
set bank_gap 0.216                          ;# between columns that stand back to back
set bank_row_gap 0.432                      ;# between the rows, nine M4 tracks
set macro_halo {2.16 1.08}                  ;# rows kept off the macros, x and y
set min_row_length 14.0                     ;# shorter rows beside a macro get no tap

# PINS
# Each group: ports, edge, and the span along that edge as shares of the bounding box side. The south edge is
# counted from the west and the west and east edges from the south.
set pin_groups {
  command  {cmd_valid cmd_ready cmd_data[*] clk rst_n}        west  {0.05 0.30}
  test     {test_mode scan_en scan_in[*] scan_out[*]}         west  {0.32 0.44}
  fill     {fill_tvalid fill_tready fill_tdata[*] fill_tlast} south {0.03 0.50}
  credit   {crd_valid crd_data[*] fclk frst_n}                south {0.51 0.57}
  output   {out_valid out_ready out_data[*]}                  east  {0.10 0.40}
}
set pin_min_distance 2                      ;# tracks
set pin_abstract ""                         ;# a released abstract whose pins are kept, or empty

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                         ;# the kit's own

# POWER GRID
set supply_net VDD
set ground_net VSS
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
# M6 straps run in the 1 um gaps between the M8 straps. On a pitch of their own, M6 straps of the other net cut
# the M5 to M8 via stacks under 5 of 21 M8 straps, the two southmost ground straps among them.
set m6_strap {width 0.288 spacing 2.712 pitch 6.0 offset 4.5}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.54}
# One mesh on M8 and M9 over the whole core, as dense over the cells as over the banks; M8 is at most 2 um wide.
set mesh_strap {width 2.0 spacing 1.0 pitch 6.0 offset 6.0}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
# The stacks from M8 to M5 leave pads on M6 as tall as their via arrays, and M6 allows 0.64 um at most.
set stack_max_rows 4
# The kit gives M8 and M9 no resistance; these are the sign-off's, 0.401 ohm a square at the minimum width.
set layer_resistance {M8 1.0e-2 M9 1.0e-2}

# IR DROP
set supply_volts 0.7                        ;# typical corner, as the power analysis
set macro_power_mw {fakeram_256x64 3.5 fakeram7_128x64 2.5}
# The banks' own and the standard cells' power at the workload, from the last sign-off run. The cells' power
# is spread evenly over the rows, on the taps.
set macro_workload_mw {fakeram_256x64 3.2 fakeram7_128x64 3.2}
set cell_workload_mw 22.3
# Bumps of one rail on a square grid, the ground bumps half a pitch east of the supply bumps in the same rows.
# Both rails then have a row near the south and the north edge, inside the core.
set bump_pitch 50.0                         ;# between bumps of one rail
set bump_origin {15.0 10.0}                 ;# first supply bump, from the die's origin
set bump_stagger {25.0 0.0}                 ;# ground bumps from supply bumps
set pad_size 16.0
set ir_limit_pct 3.0
set ir_margin_pct 0.5                       ;# for local peaks that an even load hides

# PLACEMENT
set place_density 0.62
set placed_slack_goal_pct 5.0               ;# of the period
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG* DFFASRHQN* *_SL}

# SCAN
set scan_chains 16
set scan_balance_pct 5.0
set scan_order_by_gate 0                    ;# keep each clock gate's flops together in a chain
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
# First stages of the synchronizers, which must never end a chain.
set sync_first_stage {*stage1_q*}

# CLOCK TREE
set clock_wire_layer M5                     ;# the platform's clock wires are 2.7 times as resistive
# The ungated part of the tree is most of the idle power, and every gated net gets a root buffer of its own, so
# the tree is built from cells no larger than BUFx8. Sink clusters of 32 then halve the leaf buffers (369
# against 784 in the trials of run r05), while the registers' clock slew stays near 50 ps at the slow corner,
# within sign-off's 60 ps at the typical one; clusters of 64 reached 71 ps.
set clock_root_buffer BUFx8_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_sink_cluster 32
set clock_max_skew 40
set clock_cluster_diameter {}              ;# um, the tree builder's own when empty
set clock_cap_derate {}                    ;# share of a tree cell's capacitance limit that it may drive
set clock_max_slew {}                      ;# ps at the registers, the tree builder's aim when empty
set upper_gate_pattern {}                  ;# clock gates ahead of other gates, placed at the centre of the registers below them
set bank_clock_pin clk
set bank_clock_port clk
set hold_margin 10
# Stages that repair hold, and delay cells that the placement bars but hold repair may use
set hold_repair_stages {cts route final}
set hold_cells {}
# Setup slack kept when the tree's stage gives the rest for power and area (empty: no recovery), and setup slack
# that the final repair aims for
set recover_setup_margin {}
set final_setup_margin 0
# Hold buffers that keep their end this far beyond the hold margin without them are taken out after the final
# repair (empty: none are)
set hold_trim_guard {}
set hold_trim_passes 3                     ;# most passes of the hold trim
set scan_enable_buffer BUFx4_ASAP7_75t_R

# ROUTING
set routing_layer_adjustment {M2 0.5 M3 0.4 M4 0.3 M5 0.3 M6 0.3 M7 0.3}
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}     ;# one of each threshold voltage

# SPEED GRADE
# A faster grade of the same layout reads its changes to the settings above from a file of its own.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
