set corners {slow fast}
source [file dirname [info script]]/../flow/scripts/load.tcl

load_stage final
set ::clock_tree_built 1
define_modes
read_modes
set_dont_use $place_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set rc_rules $platform_dir/rcx_patterns.rules
set build $::env(ECO_BUILD)
file mkdir $build/eco_routed
set report [open $build/eco_routed/eco.txt w]

# RELEASE CELLS
# Every cell of the release keeps its master, place and status; the report compares them at the end.
set release [dict create]
foreach inst [$block getInsts] {
  if {[matches_any $fill_masters [[$inst getMaster] getName]]} continue
  dict set release [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    dict set registers [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""] $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the release"
  }
  dict get $registers $name
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  return $net
}

remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# PATCH NETLIST
# The synthesized patch has one module: ports, then one cell per statement with its pins by name.
set file [open $::env(ECO_PATCH)]
set text [read $file]
close $file
set ports [dict create]
foreach {- direction range names} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);} $text] {
  foreach name [split [string map {" " ""} $names] ,] {
    if {$range eq ""} {
      dict set ports $name $direction
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
set cells {}
foreach {- master name pins} [regexp -all -inline {\n\s+(\w+)\s+(\\\S+|\S+)\s+\(([^;]*)\);} $text] {
  if {[$db findMaster $master] eq "NULL"} continue
  set connections {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  lappend cells [list $master [string trimleft $name \\] $connections]
}
set loads [dict create]
foreach cell $cells {
  foreach {pin net} [lindex $cell 2] {
    dict incr loads $net
  }
}

# PORTS ON THE RELEASE NETS
# The patch reads the inverted outputs of release registers. Its two outputs take over pins of the release: the
# next state of cd_pic_write_q, and every functional load of the inverted h2_data sample bits, whose scan
# output stays on the flop.
set port_nets [dict create]
dict set port_nets q_rptr_n [pin_net [register u_cmd.q_rptr_q] QN]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set port_nets "entry0_op_n\[$bit\]" [pin_net [register "u_cmd.q_entry0_q\[[expr {49 + $bit}]\]"] QN]
  dict set port_nets "entry1_op_n\[$bit\]" [pin_net [register "u_cmd.q_entry1_q\[[expr {49 + $bit}]\]"] QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set port_nets "entry0_addr_n\[$bit\]" [pin_net [register "u_cmd.q_entry0_q\[[expr {40 + $bit}]\]"] QN]
  dict set port_nets "entry1_addr_n\[$bit\]" [pin_net [register "u_cmd.q_entry1_q\[[expr {40 + $bit}]\]"] QN]
}
dict set port_nets cd_valid_n [pin_net [register u_cmd.cd_valid_q] QN]
dict set port_nets cd_pic_write_n [pin_net [register u_cmd.cd_pic_write_q] QN]
for {set bit 0} {$bit < 5} {incr bit} {
  dict set port_nets "cd_addr_n\[$bit\]" [pin_net [register "u_cmd.cd_addr_q\[$bit\]"] QN]
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set port_nets "cd_data_low_n\[$bit\]" [pin_net [register "u_cmd.cd_data_q\[$bit\]"] QN]
  dict set port_nets "cd_data_high_n\[$bit\]" [pin_net [register "u_cmd.cd_data_q\[[expr {16 + $bit}]\]"] QN]
  dict set port_nets "h2_sample_n\[$bit\]" [pin_net [register "u_hfilter.h2_data\[$bit\]"] QN]
}
dict set port_nets drained_n [pin_net [register u_agen.drained_q] QN]
dict set port_nets head_pic_write [pin_net [register u_cmd.cd_pic_write_q] D]

set moved_pins {}
set output_net [odb::dbNet_create $block eco_clip_pic_write_next]
set pin [[register u_cmd.cd_pic_write_q] findITerm D]
$pin disconnect
$pin connect $output_net
lappend moved_pins $pin
dict set port_nets pic_write_next $output_net
for {set bit 0} {$bit < 10} {incr bit} {
  set sample [dict get $port_nets "h2_sample_n\[$bit\]"]
  set output_net [odb::dbNet_create $block "eco_clip_sample_clipped_n_$bit"]
  foreach pin [$sample getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI"} {
      $pin disconnect
      $pin connect $output_net
      lappend moved_pins $pin
    }
  }
  dict set port_nets "sample_clipped_n\[$bit\]" $output_net
}

# CELLS
# Registers take their RTL names in cm_cmd and the scan twin of their master; the other cells and nets get a
# prefix of their own.
set new_insts {}
set new_nets [dict create]
set clock_gate ""
set flops {}
foreach cell $cells {
  lassign $cell master name connections
  if {[string match TIE* $master] && [dict get $loads [lindex $connections 1]] == 1} continue
  if {[dict exists $scan_twins $master]} {
    set master [dict get $scan_twins $master]
    set name [string map {\[ \\[ \] \\]} "u_cmd.$name"]
  } else {
    set name "eco_clip_[regsub -all {[^A-Za-z0-9_]} $name _]"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_insts $inst
  if {[string match ICG* $master]} {
    set clock_gate $inst
  } elseif {[string match SDF* $master]} {
    lappend flops $inst
  }
  foreach {pin net} $connections {
    if {[dict exists $port_nets $net]} {
      set db_net [dict get $port_nets $net]
    } elseif {$net in {clk rst scan_en}} {
      dict lappend special $net [$inst findITerm $pin]
      continue
    } else {
      if {![dict exists $new_nets $net]} {
        dict set new_nets $net [odb::dbNet_create $block "eco_clip_[regsub -all {[^A-Za-z0-9_]} $net _]"]
      }
      set db_net [dict get $new_nets $net]
    }
    [$inst findITerm $pin] connect $db_net
  }
}
if {$clock_gate eq "" || [llength $flops] == 0} {
  error "the patch has no clock gate or no flops"
}
puts $report "patch cells [llength $new_insts], flops [llength $flops], moved pins [llength $moved_pins]"

# PLACEMENT
# Each new cell goes to the mean place of the pins that it shares a signal net with, over a few rounds, then is
# legalized into the free rows while every release cell stays locked.
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set anchors {}
foreach pin $moved_pins {
  lappend anchors [pin_place $pin]
}
foreach net [dict values $port_nets] {
  foreach pin [$net getITerms] {
    lappend anchors [pin_place $pin]
  }
}
set start_x [expr {[tcl::mathop::+ {*}[lmap anchor $anchors { lindex $anchor 0 }]] / [llength $anchors]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap anchor $anchors { lindex $anchor 1 }]] / [llength $anchors]}]
foreach inst $new_insts {
  $inst setLocation $start_x $start_y
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [pin_place $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$xs ne {}} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
}

# CLOCK, RESET AND SCAN ENABLE
# The clock gate joins the clock net of the nearest release gate, as the release's gates hang on the ungated
# tree, and its test enable the same gate's. The reset comes from the nearest net of the compute reset's tree
# that carries it active high.
proc centre {insts} {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc nearest {candidates x y} {
  set best ""
  foreach candidate $candidates {
    lassign [[lindex $candidate 0] getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  lindex $best 1
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

lassign [centre [list $clock_gate]] x y
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $clock_gate} {
    lappend gates [list $inst]
  }
}
set neighbour [lindex [nearest $gates $x $y] 0]
set clock_net [pin_net $neighbour CLK]
set enable_net [pin_net $neighbour SE]
puts $report "clock gate beside [$neighbour getName] on [$clock_net getName], test enable [$enable_net getName]"

# The compute reset leaves the synchronizer's bypass active low; buffers keep and inverters turn its sense.
proc reset_tree {net active_high} {
  set nets [list [list $net $active_high]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[reset_tree [$output getNet] [expr {[string match INV* $master] ? !$active_high : $active_high}]]
      }
    }
  }
  return $nets
}
set reset_root [pin_net [$block findInst u_comp_rst_c.u_bypass] Y]
set reset_nets {}
foreach entry [reset_tree $reset_root 0] {
  lassign $entry net active_high
  set source [driver_inst $net]
  if {$active_high && $source ne "NULL"} {
    lappend reset_nets [list $source $net]
  }
}
set reset_loads [lmap pin [dict get $special rst] { $pin getInst }]
lassign [centre $reset_loads] x y
set reset_net [lindex [nearest $reset_nets $x $y] 1]
puts $report "reset from [$reset_net getName] of [llength $reset_nets] active-high nets of the tree"

foreach {name net} [list clk $clock_net rst $reset_net scan_en $enable_net] {
  if {![dict exists $special $name]} continue
  foreach pin [dict get $special $name] {
    $pin connect $net
  }
}

# Behind the gate, one root buffer as on the release's gated nets.
set gated_net [pin_net $clock_gate GCLK]
$gated_net setSigType CLOCK
lassign [centre $flops] x y
insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets [$gated_net getName]] \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_clip_clock_root \
  -net_name eco_clip_clock
set clock_root [driver_inst [pin_net [lindex $flops 0] CLK]]
lappend new_insts $clock_root
foreach iterm [$clock_root getITerms] {
  if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
    [$iterm getNet] setSigType CLOCK
  }
}

