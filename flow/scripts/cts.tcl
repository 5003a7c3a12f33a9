set corners {slow fast}
source [file dirname [info script]]/load.tcl

load_stage [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "scan_stitch"}]
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK CLOCKS
# The tree builder would give the banks a tree of their own, clocked apart from their flops. Their clock pins
# leave the net for the build and join the register tree after it.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend banks $inst
    [$inst findITerm $bank_clock_pin] disconnect
  }
}

# UPPER CLOCK GATES
# A gate ahead of other gates is placed at the centre of the registers below it, so that the branch which it
# stops starts among them and the tree is built through it from there.
proc registers_below {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend registers {*}[registers_below [$output getNet]]
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend registers $inst
    }
  }
  return $registers
}
if {$upper_gate_pattern ne ""} {
  file mkdir $build/cts
  set gate_report [open $build/cts/upper_gates.txt w]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $upper_gate_pattern [$inst getName]]} continue
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {$registers eq {}} {
      error "clock gate [$inst getName] has no register below it"
    }
    set sum_x 0
    set sum_y 0
    foreach register $registers {
      lassign [$register getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {round($sum_x / double([llength $registers]))}]
    set centre_y [expr {round($sum_y / double([llength $registers]))}]
    lassign [$inst getLocation] x y
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    puts $gate_report [format "%-32s %5d registers, centre (%.2f, %.2f) um, moved %.2f um" [$inst getName] \
      [llength $registers] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
      [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]]
    incr moved
  }
  close $gate_report
  if {$moved == 0} {
    error "no clock gate matches $upper_gate_pattern"
  }
  detailed_placement
}

# TREES
set tree_args {}
if {$clock_cluster_diameter ne {}} {
  lappend tree_args -sink_clustering_max_diameter $clock_cluster_diameter
}
if {$clock_max_slew ne {}} {
  lappend tree_args -max_slew $clock_max_slew
}
if {$clock_cap_derate ne {}} {
  lappend tree_args -sink_buffer_max_cap_derate $clock_cap_derate
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_sink_cluster {*}$tree_args

# Each bank joins the ungated leaf of its clock's tree nearest to its clock pin: a leaf whose buffers lead back
# to the clock port through tree buffers alone.
proc tree_buffer {inst} {
  global clock_root_buffer clock_buffers
  expr {[[$inst getMaster] getName] in [concat $clock_root_buffer $clock_buffers]}
}
proc ungated {inst port} {
  while {1} {
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$input getNet]
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![tree_buffer $driver]} {
      return 0
    }
    set inst $driver
  }
}
proc clock_leaves {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![tree_buffer $inst]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    set registers [lmap load [$net getITerms] {
      expr {[[[$load getInst] getMaster] isSequential] && ![[[$load getInst] getMaster] isBlock] ? $load : [continue]}
    }]
    if {$registers ne {} && [ungated $inst $port]} {
      lappend leaves [list $inst $net]
    }
  }
  return $leaves
}
file mkdir $build/cts
set report [open $build/cts/banks.txt w]
set leaves [clock_leaves $bank_clock_port]
foreach inst $banks {
  set iterm [$inst findITerm $bank_clock_pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$leaf]
    }
  }
  if {$best eq ""} {
    error "no ungated leaf of $bank_clock_port for [$inst getName]"
  }
  lassign $best distance leaf leaf_net
  # The bank gets a buffer of its own beside the leaf, fed as the leaf is, so that the leaf's registers keep
  # their clock slew and the bank their latency.
  set leaf_input [lindex [lmap pin [$leaf getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
  $iterm connect [$leaf_input getNet]
  lassign [$leaf getLocation] x y
  insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [sta::db_to_sta_pin $iterm] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name bank_clock -net_name bank_clock
  puts $report [format "%-52s %-28s %6.1f um" [$inst getName] [$leaf getName] [expr {$distance / double($dbu)}]]
}
close $report

# CONSTRAINTS ON THE TREE
# Port delays now count from the registers' mean clock arrival. An input delay with a reference pin doesn't
# replace one without, so the modes start afresh and drop the constraints read before the tree.
set ::clock_tree_built 1
define_modes
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_modes

# SCAN ENABLE
# scan_en is held at 0 in the functional mode, so port buffering and repair pass it by: it gets a buffer at the
# port, and its loads a tree.
insert_buffer -buffer_cell $scan_enable_buffer -net [get_nets $scan_enable_port] -buffer_name scan_enable \
  -net_name scan_enable
repair_design -case_ports

# REPAIR
estimate_parasitics -placement
repair_timing -setup
if {$recover_setup_margin ne {}} {
  repair_timing -recover_power 100 -setup_margin $recover_setup_margin
}
if {"cts" in $hold_repair_stages} {
  repair_hold $hold_margin
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing cts
report_cells cts

save_stage cts
