set corners {slow fast}
source [file dirname [info script]]/../flow/scripts/load.tcl

set build $::env(ECO_BUILD)
read_db $build/eco_routed/$design.odb
set ::clock_tree_built 1
define_modes
set_dont_use $place_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set rc_rules $platform_dir/rcx_patterns.rules

# REPAIR ON EXTRACTED WIRES
# Release cells keep their masters, so a repair can only add cells; those are legalized with the release locked
# and routed incrementally.
extract_parasitics -for_timing -ext_model_file $rc_rules
read_modes
report_stage_timing eco_routed
set release_insts [$block getInsts]
set_dont_touch [get_cells *]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
repair_design
repair_timing -setup
# Hold is repaired where it fails. With the release's margin the repair pads every end that meets hold by less,
# 914 buffers on the release's nets in a trial, although release 1.0 signed off without them.
repair_timing -hold -hold_margin -0.01
unset_dont_touch [get_cells *]
set added [lmap inst [$block getInsts] { expr {[lsearch -exact $release_insts $inst] < 0 ? $inst : [continue]} }]
if {$added ne {}} {
  set locked {}
  foreach inst $release_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
if {$added ne {}} {
  detailed_route -output_drc $build/final/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1
}
file mkdir $build/final
set report [open $build/final/repair.txt w]
puts $report "cells added by the repair: [llength $added]"
foreach inst $added {
  puts $report "[$inst getName] [[$inst getMaster] getName]"
}
close $report

# FILL
filler_placement $fill_masters
global_connect
check_placement

# CHECKPOINT AND NETLISTS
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
