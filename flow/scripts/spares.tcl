source [file dirname [info script]]/load.tcl

load_stage scan_stitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# STANDARD CELLS BY UNIT
proc unit_of {name} {
  global spare_control_units spare_datapath_units
  foreach unit [concat $spare_control_units $spare_datapath_units] {
    if {[string match $unit* $name]} {
      return $unit
    }
  }
  return ""
}

set cells {}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[matches_any [concat $tap_master $fill_masters DECAP*] [$master getName]]} continue
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [unit_of [$inst getName]]]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# GRID
# The datapath lattice is centred on the core, and the fine lattice divides it, so that every datapath point is
# a fine one. Each point counts the named cells of its own fine tile, or of the tiles around it when its own
# holds none.
set step [expr {int(round($spare_pitch / $spare_control_pitch))}]
set fine $spare_control_pitch
proc lattice {low high} {
  global spare_pitch fine
  set count [expr {max(1, int(round(($high - $low) / $spare_pitch)))}]
  set origin [expr {$low + ($high - $low - ($count - 1) * $spare_pitch) / 2.0}]
  set first [expr {-int(floor(($origin - $low) / $fine))}]
  set last [expr {int(floor(($high - $origin) / $fine))}]
  list $origin $first $last
}
lassign [lattice $core_x0 $core_x1] offset_x first_column last_column
lassign [lattice $core_y0 $core_y1] offset_y first_line last_line

set tiles [dict create]
foreach cell $cells {
  lassign $cell x y unit
  if {$unit eq ""} continue
  set key [expr {int(round(($x - $offset_x) / $fine))}],[expr {int(round(($y - $offset_y) / $fine))}]
  dict incr tiles $key,$unit
}
proc tile_unit {column line} {
  global tiles spare_control_units spare_datapath_units
  foreach reach {0 1} {
    set counts [dict create]
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
      for {set j [expr {$line - $reach}]} {$j <= $line + $reach} {incr j} {
        foreach unit [concat $spare_control_units $spare_datapath_units] {
          if {[dict exists $tiles $i,$j,$unit]} {
            dict incr counts $unit [dict get $tiles $i,$j,$unit]
          }
        }
      }
    }
    if {[dict size $counts] > 0} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
  }
  return ""
}

# A point must stand on a row and off every macro and its halo.
proc on_rows {x y} {
  global block dbu macros macro_halo
  lassign $macro_halo halo_x halo_y
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [$box xMin] / double($dbu) - $halo_x && $x < [$box xMax] / double($dbu) + $halo_x &&
        $y > [$box yMin] / double($dbu) - $halo_y && $y < [$box yMax] / double($dbu) + $halo_y} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] / double($dbu) && $x <= [$box xMax] / double($dbu) &&
        $y >= [$box yMin] / double($dbu) && $y < [$box yMax] / double($dbu)} {
      return 1
    }
  }
  return 0
}

set candidates {}
set points {}
for {set i $first_column} {$i <= $last_column} {incr i} {
  for {set j $first_line} {$j <= $last_line} {incr j} {
    set x [expr {$offset_x + $i * $fine}]
    set y [expr {$offset_y + $j * $fine}]
    if {![on_rows $x $y]} continue
    set unit [tile_unit $i $j]
    lappend candidates [list $x $y $unit]
    if {($i % $step == 0 && $j % $step == 0) || $unit in $spare_control_units} {
      lappend points [list $x $y $unit]
    }
  }
}

