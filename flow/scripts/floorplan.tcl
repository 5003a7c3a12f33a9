source [file dirname [info script]]/load.tcl

load_stage netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops count at their scan twins' area, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]

# OUTLINE
# The core is the die's L shrunk by the margin, so its area is (W - 2m)(H - 2m) less the notch; solve for H.
set r $aspect_ratio
set m $core_margin
set a [expr {$r * (1.0 - $notch_width * $notch_height)}]
set b [expr {-2.0 * $m * ($r + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set site_width 0.054
set row_height 0.27
proc snap {value step} {
  expr {round($value / $step) * $step}
}
if {[llength $frozen_die]} {
  lassign $frozen_die die_w die_h
  lassign $frozen_notch notch_x notch_y
} else {
  set die_h [snap $height $row_height]
  set die_w [snap [expr {$r * $height}] [expr {2 * $site_width}]]
  set notch_x [snap [expr {(1.0 - $notch_width) * $die_w}] [expr {2 * $site_width}]]
  set notch_y [snap [expr {(1.0 - $notch_height) * $die_h}] $row_height]
}

set die_polygon [list 0 0 $die_w 0 $die_w $notch_y $notch_x $notch_y $notch_x $die_h 0 $die_h]
set core_polygon [list $m $m [expr {$die_w - $m}] $m [expr {$die_w - $m}] [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_h - $m}] $m [expr {$die_h - $m}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform_dir/openRoad/make_tracks.tcl

file mkdir $build/floorplan
set core_l_area [expr {($die_w - 2 * $m) * ($die_h - 2 * $m) - ($die_w - $notch_x) * ($die_h - $notch_y)}]
set report [open $build/floorplan/outline.txt w]
puts $report [format "cell area, scan twins   %10.1f um2" $cell_area]
puts $report [format "macro area              %10.1f um2" $macro_area]
puts $report [format "die bounding box        %6.2f x %6.2f um, %s" $die_w $die_h \
  [expr {[llength $frozen_die] ? "frozen" : "derived"}]]
puts $report [format "notch                   x > %.2f, y > %.2f um" $notch_x $notch_y]
puts $report [format "core L area             %10.1f um2" $core_l_area]
puts $report [format "utilization on the L    %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]
close $report

# NOTCH KEEP-OUT
# Every router must stay out of the notch, which holds another block's macros.
set notch_box [list $notch_x $notch_y $die_w $die_h]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $notch_box -layer [$layer getName]
  }
}

# BANKS
# Columns from the west: a mirrored bank (pins east), the channel, a bank in R0 (pins west). The first column
# is flush with the west core edge and the second with the notch, so no row between a bank and the core edge
# is too short for a tap. Bank y is on the M4 pin track grid.
set banks_north {}
set banks_south {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $bank_row_north} { lappend banks_north [list [$inst getName] $inst] }
  if {$name eq $bank_row_south} { lappend banks_south [list [$inst getName] $inst] }
}
set banks_north [lmap item [lsort -dictionary -index 0 $banks_north] { lindex $item 1 }]
set banks_south [lmap item [lsort -dictionary -index 0 $banks_south] { lindex $item 1 }]

set bank_width [expr {[[[lindex $banks_north 0] getMaster] getWidth] / double($dbu)}]
set north_height [expr {[[[lindex $banks_north 0] getMaster] getHeight] / double($dbu)}]
set south_height [expr {[[[lindex $banks_south 0] getMaster] getHeight] / double($dbu)}]
# A leftover too narrow for tapped rows goes into the channels, and the columns then stand back to back, a
# gap apart that keeps the banks' obstructions clear of each other.
set arm_width [expr {$notch_x - 2 * $m}]
set column_gap [expr {$arm_width - 2 * (2 * $bank_width + $bank_channel)}]
if {$column_gap < $min_row_length + 2 * [lindex $macro_halo 0]} {
  set bank_channel [expr {$bank_channel + ($column_gap - $bank_gap) / 2.0}]
  set column_gap $bank_gap
}
if {$bank_channel < $min_row_length + 2 * [lindex $macro_halo 0]} {
  error "the west arm leaves channels of $bank_channel um"
}
set column_width [expr {2 * $bank_width + $bank_channel}]
set column_x [list $m [expr {$notch_x - $m - $column_width}]]
if {$notch_x > $bank_arm_width * $die_w + $site_width} {
  error "the bank columns reach past the west arm"
}

set track 0.048
set north_y [expr {floor(($die_h - $m - $north_height) / $track) * $track}]
# The rows stand a gap apart, so that the pins next to it can be reached without touching the other bank.
set south_y [expr {$north_y - $south_height - $bank_row_gap}]
if {$south_y < $bank_arm_floor * $die_h} {
  error "the banks reach below [expr {$bank_arm_floor * $die_h}] um"
}

set report [open $build/floorplan/outline.txt a]
foreach row [list [list $banks_north $north_y] [list $banks_south $south_y]] {
  lassign $row banks y
  foreach inst $banks slot {0 1 2 3} {
    set column [lindex $column_x [expr {$slot / 2}]]
    if {$slot % 2 == 0} {
      set x $column
      set orient MY
    } else {
      set x [expr {$column + $bank_width + $bank_channel}]
      set orient R0
    }
    set x [snap $x $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts $report [format "%-44s %-16s %3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
  }
}
close $report

# PINS
place_pins_by_plan

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width $min_row_length

save_stage floorplan
