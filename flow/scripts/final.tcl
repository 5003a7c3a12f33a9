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

# HOLD TRIM
# The repair pads an end in its first round, on the wires of that round. Later rounds and the exact extraction
# leave some ends with more slack than their hold buffers gave, so a buffer goes where the worst hold path
# through it keeps the margin and the guard without its own delay, at most one for each end.
if {$hold_trim_guard ne {}} {
  file mkdir $build/final
  set report [open $build/final/hold_trim.txt w]
  # Each pass takes out at most one buffer of an end, so a chain that is padded twice over needs a second, and
  # the repair after a pass can leave other ends with slack to spare. Passes go on until one takes nothing out.
  for {set pass 1} {$pass <= $hold_trim_passes} {incr pass} {
    extract_parasitics -for_timing -ext_model_file $rc_rules
    set candidates {}
    foreach buffer [get_cells hold*] {
      if {![regexp {^hold[0-9]+$} [get_full_name $buffer]]} continue
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      set output [get_pins -of_objects $buffer -filter "direction == output"]
      set worst {}
      # Every scene in which the repair pads hold, so that the trim keeps what the repair would put back.
      foreach scene [get_scenes] {
        set path [lindex [find_timing_paths -through $output -path_delay min -scenes $scene] 0]
        if {$path eq ""} continue
        set arrivals [dict create]
        foreach point [get_property $path points] {
          dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        set delay [expr {[dict get $arrivals [get_full_name $output]] - [dict get $arrivals [get_full_name $input]]}]
        set spare [expr {[get_property $path slack] - $delay}]
        if {$worst eq {} || $spare < $worst} {
          set worst $spare
        }
      }
      # A buffer on no hold path in any scene serves no end that the flow times.
      if {$worst eq {}} {
        lappend candidates [list $buffer 1e9]
      } elseif {$worst >= $hold_margin + $hold_trim_guard} {
        lappend candidates [list $buffer $worst]
      }
    }
    set taken_ends [dict create]
    set trimmed {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      set buffer [lindex $candidate 0]
      set output [get_pins -of_objects $buffer -filter "direction == output"]
      set ends [lmap pin [get_fanout -from $output -endpoints_only -flat] { get_full_name $pin }]
      if {[llength [lmap end $ends { expr {[dict exists $taken_ends $end] ? $end : [continue]} }]]} continue
      foreach end $ends {
        dict set taken_ends $end 1
      }
      lappend trimmed $buffer
    }
    puts $report "pass $pass: hold buffers [llength [get_cells hold*]], taken out [llength $trimmed]"
    if {![llength $trimmed]} break
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
    set nets {}
    foreach buffer $trimmed {
      puts $report "  [get_full_name $buffer]"
      foreach pin [get_pins -of_objects $buffer] {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
    remove_buffers {*}$trimmed
    # Either net may survive the merge, so both lose their wires.
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/final/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
      -top_routing_layer [lindex $signal_layers 1] -verbose 1
    # A path that lost a buffer may now miss where two ends shared it; the repair mends that.
    repair_routed_timing {*}$routed_args
    puts $report "pass $pass: hold buffers after the repair [llength [get_cells hold*]]"
  }
  close $report
}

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
