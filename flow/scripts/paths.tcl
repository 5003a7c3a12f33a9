source [file dirname [info script]]/../settings.tcl

set design $::env(DESIGN)
set build $::env(DESIGN_BUILD)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set out [expr {[info exists ::env(PATHS_OUT)] ? $::env(PATHS_OUT) : "$build/paths"}]
file mkdir $out

# LIBRARIES AND LAYOUT
# One corner a session, with the SPEF that the views extracted. An earlier stage is timed on estimated wires,
# with ideal clocks before the tree.
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "final"}]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach lib $slow_cell_libs {
  read_liberty [string map [list _SS_ _${kit_corner}_] $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $build/$stage/$design.odb
set ::clock_tree_built [expr {$stage in {scan_swap place scan_stitch} ? 0 : 1}]
if {$stage eq "final"} {
  read_spef $build/views/${design}_$corner.spef
} else {
  source $platform_dir/setRC.tcl
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
}
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
if {$stage ne "final" && ![info exists ::env(PATHS_OUT)]} {
  set out $build/paths/$stage
  file mkdir $out
}

# PATH SUMMARY
# A path's points alternate between wire arcs (into a cell's input) and cell arcs (to its output). Registers
# carry their unit in their names; synthesized logic does not, so a path is named by its ends and its macros.
proc unit {name} {
  if {[regexp {^(u_[a-z_]+)} $name -> prefix]} {
    return $prefix
  }
  return "-"
}

proc summary {path_end} {
  global macro_masters
  set wire 0.0
  set cell 0.0
  set macros {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
      }
    }
    set previous $arrival
    if {![$pin is_top_level_port]} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master in $macro_masters} {
        lappend macros $master
      }
    }
  }
  return [list $wire $cell [lsort -unique $macros]]
}

set report [open $out/${mode}_$corner.txt w]
puts $report "$mode mode, $corner corner: worst path of each check, times in ps"
foreach delay {max min} {
  foreach clock [all_clocks] {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -to $clock]
    if {![llength $ends]} {
      continue
    }
    set path_end [lindex $ends 0]
    foreach other $ends {
      if {[get_property $other slack] < [get_property $path_end slack]} {
        set path_end $other
      }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    lassign [summary $path_end] wire cell macros
    puts $report [format "%-5s %-4s slack %7.1f  from %s (%s) to %s (%s)" \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_name $clock] [get_property $path_end slack] $start \
      [unit $start] $end [unit $end]]
    puts $report [format "      cells %.1f, wires %.1f (%.0f%% of the data path)%s" $cell $wire \
      [expr {$cell + $wire > 0 ? 100.0 * $wire / ($cell + $wire) : 0}] \
      [expr {[llength $macros] ? ", through [join $macros {, }]" : ""}]]
  }
}

# NEAR-CRITICAL ENDPOINTS
# Setup endpoints within 100 ps of failing, by the unit of the register that captures.
set near [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
  dict incr near [unit [get_full_name [get_property $path_end endpoint]]]
}
puts $report "setup endpoints under 100 ps of slack: [expr {[dict size $near] ? [lsort -stride 2 -index 1 -integer -decreasing $near] : "none"}]"

# SETUP BY UNIT
# Endpoints that fail and that lie within 100 ps, and the worst path of each capturing unit.
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
  set name [unit [get_full_name [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  if {![dict exists $units $name]} {
    dict set units $name [list 0 0 $slack $path_end]
  }
  lassign [dict get $units $name] failing near worst worst_end
  if {$slack < 0} {
    incr failing
  }
  incr near
  if {$slack < $worst} {
    set worst $slack
    set worst_end $path_end
  }
  dict set units $name [list $failing $near $worst $worst_end]
}
puts $report "setup by unit: failing, under 100 ps, worst slack, worst path's cells and wires"
foreach name [lsort -command {apply {{a b} {
  upvar units units
  expr {[lindex [dict get $units $a] 2] < [lindex [dict get $units $b] 2] ? -1 : 1}
}}} [dict keys $units]] {
  lassign [dict get $units $name] failing near worst worst_end
  lassign [summary $worst_end] wire cell macros
  puts $report [format "unit  %-14s %5d %5d  %7.1f  cells %6.1f wires %5.1f%s  from %s" $name $failing $near $worst \
    $cell $wire [expr {[llength $macros] ? " through [join $macros {, }]" : ""}] \
    [get_full_name [get_property $worst_end startpoint]]]
}

# BANKS
# Reads start at the banks' clock pins and writes end at their address, enable and data pins. The banks have a
# typical view alone, derated as the constraints say.
set banks [get_cells -filter "ref_name =~ fakeram*" *]
foreach {direction name} {-from bank_read -to bank_pins} {
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay $direction $banks]
    lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "-"}]
  }
  puts $report [format "bank  %-12s setup slack %7s  hold slack %7s" $name {*}$slacks]
}

# PORTS BY INTERFACE
set interfaces {
  command_in  {cmd_valid cmd_data[*]}
  command_out {cmd_ready}
  output_in   {out_ready}
  output_out  {out_valid out_data[*]}
  fill_in     {fill_tvalid fill_tdata[*] fill_tlast}
  fill_out    {fill_tready}
  credit_out  {crd_valid crd_data[*]}
  scan_in     {scan_in[*] scan_en}
  scan_out    {scan_out[*]}
}
foreach {interface patterns} $interfaces {
  set ports [get_ports $patterns]
  set direction [expr {[string match *_in $interface] ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay $direction $ports]
    lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "-"}]
  }
  puts $report [format "port  %-12s setup slack %7s  hold slack %7s" $interface {*}$slacks]
}
close $report