# COVERAGE
# Coverage is measured at the cells and along every row at 1 um steps, so that cells that the tree and repair
# add later are covered too. The spot farthest from every point gets the nearest free lattice point within
# reach, or a point of its own.
set spots [lmap cell $cells { lrange $cell 0 1 }]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 1.0}]} {
    lappend spots [list $x $y]
  }
}
set nearest {}
foreach spot $spots {
  lassign $spot x y
  set best inf
  foreach point $points {
    set best [expr {min($best, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
  }
  lappend nearest $best
}
set added 0
while {1} {
  set far [lindex [lsort -real -decreasing -indices $nearest] 0]
  if {[lindex $nearest $far] <= $spare_distance_max} break
  lassign [lindex $spots $far] x y
  set choice [list $x $y ""]
  set best $spare_distance_max
  foreach candidate $candidates {
    set distance [expr {hypot($x - [lindex $candidate 0], $y - [lindex $candidate 1])}]
    if {$distance <= $best && $candidate ni $points} {
      set best $distance
      set choice $candidate
    }
  }
  lappend points $choice
  incr added
  lassign $choice px py
  set nearest [lmap spot $spots distance $nearest {
    expr {min($distance, hypot([lindex $spot 0] - $px, [lindex $spot 1] - $py))}
  }]
}

# GROUPS
# Groups are numbered from the south-west, row of points by row of points.
set points [lsort -real -index 0 $points]
set points [lsort -real -index 1 $points]
set db [ord::get_db]
set members {}
foreach {kind master count high} $spare_kinds {
  for {set n 0} {$n < $count} {incr n} {
    lappend members [list $kind [expr {$count > 1 ? "${kind}_$n" : $kind}] $master $high]
  }
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

set spare_area 0.0
set groups {}
set number 0
foreach point $points {
  set group [format g%02d $number]
  incr number
  set insts {}
  set low [odb::dbInst_create $block [$db findMaster $spare_tie_low] spare_${group}_tielo]
  set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] spare_${group}_tiehi]
  set low_net [new_net spare_${group}_lo]
  set high_net [new_net spare_${group}_hi]
  [$low findITerm L] connect $low_net
  [$high findITerm H] connect $high_net
  lappend insts $low $high
  foreach member $members {
    lassign $member kind name master tied_high
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {[[$iterm getMTerm] getName] in $tied_high ? $high_net : $low_net}]
      }
    }
    lappend insts $inst
  }

  # Two rows side by side, centred on the point; the legalizer settles them.
  lassign $point px py
  set row_height [[[lindex $insts 0] getMaster] getHeight]
  set row_width 0
  foreach inst $insts {
    incr row_width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$row_width / 2}]
  set x [expr {int($px * $dbu) - $row_width / 2}]
  set y [expr {int($py * $dbu)}]
  set width 0
  foreach inst $insts {
    if {$width >= $row_width} {
      set x [expr {int($px * $dbu) - $row_width / 2}]
      set y [expr {$y + $row_height}]
      set width 0
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    incr width [[$inst getMaster] getWidth]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  lappend groups [list $group $insts]
}

# DONT_TOUCH
# The flops are dont_touch too. The tree builder stops on a dont_touch flop that it must clock (ODB-0370), but
# with their clock pins tied these are no sinks, and the tree, repair and routing run through with them.
foreach group $groups {
  foreach inst [lindex $group 1] {
    $inst setDoNotTouch 1
  }
}
global_connect

# LEGALIZE
detailed_placement
check_placement

# The groups are fixed, so that the later stages' legalization leaves them where the list puts them.
foreach group $groups {
  foreach inst [lindex $group 1] {
    $inst setPlacementStatus FIRM
  }
}

# LIST
set share [expr {100.0 * $spare_area / $cell_area}]
if {$share > $spare_area_max_pct} {
  error [format "spare cells take %.1f um2, %.2f%% of the standard-cell area, over %.1f%%" $spare_area $share \
    $spare_area_max_pct]
}
file mkdir $build/spares
set list [open $build/spares/groups.txt w]
puts $list "group  x_um     y_um     unit         cells"
set centres {}
set total 0
foreach group $groups point $points {
  lassign $group name insts
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set cx [expr {$xs / [llength $insts]}]
  set cy [expr {$ys / [llength $insts]}]
  lappend centres [list $cx $cy]
  set unit [lindex $point 2]
  puts $list [format "%-6s %7.2f  %7.2f  %-12s %5d" $name $cx $cy [expr {$unit eq "" ? "-" : $unit}] [llength $insts]]
  incr total [llength $insts]
}

# Distance from the legalized groups, each at the mean of its cells' centres.
set worst 0.0
foreach cell $cells {
  lassign $cell x y
  set best inf
  foreach centre $centres {
    set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  set worst [expr {max($worst, $best)}]
}
puts $list [format "spares: %d groups (%d added for coverage), %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells,\
  largest distance %.1f um" [llength $groups] $added $total $spare_area $share $cell_area $worst]
close $list

save_stage spares
