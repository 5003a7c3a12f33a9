# The own check's power session, its activity annotation included, then the power of every cell that has a
# timing model. The check asks for 4 threads; several of these sessions run at once, so each keeps to
# POWER_THREADS.
rename set_thread_count check_set_thread_count
proc set_thread_count {count} {
  check_set_thread_count $::env(POWER_THREADS)
}
source [file dirname [info script]]/power_ratio.tcl

set scene [sta::cmd_scene]
set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $table [format "%s\t%s\t%.9e\t%.9e\t%.9e\t%.9e" [string map {\\ {}} [get_full_name $inst]] \
    [get_property $inst ref_name] $internal $switching $leakage $total]
  incr count
}
close $table
if {$count == 0} {
  error "no cell with a timing model in $::env(POWER_LAYOUT)"
}
puts "instance power: $count cells"