# SCAN CHAIN
# The new flops go into the chain ahead of the nearest compute flop, in order along x. SDFH flops invert, and
# the twenty new ones keep the chain's sense.
set compute_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $flops $inst] >= 0} continue
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] { get_name $clock }]
  if {$clocks eq "clk"} {
    lappend compute_flops [list $inst]
  }
}
lassign [centre $flops] x y
set successor [lindex [nearest $compute_flops $x $y] 0]
set shift_in [$successor findITerm SI]
set previous [$shift_in getNet]
set first_net [$previous getName]
$shift_in disconnect
set scan_enable [pin_net $successor SE]
foreach inst [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $flops] {
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect $scan_enable
  set previous [pin_net $inst QN]
}
$shift_in connect $previous
puts $report "scan: [llength $flops] flops between $first_net and [$successor getName]"

# LEGALIZE
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $report [format "%-44s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
flush $report

read_modes
estimate_parasitics -placement
report_stage_timing eco_placed
file mkdir $build/eco_placed
write_db $build/eco_placed/$design.odb
write_def $build/eco_placed/$design.def
set new_pins [get_pins -of_objects [get_cells [lmap inst $new_insts { $inst getName }]]]
report_checks -through $new_pins -path_delay max -fields {slew cap fanout} -digits 1 > $build/eco_placed/new_paths.txt
report_checks -through $new_pins -path_delay min -fields {slew cap fanout} -digits 1 >> $build/eco_placed/new_paths.txt

# ROUTE
# Nets whose pins changed lose their wires; the router then routes them, and the new nets, around the rest.
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
foreach pin [concat $moved_pins [list $shift_in]] {
  dict set touched [[$pin getNet] getName] [$pin getNet]
}
foreach net [concat [dict values $port_nets] [list $clock_net $reset_net $enable_net]] {
  dict set touched [$net getName] $net
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts $report "nets touched [dict size $touched], wires taken off $destroyed"
global_route -end_incremental
detailed_route -output_drc $build/eco_routed/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1

# The extracted timing and the repair come in a session of their own, which reads this database.
file mkdir $build/eco_routed
write_db $build/eco_routed/$design.odb
close $report
