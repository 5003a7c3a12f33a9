set corners {slow fast}
source [file dirname [info script]]/load.tcl

# Setup slack at the slow corner of the clock gates' enables, the stall path and the ports that feed enables, and
# of the paths that leave or enter the branch of each gate ahead of the leaf gates, timed as the final stage
# times a layout.
read_db $::env(ENABLE_LAYOUT)
set ::clock_tree_built 1
define_modes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes
set out [open $::env(ENABLE_OUT) w]

proc worst {args} {
  set path [lindex [find_timing_paths -scenes slow -path_delay max -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    return [list "" "" ""]
  }
  list [format %.1f [get_property $path slack]] [string map {\\ {}} [get_full_name [get_property $path startpoint]]] \
    [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
}

proc registers_below {pin} {
  set registers {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      lappend registers {*}[registers_below [get_pins -of_objects $cell -filter "name == GCLK"]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend registers {*}[registers_below [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $load is_clock]} {
      lappend registers $cell
    }
  }
  return $registers
}

# ENABLES OF THE GATES AHEAD OF THE LEAF GATES
puts $out "kind\tobject\tslack_ps\tstart\tend"
foreach gate [get_cells $upper_gate_pattern] {
  set name [get_full_name $gate]
  puts $out [join [list enable $name {*}[worst -to [get_pins -of_objects $gate -filter "name == ENA"]]] \t]
  set registers [registers_below [get_pins -of_objects $gate -filter "name == GCLK"]]
  puts $out [join [list leaving $name {*}[worst -from $registers]] \t]
  puts $out [join [list entering $name {*}[worst -to [get_pins -of_objects $registers -filter "direction == input"]]] \t]
}

# LEAF GATES
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
puts $out [join [list enable "all clock gates" {*}[worst -to $enables]] \t]

# STALL PATH AND PORTS
# The bank-conflict decision starts at the directory's tags and ends in the registered stall and the enables.
set tags [get_cells -filter "is_sequential" u_tiledir.tag_*]
puts $out [join [list stall "tags to the stall register" {*}[worst -from $tags -to [get_cells u_banksched.tc_stall_q*]]] \t]
puts $out [join [list stall "tags to the clock gates" {*}[worst -from $tags -to $enables]] \t]
puts $out [join [list stall "tags to every end" {*}[worst -from $tags]] \t]
foreach port {cmd_valid fill_tvalid out_ready} {
  puts $out [join [list port $port {*}[worst -from [get_ports $port]]] \t]
  puts $out [join [list port "$port to the clock gates" {*}[worst -from [get_ports $port] -to $enables]] \t]
}
# CROSSING WORDS
# The fill FIFO's words are bounded to the read side without their clock latency; their launch clock must not
# lag the write pointer's by more than the two compute edges that the pointer needs to cross.
proc clock_arrival {cell} {
  set path [lindex [find_timing_paths -scenes slow -path_delay max -from $cell -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  format %.1f [get_property [lindex [get_property $path points] 0] arrival]
}
foreach {kind pattern} {words u_fill.fifo_q* pointer u_fill.write_gray_q*} {
  set latest ""
  foreach cell [get_cells -filter "is_sequential" $pattern] {
    set arrival [clock_arrival $cell]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  puts $out [join [list clock_arrival "$kind $pattern" $latest "" ""] \t]
}
close $out
