set corners {slow fast}
source [file dirname [info script]]/../flow/scripts/load.tcl

# The routed ECO timed on extracted wires and written out. Nothing is repaired: a metal-only change has no cells
# to add or resize, so a miss here goes back to the plan.
set build $::env(METAL_BUILD)
read_db $build/eco/$design.odb
set ::clock_tree_built 1
define_modes
set block [ord::get_db_block]
set db [ord::get_db]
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
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes
report_stage_timing final
report_cells final

# New paths: every pin of the used spares and the factor register's inputs, at both corners.
proc worst_slack {scene delay pins} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -through $pins -group_path_count 1] 0]
  if {$path eq ""} {
    return "-"
  }
  format %.1f [get_property $path slack]
}
set report [open $build/final/new_paths.txt w]
puts $report [format "%-30s %-4s %14s %14s %14s" instance pin setup/func/slow hold/func/fast hold/shift/fast]
set file [open $build/eco/changes.tsv]
set pins {}
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line] || [string match instance* $line]} continue
  set inst [lindex [split $line \t] 0]
  foreach connection [lindex [split $line \t] 4] {
    set pin [lindex [split $connection =] 0]
    if {[get_property [get_pins $inst/$pin] direction] eq "input"} {
      lappend pins $inst/$pin
    }
  }
}
close $file
foreach flop [get_cells {u_motion.md2_k*}] {
  lappend pins [get_full_name $flop]/D
}
foreach pin $pins {
  set object [get_pins $pin]
  puts $report [format "%-30s %-4s %14s %14s %14s" [file dirname $pin] [file tail $pin] \
    [worst_slack slow max $object] [worst_slack fast min $object] [worst_slack shift_fast min $object]]
}
close $report
foreach scene [get_scenes] {
  report_checks -scenes $scene -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -scenes $scene -path_delay min -fields {slew cap fanout} -digits 1
}
