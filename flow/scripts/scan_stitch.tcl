source [file dirname [info script]]/load.tcl

load_stage place
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOMAINS
# A flop belongs to the domain whose clock reaches its clock pin in the functional mode. The fabric flops fill
# the last chains, and the chain where they run out continues with compute flops, so the chains cross from one
# domain to the other once.
# CLOCK GROUPS
# A scan link between flops on different clock gates sees the skew between their branches of the tree, and
# most hold buffers of release 1.1 sat on such links. Where the settings ask for it, the flops of one gate are
# kept together in a chain, ordered among themselves, so that few links cross branches. A flop without a gate
# is a group of its own.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$inst getName]
}

set compute {}
set fabric {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] { get_name $clock }]
  lassign [$inst getLocation] x y
  set flop [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$scan_order_by_gate} {
    lappend flop [clock_group $inst]
  }
  switch -- $clocks {
    clk { lappend compute $flop }
    fclk { lappend fabric $flop }
    default { error "scan flop [$inst getName] is clocked by {$clocks}" }
  }
}

set group_sums [dict create]
foreach flop [concat $compute $fabric] {
  if {[llength $flop] < 4} break
  lassign $flop inst x y group
  if {[dict exists $group_sums $group]} {
    lassign [dict get $group_sums $group] count sum_x sum_y
  } else {
    lassign {0 0.0 0.0} count sum_x sum_y
  }
  dict set group_sums $group [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

set total [expr {[llength $compute] + [llength $fabric]}]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend sizes [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
}
set fabric_sizes {}
set left [llength $fabric]
foreach size [lreverse $sizes] {
  set share [expr {min($size, $left)}]
  set fabric_sizes [linsert $fabric_sizes 0 $share]
  incr left -$share
}
set compute_sizes [lmap size $sizes share $fabric_sizes { expr {$size - $share} }]

# CHAIN REGIONS
# Each set of flops is cut in two across the longer side of its box, at the count that the chains on either
# side hold, until every part is one chain's. The compute part of the crossing chain is the compute flops
# nearest to its fabric part.
proc group_centre {group axis} {
  global group_sums
  lassign [dict get $group_sums $group] count x y
  expr {($axis == 1 ? $x : $y) / $count}
}

proc split_by_location {flops sizes} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set half [expr {[llength $sizes] / 2}]
  set count [tcl::mathop::+ {*}[lrange $sizes 0 [expr {$half - 1}]]]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -real -index $axis $flops]
  if {[llength [lindex $flops 0]] > 3} {
    set sorted [lsort -real -index end [lmap flop $sorted { lappend flop [group_centre [lindex $flop 3] $axis] }]]
    set sorted [lmap flop $sorted { lrange $flop 0 end-1 }]
  }
  concat [split_by_location [lrange $sorted 0 [expr {$count - 1}]] [lrange $sizes 0 [expr {$half - 1}]]] \
    [split_by_location [lrange $sorted $count end] [lrange $sizes $half end]]
}

set fabric_indices {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[lindex $fabric_sizes $chain] > 0} { lappend fabric_indices $chain }
}
set fabric_parts [dict create]
set parts [split_by_location $fabric [lmap chain $fabric_indices { lindex $fabric_sizes $chain }]]
foreach chain $fabric_indices part $parts {
  dict set fabric_parts $chain $part
}

set compute_parts [dict create]
set free $compute
foreach chain $fabric_indices {
  set share [lindex $compute_sizes $chain]
  if {$share == 0} continue
  set part [dict get $fabric_parts $chain]
  set cx [expr {[tcl::mathop::+ {*}[lmap flop $part { lindex $flop 1 }]] / [llength $part]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap flop $part { lindex $flop 2 }]] / [llength $part]}]
  set near [lsort -real -index end [lmap flop $free {
    lassign $flop inst x y
    lappend flop [expr {hypot($x - $cx, $y - $cy)}]
  }]]
  dict set compute_parts $chain [lmap flop [lrange $near 0 [expr {$share - 1}]] { lrange $flop 0 end-1 }]
  set free [lmap flop [lrange $near $share end] { lrange $flop 0 end-1 }]
}
set compute_indices {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[lindex $fabric_sizes $chain] == 0} { lappend compute_indices $chain }
}
set parts [split_by_location $free [lmap chain $compute_indices { lindex $compute_sizes $chain }]]
foreach chain $compute_indices part $parts {
  dict set compute_parts $chain $part
}

