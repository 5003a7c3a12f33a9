set corners {slow fast}
source [file dirname [info script]]/load.tcl

load_stage route
set ::clock_tree_built 1
define_modes
set_dont_use $place_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set rc_rules $platform_dir/rcx_patterns.rules

# REPAIR ON EXTRACTED WIRES
# The constraints follow the extraction, so that port delays count from the clock arrival on the routed tree.
extract_parasitics -for_timing -ext_model_file $rc_rules
read_modes
report_stage_timing routed
set routed_args [list -hold_margin $hold_margin -extract_args [list -ext_model_file $rc_rules]]
if {$final_setup_margin != 0} {
  lappend routed_args -setup_margin $final_setup_margin
}
if {"final" ni $hold_repair_stages} {
  lappend routed_args -skip_hold
}
if {$hold_cells ne {}} {
  unset_dont_use $hold_cells
}
repair_routed_timing {*}$routed_args

# FILL
filler_placement $fill_masters
global_connect
check_placement

# CHECKPOINT AND NETLISTS
# The netlist for the equivalence check leaves out the cells without logic.
save_stage final
write_verilog $build/final/$design.v
set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[matches_any [concat $tap_master $fill_masters DECAP*] [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build/final/${design}_eq.v

# TIMING
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage_timing final
report_cells final
foreach scene [get_scenes] {
  report_checks -scenes $scene -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -scenes $scene -path_delay min -fields {slew cap fanout} -digits 1
}
report_design_area
