set corners {slow fast}
source [file dirname [info script]]/../flow/scripts/load.tcl

# Slack at both candidate points of the SPATIAL select, the spare groups nearest to the pins that each change
# serves, the clock leaf of the MOTION register and the scan links near the chosen spare flop, on release 1.5's
# final database with extracted wires.
read_db $::env(PLAN_LAYOUT)
set ::clock_tree_built 1
define_modes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PLAN_OUT) w]

proc worst {scene delay args} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    return [list "" "" ""]
  }
  list [format %.1f [get_property $path slack]] [string map {\\ {}} [get_full_name [get_property $path startpoint]]] \
    [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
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

# SPARE GROUPS
# A group is free while every cell of it has its inputs on its own tie cells.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} continue
  dict lappend groups $group $inst
}
proc group_free {members} {
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] && ![regexp {^spare_g[0-9]+_(lo|hi)$} [$net getName]]} {
        return 0
      }
      if {[$iterm isOutputSignal] && ![regexp {^spare_g[0-9]+_(lo|hi)$} [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}
proc nearest_groups {x y count} {
  global groups
  set ranked {}
  dict for {group members} $groups {
    if {![group_free $members]} continue
    lassign [mean_centre $members] gx gy
    lappend ranked [list $group [format %.2f [expr {abs($gx - $x) + abs($gy - $y)}]] [format %.2f $gx] [format %.2f $gy]]
  }
  lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]
}

# CANDIDATE POINTS
set factor [get_cells {u_motion.md2_k*}]
set factor_d [get_pins -of_objects $factor -filter "name == D"]
puts $out "point\tscene\tcheck\tslack_ps\tstart\tend"
foreach pin $factor_d {
  puts $out [join [list "factor input" func_slow setup {*}[worst slow max -to $pin]] \t]
  puts $out [join [list "factor input" func_fast hold {*}[worst fast min -to $pin]] \t]
}
foreach cell $factor {
  puts $out [join [list "factor output" func_slow setup {*}[worst slow max -from $cell]] \t]
}
puts $out [join [list "factor output, all" func_slow setup {*}[worst slow max -from $factor]] \t]

# MOTION REGISTER
set motion [get_cells {u_cmd.threshold_q* u_cmd.shift_q*}]
set leaves [lsort -unique [lmap cell $motion { get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]] }]]
puts $out "motion clock leaves\t$leaves"
set source_flop [get_cells {u_cmd.origin_x_q[24]*}]
set data_net [get_full_name [get_nets -of_objects [get_pins -of_objects $source_flop -filter "name == D"]]]
puts $out "bit 24 next state\t$data_net"
puts $out [join [list "bit 24 next state" func_slow setup {*}[worst slow max -to [get_pins -of_objects $source_flop -filter "name == D"]]] \t]
puts $out [join [list "bit 24 next state" func_fast hold {*}[worst fast min -to [get_pins -of_objects $source_flop -filter "name == D"]]] \t]
foreach cell $motion {
  puts $out [join [list "motion register" func_fast hold {*}[worst fast min -to [get_pins -of_objects $cell -filter "name == D"]]] \t]
}

# NEAREST FREE GROUPS
set factor_insts [lmap cell $factor { $block findInst [get_full_name $cell] }]
set motion_insts [lmap cell $motion { $block findInst [get_full_name $cell] }]
lassign [mean_centre $factor_insts] fx fy
lassign [mean_centre $motion_insts] mx my
puts $out [format "factor register centre\t%.2f\t%.2f" $fx $fy]
puts $out [format "motion register centre\t%.2f\t%.2f" $mx $my]
foreach row [nearest_groups $fx $fy 4] {
  puts $out "near factor\t[join $row \t]"
}
foreach row [nearest_groups $mx $my 4] {
  puts $out "near motion\t[join $row \t]"
}

# SCAN LINKS
# Every link from a flop's output to the next flop's scan input, with the two flops' centres, nearest first to
# the MOTION register's centre.
set links {}
foreach inst $motion_insts {
  set si [$inst findITerm SI]
  set net [$si getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [centre $driver] x0 y0
  lassign [centre $inst] x1 y1
  lappend links [list [$driver getName] [$inst getName] [$net getName] [format %.2f $x0] [format %.2f $y0] \
    [format %.2f $x1] [format %.2f $y1] [[$driver getMaster] getName]]
}
foreach link $links {
  puts $out "motion scan link\t[join $link \t]"
}
close $out
