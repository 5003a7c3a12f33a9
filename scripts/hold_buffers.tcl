# The session of the recovery report's hold causes loads the layout and finds each end's worst hold path. A
# case's edits run on the layout just before its parasitics are read.
rename read_spef layout_read_spef
proc read_spef {args} {
  foreach edit $::env(HOLD_EDITS) {
    uplevel #0 [list source $edit]
  }
  uplevel 1 [list layout_read_spef {*}$args]
}
source [file dirname [info script]]/hold_causes.tcl

set margin $::env(HOLD_MARGIN_PS)
set depth 50                                ;# paths per end searched for a buffer off the end's worst path

# HOLD BUFFERS ON A PATH
proc hold_steps {path} {
  set steps [dict create]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {^hold[0-9]+$} $name]} {
        dict set steps $name [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  return $steps
}

proc keep_worse {buffer path} {
  global found
  set steps [hold_steps $path]
  if {![dict exists $steps $buffer]} {
    return 0
  }
  set slack [get_property $path slack]
  if {![dict exists $found $buffer] || $slack < [lindex [dict get $found $buffer] 0]} {
    dict set found $buffer [list $slack [get_full_name [get_property $path endpoint]] [dict get $steps $buffer]]
  }
  return 1
}

# WORST PATHS OF THE ENDS
set end_paths [dict create]
set found [dict create]
set table [open $out/end_cells_$mode.tsv w]
puts $table "end\tslack_ps\tbuffer\tdelay_ps"
foreach path $paths {
  set steps [hold_steps $path]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  dict set end_paths $end [list $slack [dict keys $steps]]
  dict for {buffer delay} $steps {
    keep_worse $buffer $path
    puts $table [format "%s\t%.2f\t%s\t%.2f" [string map {\\ {}} $end] $slack $buffer $delay]
  }
}
close $table

# WORST PATH THROUGH EACH BUFFER
# An end whose worst path avoids the buffer can still hide a worse path through it. Such ends are searched
# deeper only where that path could decide the need; a buffer that is then still on no path is asked for its
# worst path through its output.
set searched 0
set through 0
set table [open $out/needed_$mode.tsv w]
puts $table "buffer\tmaster\tend\tslack_ps\tdelay_ps"
foreach buffer $buffers {
  set name [get_full_name $buffer]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set slack ""
  set delay ""
  if {[dict exists $found $name]} {
    lassign [dict get $found $name] slack end delay
  }
  set open {}
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    set pin_name [get_full_name $pin]
    if {![dict exists $end_paths $pin_name]} continue
    lassign [dict get $end_paths $pin_name] end_slack on_path
    if {$name in $on_path} continue
    if {$slack ne "" && ($end_slack >= $slack || $end_slack - $delay >= $margin)} continue
    lappend open $pin
  }
  if {[llength $open]} {
    incr searched
    set hit 0
    foreach path [find_timing_paths {*}$scene_args -path_delay min -to $open -endpoint_path_count $depth \
      -group_path_count [expr {$depth * [llength $open]}]] {
      incr hit [keep_worse $name $path]
    }
    if {!$hit && ![dict exists $found $name]} {
      incr through
      foreach path [find_timing_paths {*}$scene_args -path_delay min -through $output -group_path_count 1] {
        keep_worse $name $path
      }
    }
  }
  set row [list $name [get_property $buffer ref_name]]
  if {[dict exists $found $name]} {
    lassign [dict get $found $name] slack end delay
    lappend row [string map {\\ {}} $end] [format %.2f $slack] [format %.2f $delay]
  } else {
    lappend row "" "" ""
  }
  puts $table [join $row \t]
}
close $table
puts "hold buffers: [llength $buffers] buffers, $searched searched past their ends' worst paths,\
  $through through their output, in mode $mode"
