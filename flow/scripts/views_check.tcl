source [file dirname [info script]]/../settings.tcl

set design $::env(DESIGN)
set build $::env(DESIGN_BUILD)
set views $build/views
set corners {slow typical fast}
set shift_corners {shift_slow shift_fast}
file mkdir $build/views_check

# BLOCK AS A CELL
# The views are read as the top reads them: the abstract, a Liberty file for each corner, and a wrapper with
# the ports of the handed-over netlist around one instance of the block.
read_lef $tech_lef
read_lef $views/$design.lef
define_corners {*}$corners {*}$shift_corners
foreach corner [concat $corners $shift_corners] {
  read_liberty -corner $corner $views/${design}_$corner.lib
}

set ports {}
set declarations {}
set netlist_bits {}
set netlist [open $views/$design.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[([0-9]+):([0-9]+)\])?\s*(\S+);} $line -> direction range msb lsb name]} {
    lappend ports $name
    lappend declarations "  $direction $range $name;"
    if {$range eq ""} {
      lappend netlist_bits $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_bits $name\[$bit\]
      }
    }
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
set wrapper $build/views_check/wrapper.v
set file [open $wrapper w]
puts $file "module views_check ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_block ([join [lmap port $ports { set _ .$port\($port\) }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_check

# PORTS
# The link only warns about a port that the model lacks, so the netlist, the model and the abstract are
# compared bit by bit.
set model_bits [lmap pin [get_pins u_block/*] { string range [get_full_name $pin] [string length u_block/] end }]
set abstract_bits {}
foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend abstract_bits [$mterm getName]
  }
}
set port_faults {}
foreach {view bits} [list model $model_bits abstract $abstract_bits] {
  set missing [lmap bit $netlist_bits { expr {$bit in $bits ? [continue] : $bit} }]
  set extra [lmap bit $bits { expr {$bit in $netlist_bits ? [continue] : $bit} }]
  if {[llength $missing] || [llength $extra]} {
    lappend port_faults "$view against the netlist: missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
  }
}

# OUTLINE
# The abstract's obstructions must cover the frozen L exactly on every routing layer, and no obstruction or pin
# may reach into the north-east notch. The outline DEF must give the same L.
lassign $frozen_die die_w die_h
lassign $frozen_notch notch_x notch_y
proc in_l {x y} {
  global die_w die_h notch_x notch_y
  expr {$x > 0 && $x < $die_w && $y > 0 && $y < $die_h && !($x > $notch_x && $y > $notch_y)}
}
proc overlap {a0 a1 b0 b1} {
  expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

set outline_faults {}
set size ""
set section ""
set obstructions [dict create]
set lef [open $views/$design.lef]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set section "pin $name"
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {[overlap $x0 $x1 $notch_x $die_w] * [overlap $y0 $y1 $notch_y $die_h] > 0} {
      lappend outline_faults "$section on $layer inside the notch: $x0 $y0 $x1 $y1"
    }
    if {$section eq "obstruction"} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    }
  }
}
close $lef
if {[lmap value $size { format %.3f $value }] ne [lmap value [list $die_w $die_h] { format %.3f $value }]} {
  lappend outline_faults "abstract size {$size} is not the frozen bounding box {$die_w $die_h}"
}

# Each layer's rectangles cut the bounding box into a grid; every grid cell must be covered exactly when it lies
# in the L.
set routing_layers [lmap layer [[[ord::get_db] getTech] getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
foreach layer $routing_layers {
  if {![dict exists $obstructions $layer]} {
    lappend outline_faults "no obstruction on $layer"
    continue
  }
  set rects [dict get $obstructions $layer]
  set xs [lsort -real -unique [concat 0 $notch_x $die_w {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]]
  set ys [lsort -real -unique [concat 0 $notch_y $die_h {*}[lmap rect $rects { list [lindex $rect 1] [lindex $rect 3] }]]]
  set wrong 0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      set covered 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set covered 1
          break
        }
      }
      if {$covered != [in_l $x $y]} {
        incr wrong
      }
    }
  }
  if {$wrong} {
    lappend outline_faults "obstructions on $layer differ from the frozen L in $wrong parts"
  }
}

set def_points {}
set outline [open $views/${design}_outline.def]
set def_text [read $outline]
close $outline
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_dbu] || ![regexp {DIEAREA([^;]*);} $def_text -> area]} {
  lappend outline_faults "outline DEF without units or die area"
} else {
  set def_points [lsort [lmap {x y} [regexp -all -inline {\-?\d+} $area] { format "%.3f %.3f" [expr {$x / double($def_dbu)}] [expr {$y / double($def_dbu)}] }]]
  set frozen_points [lsort [lmap {x y} [list 0 0 $die_w 0 $die_w $notch_y $notch_x $notch_y $notch_x $die_h 0 $die_h] { format "%.3f %.3f" $x $y }]]
  if {$def_points ne $frozen_points} {
    lappend outline_faults "outline DEF die area {$def_points} is not the frozen L {$frozen_points}"
  }
}

# CONSTRAINTS
# Port delays of zero and propagated clocks, as at the top after its tree, so that a slack reads as the arc
# itself. With ideal clocks and several corners loaded, the timer takes the slow model's clock tree delay at
# every corner.
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name fclk -period 1250 [get_ports fclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports cmd_valid]
set_output_delay 0 -clock clk [get_ports out_valid]
set_output_delay 0 -clock fclk [get_ports fill_tready]
set_output_delay 0 -clock clk [get_ports {scan_out[0]}]
set_load 4 [get_ports {out_valid fill_tready scan_out[0]}]

proc worst_slack {corner delay args} {
  set paths [find_timing_paths -scenes $corner -path_delay $delay {*}$args]
  if {![llength $paths]} {
    error "no $delay path $args at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc min_period {corner clock} {
  sta::with_output_to_variable text [list report_check_types -scenes $corner -min_period -verbose -max_count 10]
  if {[regexp "Pin: u_block/$clock\\s+\\S+\\s+period\\s+-(\\S+)\\s+min period" $text -> value]} {
    return $value
  }
  return ""
}

# ARCS BY CORNER
# Each slack turns into the arc: clock to output is the period less the setup slack, or the hold slack; setup
# is the period less the slack, and hold the negated slack.
set arcs {
  clk_to_out_valid_max  {expr {888.8 - [worst_slack $corner max -to [get_ports out_valid]]}}
  clk_to_out_valid_min  {worst_slack $corner min -to [get_ports out_valid]}
  cmd_valid_setup       {expr {888.8 - [worst_slack $corner max -from [get_ports cmd_valid]]}}
  cmd_valid_hold        {expr {-[worst_slack $corner min -from [get_ports cmd_valid]]}}
  fclk_to_fill_tready   {expr {1250.0 - [worst_slack $corner max -to [get_ports fill_tready]]}}
  clk_min_period        {min_period $corner clk}
  fclk_min_period       {min_period $corner fclk}
}
set shift_arcs {
  clk_to_scan_out_max   {expr {888.8 - [worst_slack $corner max -to [get_ports {scan_out[0]}]]}}
  clk_to_scan_out_min   {worst_slack $corner min -to [get_ports {scan_out[0]}]}
}
set report [open $build/views_check/arcs.txt w]
puts $report [format "ports: %d in the netlist, %d in the model, %d in the abstract" [llength $netlist_bits] \
  [llength $model_bits] [llength $abstract_bits]]
foreach fault [concat $port_faults $outline_faults] {
  puts $report $fault
}
puts $report [format "outline: abstract %s um, notch x > %s, y > %s um; %d faults" [join $size " x "] $notch_x \
  $notch_y [llength $outline_faults]]

# Each arc must shrink from the slow corner to the fast one.
proc arc_table {report arcs corners} {
  set failed 0
  puts $report [format "%-22s %s  order" "arc, ps" [join [lmap corner $corners { format %12s $corner }] ""]]
  foreach {arc script} $arcs {
    set values [lmap corner $corners { uplevel #0 [list set corner $corner]; uplevel #0 $script }]
    set ordered [expr {"" ni $values}]
    for {set i 1} {$ordered && $i < [llength $values]} {incr i} {
      if {[lindex $values $i-1] <= [lindex $values $i]} {
        set ordered 0
      }
    }
    set order [expr {"" in $values ? "missing" : ($ordered ? "ordered" : "NOT ordered")}]
    if {!$ordered} {
      incr failed
    }
    puts $report [format "%-22s %s  %s" $arc \
      [join [lmap value $values { format %12s [expr {$value eq "" ? "-" : [format %.1f $value]}] }] ""] $order]
  }
  return $failed
}
set failed [arc_table $report $arcs $corners]
incr failed [arc_table $report $shift_arcs $shift_corners]
set arc_count [expr {([llength $arcs] + [llength $shift_arcs]) / 2}]

if {[llength $port_faults]} {
  puts $report "FAIL views: the ports of the netlist, the model and the abstract differ"
} elseif {[llength $outline_faults]} {
  puts $report "FAIL views: the abstract or the outline differs from the frozen L"
} elseif {$failed} {
  puts $report "FAIL views: $failed of $arc_count arcs out of order from the slow corner to the fast one"
} else {
  puts $report "PASS views: same ports, the frozen L with a free notch, and every arc ordered from slow to fast"
}
close $report
if {[llength $port_faults] || [llength $outline_faults] || $failed} {
  exit 1
}