# ORDER
# A serpentine through strips of rows within each part, fabric flops first. A synchronizer's first stage never
# ends a chain, since its output would then leave the block, nor a chain's fabric part, whose last output
# crosses to the compute domain.
set strip 2.16
proc serpentine_order {flops} {
  global strip
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $strip))}]
    lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  lmap item [lsort -integer -index 2 [lsort -real -index 1 $keyed]] { lindex $item 0 }
}

# Groups follow the serpentine of their centres, and the flops of each group their own.
proc serpentine {flops} {
  global sync_first_stage
  if {[llength [lindex $flops 0]] > 3} {
    set members [dict create]
    foreach flop $flops {
      dict lappend members [lindex $flop 3] [lrange $flop 0 2]
    }
    set centres {}
    dict for {group group_flops} $members {
      set x [expr {[tcl::mathop::+ {*}[lmap flop $group_flops { lindex $flop 1 }]] / [llength $group_flops]}]
      set y [expr {[tcl::mathop::+ {*}[lmap flop $group_flops { lindex $flop 2 }]] / [llength $group_flops]}]
      lappend centres [list $group $x $y]
    }
    set order {}
    foreach group [serpentine_order $centres] {
      lappend order {*}[serpentine_order [dict get $members $group]]
    }
  } else {
    set order [serpentine_order $flops]
  }
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $sync_first_stage [[lindex $order $last] getName]]} break
  }
  concat [lreplace $order $last $last] [list [lindex $order $last]]
}

set ordered {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order {}
  foreach parts [list $fabric_parts $compute_parts] {
    if {[dict exists $parts $chain] && [llength [dict get $parts $chain]] > 0} {
      set order [concat $order [serpentine [dict get $parts $chain]]]
    }
  }
  lappend ordered $order
}

# STITCH
# The RTL ties each scan output low; that driver is removed and the chain's last QN takes the port.
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

file mkdir $build/scan_stitch
set report [open $build/scan_stitch/chains.txt w]
set chain 0
foreach order $ordered {
  set scan_in [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set port [$block findBTerm "$scan_out_port\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    set iterms [$tie_net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] && [$tie_net getBTerms] eq {}} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set previous $scan_in
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  $port connect $previous
  puts $report [format "chain %2d  %5d flops  fclk %4d  clk %4d  first %s  last %s" $chain [llength $order] \
    [lindex $fabric_sizes $chain] [lindex $compute_sizes $chain] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $report

# PORT CLOCKS
# The constraints time each scan port against a clock of their own choosing; it must be the clock of the flop
# at the port, or the chain would be timed across domains.
set mismatches {}
set chain 0
foreach order $ordered {
  set scan_in [get_ports "$scan_in_port\[$chain\]"]
  set scan_out [get_ports "$scan_out_port\[$chain\]"]
  set ends [list \
    [find_timing_paths -from $scan_in -to [sta::db_to_sta_pin [[lindex $order 0] findITerm SI]]] \
    [find_timing_paths -through [sta::db_to_sta_pin [[lindex $order end] findITerm QN]] -to $scan_out]]
  foreach path $ends port [list $scan_in $scan_out] {
    if {$path eq ""} {
      lappend mismatches "[get_full_name $port]: no timed path"
      continue
    }
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    if {$launch ne $capture} {
      lappend mismatches "[get_full_name $port]: launched by $launch, captured by $capture"
    }
  }
  incr chain
}
if {$mismatches ne {}} {
  error "scan ports timed across domains:\n[join $mismatches \n]"
}

# REPAIR AND LEGALIZE
# Each port that switches gets a buffer of its own, as the sign-off asks. scan_en is constant in the functional
# mode and is left to the clock tree stage.
set_dont_use $place_dont_use
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
set report [open $build/scan_stitch/timing.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set worst [lindex [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1] 0]
  set wns [expr {$worst eq "" ? 0.0 : [get_property $worst slack]}]
  set tns 0.0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "%-5s period %7.1f  WNS %8.1f  TNS %10.1f  (%5.1f %% of the period)" $name $period $wns $tns \
    [expr {100.0 * $wns / $period}]]
}
close $report
foreach clock [get_clocks *] {
  report_checks -path_group [get_name $clock] -path_delay max -fields {slew cap fanout} -digits 1
}
report_design_area

save_stage scan_stitch
