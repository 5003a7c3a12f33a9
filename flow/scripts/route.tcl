set corners {slow fast}
source [file dirname [info script]]/load.tcl

load_stage cts
set ::clock_tree_built 1
define_modes
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
read_modes
file mkdir $build/route

# GLOBAL ROUTE
foreach {layer adjustment} $routing_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage_timing global_route
global_route -start_incremental
repair_design
repair_timing -setup
if {"route" in $hold_repair_stages} {
  repair_hold $hold_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing route
report_cells route

# Detailed routing starts only with setup met within the goal of the placement.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set goal [expr {-$placed_slack_goal_pct / 100.0 * [get_property [get_clocks clk] period]}]
if {$worst < $goal} {
  error [format "setup misses by %.1f ps on global routes, more than %.1f ps" $worst $goal]
}

# ANTENNAS
# The kit's LEF states no antenna rules, so the check is expected to pass without diodes.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1

save_stage route
