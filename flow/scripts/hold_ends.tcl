set corners {slow fast}
source [file dirname [info script]]/load.tcl

# Hold slack of every end at the fast corner in both modes, as the final stage times a layout: both corners in
# one session, wires extracted with the flow's rules.
read_db $::env(HOLD_LAYOUT)
set ::clock_tree_built 1
define_modes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes

set out [open $::env(HOLD_OUT) w]
puts $out "mode\tend\tslack_ns\tstart"
foreach {mode scene} {func fast shift shift_fast} {
  foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [format "%s\t%s\t%.6f\t%s" $mode [string map {\\ {}} $end] [expr {[get_property $path slack] / 1000.0}] \
      [string map {\\ {}} $start]]
  }
}
close $out
