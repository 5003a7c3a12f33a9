source [file dirname [info script]]/../settings.tcl

set design $::env(DESIGN)
set build $::env(DESIGN_BUILD)
set views $build/views
set corners {slow typical fast}
file mkdir $build/views_check

# BLOCK AS A CELL
# The views are read as the top reads them: the abstract, a Liberty file for each corner, and a wrapper with
# the ports of the handed-over netlist around one instance of the block.
read_lef $tech_lef
read_lef $views/$design.lef
define_corners {*}$corners
foreach corner $corners {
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
set_load 4 [get_ports {out_valid fill_tready}]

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
set report [open $build/views_check/arcs.txt w]
puts $report [format "ports: %d in the netlist, %d in the model, %d in the abstract" [llength $netlist_bits] \
  [llength $model_bits] [llength $abstract_bits]]
foreach fault $port_faults {
  puts $report $fault
}
puts $report [format "%-22s %10s %10s %10s  %s" "arc, ps" {*}$corners order]
set failed [llength $port_faults]
foreach {arc script} $arcs {
  set values [lmap corner $corners { eval $script }]
  lassign $values slow typical fast
  if {"" in $values} {
    set order "missing"
    incr failed
  } elseif {$slow > $typical && $typical > $fast} {
    set order "slow > typical > fast"
  } else {
    set order "NOT slow > typical > fast"
    incr failed
  }
  puts $report [format "%-22s %10s %10s %10s  %s" $arc \
    {*}[lmap value $values { expr {$value eq "" ? "-" : [format %.1f $value]} }] $order]
}
if {[llength $port_faults]} {
  puts $report "FAIL views: the ports of the netlist, the model and the abstract differ"
} elseif {$failed} {
  puts $report "FAIL views: $failed of [expr {[llength $arcs] / 2}] arcs out of order"
} else {
  puts $report "PASS views: same ports, and every arc orders slow > typical > fast"
}
close $report
if {$failed} {
  exit 1
}
