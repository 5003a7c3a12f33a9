set corners {slow fast}
source [file dirname [info script]]/../flow/scripts/load.tcl

read_db $::env(METAL_START)
set ::clock_tree_built 1
define_modes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set build $::env(METAL_BUILD)
file mkdir $build/eco
set report [open $build/eco/eco.txt w]
set eco_layers {M1 M2 M3 M4 M5}

# QUERIES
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
proc registers_matching {pattern} {
  global registers
  set found [dict values [dict filter $registers key $pattern]]
  if {$found eq {}} {
    error "no register matches $pattern"
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no cell driver"
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc mean_centre {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# Routing layers of a net's wires and vias; a via counts with both of its metals.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  lsort [dict keys $layers]
}

# A release net that the change reroutes must lie on the layers the change may use, since its old wires go.
proc reroutable {net} {
  global eco_layers
  foreach layer [wire_layers $net] {
    if {$layer ni $eco_layers} {
      return 0
    }
  }
  return 1
}

proc require_reroutable {net why} {
  if {![reroutable $net]} {
    error "net [$net getName] ($why) has wires on [wire_layers $net], above [lindex $::eco_layers end]"
  }
}

proc worst_slack {scene delay pins} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -through $pins -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  format %.1f [get_property $path slack]
}

# SPARE GROUPS
# A group is whole while every cell of it has only its own tie nets.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_(.*)$} [$inst getName] -> group kind]} {
    dict set groups $group $kind $inst
  }
}
proc group_whole {members} {
  foreach inst [dict values $members] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {![regexp {^spare_g[0-9]+_(lo|hi)$} [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# THE BLEND FACTOR
# md2_k bits 0 to 3 are forced to zero by one term that each bit's last gate takes directly. SPATIAL joins that
# term at the input of its gate with the most setup slack, and bit 4 at the register's input, which has ample
# slack, so the paths into bits 0 to 3 keep their length.
set factor [lmap bit {0 1 2 3 4} { register u_motion.md2_k\[$bit\] }]
set last_gates {}
foreach flop [lrange $factor 0 3] {
  set gate [[driver [pin_net $flop D]] getInst]
  if {[regexp {^INV} [[$gate getMaster] getName]]} {
    set gate [[driver [pin_net $gate A]] getInst]
  }
  lappend last_gates $gate
}
set shared {}
foreach iterm [[lindex $last_gates 0] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set everywhere 1
  foreach gate [lrange $last_gates 1 end] {
    set found 0
    foreach other [$gate getITerms] {
      if {[$other isInputSignal] && [$other getNet] eq $net} {
        set found 1
      }
    }
    set everywhere [expr {$everywhere && $found}]
  }
  if {$everywhere} {
    lappend shared $net
  }
}
if {[llength $shared] != 1} {
  error "bits 0 to 3 of the factor share [llength $shared] input nets, not one"
}
set zero_net [lindex $shared 0]
set zero_gate [[driver $zero_net] getInst]
if {![regexp {^OR[2-5]x} [[$zero_gate getMaster] getName]]} {
  error "the shared term [$zero_net getName] comes from [[$zero_gate getMaster] getName], not an OR"
}
set zero_pin ""
set zero_pin_slack ""
foreach iterm [$zero_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set slack [worst_slack slow max [get_pins [$zero_gate getName]/[[$iterm getMTerm] getName]]]
  puts $report "zero term input [$zero_gate getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName] setup $slack ps"
  if {$zero_pin eq "" || $slack > $zero_pin_slack} {
    set zero_pin $iterm
    set zero_pin_slack $slack
  }
}
set zero_input [$zero_pin getNet]
set top_flop [lindex $factor 4]
set top_net [pin_net $top_flop D]

# THE MOTION REGISTER
# SPATIAL is a fifth field of MOTION: the same clock leaf, and bit 24 of CD's data through the same reset select
# as the other registers that reset to zero (the select's two inputs, since its output runs on M6 and M7).
set motion [concat [registers_matching u_cmd.threshold_q*] [registers_matching u_cmd.shift_q*]]
set leaves [lsort -unique [lmap flop $motion { [pin_net $flop CLK] getName }]]
if {[llength $leaves] != 1} {
  error "the MOTION register sits on [llength $leaves] clock nets: $leaves"
}
set leaf [$block findNet [lindex $leaves 0]]
set select [[driver [pin_net [register u_cmd.origin_x_q\[24\]] D]] getInst]
if {![regexp {^AND2x} [[$select getMaster] getName]]} {
  error "bit 24's reset select is [[$select getMaster] getName], not an AND2"
}
set select_inputs [lmap pin {A B} { pin_net $select $pin }]
foreach flop [list [register u_cmd.origin_y_q\[24\]] [register u_cmd.step_x_pixel_q\[24\]]] {
  if {[pin_net $flop D] ne [pin_net [register u_cmd.origin_x_q\[24\]] D]} {
    error "[$flop getName] takes another bit 24 select"
  }
}

# GROUP
set served [concat $factor $motion]
lassign [mean_centre $served] served_x served_y
set best ""
dict for {group members} $groups {
  if {![group_whole $members]} continue
  lassign [mean_centre [dict values $members]] gx gy
  set far [expr {abs($gx - $served_x) + abs($gy - $served_y)}]
  if {$best eq "" || $far < $best_far} {
    set best $group
    set best_far $far
  }
}
set spare [dict get $groups $best]
puts $report [format "group %s, %.2f um from the centre (%.2f, %.2f) of the factor and MOTION registers" $best $best_far \
  $served_x $served_y]
set flop [dict get $spare dff]

# SCAN SPLICE
# Between two neighbours of a chain through the MOTION register, the pair nearest to the spare flop.
set splice ""
foreach load $motion {
  set link [pin_net $load SI]
  set from [[driver $link] getInst]
  if {![[$from getMaster] isSequential] || ![reroutable $link]} continue
  set far [expr {[distance $from $flop] + [distance $flop $load]}]
  if {$splice eq "" || $far < $splice_far} {
    set splice [list $from $load $link]
    set splice_far $far
  }
}
lassign $splice splice_from splice_to splice_net
set scan_enable ""
foreach load $motion {
  set net [pin_net $load SE]
  if {[reroutable $net] && ($scan_enable eq "" || [distance $load $flop] < $scan_enable_far)} {
    set scan_enable $net
    set scan_enable_far [distance $load $flop]
  }
}
if {$scan_enable eq ""} {
  error "no scan enable of the MOTION register lies on M1 to M5"
}

# EVERY RELEASE NET THAT THE CHANGE REROUTES
set tie_low [$block findNet spare_${best}_lo]
set tie_high [$block findNet spare_${best}_hi]
set release_nets [list $leaf clock $scan_enable "scan enable" $splice_net "scan link" [lindex $select_inputs 0] \
  "bit 24 select input" [lindex $select_inputs 1] "bit 24 select input" $zero_input "zero term input" \
  $top_net "factor bit 4 next state" $tie_low "tie low" $tie_high "tie high"]
foreach {net why} $release_nets {
  require_reroutable $net $why
  puts $report "release net [$net getName] ($why) on [join [wire_layers $net] " "]"
}

# CONNECTIONS
set_routing_layers -signal [join [list [lindex $signal_layers 0] [lindex $eco_layers end]] -] \
  -clock [join [list [lindex $clock_layers 0] [lindex $eco_layers end]] -]
foreach {layer adjustment} $routing_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched [dict create]
foreach {net why} $release_nets {
  dict set touched [$net getName] $net
}
proc new_net {name} {
  global block touched
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set touched $name $net
  return $net
}
# Spare cells are held from repair; a used one is released for its new connections and held again after them.
proc connect {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set spatial_next [new_net eco_spatial_next]
set spatial_n [new_net eco_spatial_n]
set spatial [new_net eco_spatial]
set zero_n [new_net eco_factor_zero_n]
set zero [new_net eco_factor_zero]
set top_n [new_net eco_factor_top_n]
set top [new_net eco_factor_top]

connect $flop CLK $leaf
connect $flop D $spatial_next
connect $flop SE $scan_enable
connect $flop SI $splice_net
connect $flop QN $spatial_n
connect $splice_to SI $spatial_n

set and [dict get $spare ao22]
connect $and A1 [lindex $select_inputs 0]
connect $and A2 [lindex $select_inputs 1]
connect $and Y $spatial_next

set inverter [dict get $spare inv_0]
connect $inverter A $spatial_n
connect $inverter Y $spatial

set zero_or [dict get $spare nor2_0]
connect $zero_or A $zero_input
connect $zero_or B $spatial
connect $zero_or Y $zero_n
set zero_inverter [dict get $spare inv_1]
connect $zero_inverter A $zero_n
connect $zero_inverter Y $zero
connect $zero_gate [[$zero_pin getMTerm] getName] $zero

set top_or [dict get $spare nor2_1]
connect $top_or A $top_net
connect $top_or B $spatial
connect $top_or Y $top_n
set top_inverter [dict get $spare nand2_0]
connect $top_inverter A $top_n
connect $top_inverter B $tie_high
connect $top_inverter Y $top
connect $top_flop D $top

# CHANGE LIST
set used [list \
  $flop "SPATIAL register, MOTION bit 24" \
  $and "bit 24 reset select (AND)" \
  $inverter "SPATIAL, true polarity" \
  $zero_or "zero term OR SPATIAL, inverted" \
  $zero_inverter "zero term OR SPATIAL" \
  $top_or "factor bit 4 OR SPATIAL, inverted" \
  $top_inverter "factor bit 4 OR SPATIAL (NAND2 as inverter)"]
set changes [open $build/eco/changes.tsv w]
puts $changes "# Spare cells that the metal-only ECO of release 1.6 uses; written by metal/eco.tcl."
puts $changes "instance\tgroup\tmaster\tfunction\tconnections"
foreach {inst function} $used {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
  }
  puts $changes [join [list [$inst getName] $best [[$inst getMaster] getName] $function [join $pins " "]] \t]
}
close $changes
puts $report "scan: [$flop getName] between [$splice_from getName] and [$splice_to getName] on [$splice_net getName],\
  scan enable [$scan_enable getName]"
puts $report "zero term [$zero_net getName] from [$zero_gate getName], SPATIAL joins its input\
  [[$zero_pin getMTerm] getName] ([$zero_input getName], setup $zero_pin_slack ps)"
puts $report "bit 24 select [$select getName] inputs [lmap net $select_inputs { $net getName }]"

# PLANNED TIMING
# Each new path at both corners with placement parasitics, before routing.
estimate_parasitics -placement
proc report_new_paths {title} {
  global report used
  puts $report $title
  foreach {inst function} $used {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[regexp {^spare_g[0-9]+_(lo|hi)$} [[$iterm getNet] getName]]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts $report [format "  %-28s %-4s setup/slow %8s  hold/fast %8s" [$inst getName] \
        [[$iterm getMTerm] getName] [worst_slack slow max $pin] [worst_slack fast min $pin]]
    }
  }
  foreach flop $::factor {
    set pin [get_pins [$flop getName]/D]
    puts $report [format "  %-28s %-4s setup/slow %8s  hold/fast %8s" [$flop getName] D \
      [worst_slack slow max $pin] [worst_slack fast min $pin]]
  }
}
report_new_paths "new paths, placement parasitics"
flush $report

# ROUTE
# The nets whose pins changed lose their wires and are routed again on M2 to M5 with the new ones; every other
# wire of the release stays.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets rerouted [dict size $touched]: [lsort [dict keys $touched]]"
global_route -end_incremental

# The rerouted nets go first and keep to their guides' layers, which the global route held to M2 to M5; the
# release's wires stay where they are.
detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -first_nets [lsort [dict keys $touched]] -no_timing \
  -droute_time_limit 900 -verbose 1
foreach {name net} $touched {
  puts $report "routed [$net getName] on [join [wire_layers $net] " "]"
}
write_db $build/eco/$design.odb
write_def $build/eco/$design.def
close $report
