source [file dirname [info script]]/../settings.tcl

set design $::env(DESIGN)
set build $::env(DESIGN_BUILD)
set views $build/views
file mkdir $views
read_db $build/final/$design.odb

# OUTLINE
# The die is the L that the floorplan drew: the bounding box less the north-east notch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_points [[$block getDieAreaPolygon] getPoints]
set xs [lsort -integer -unique [lmap point $die_points { lindex $point 0 }]]
set ys [lsort -integer -unique [lmap point $die_points { lindex $point 1 }]]
if {[llength $die_points] != 6 || [llength $xs] != 3 || [llength $ys] != 3 \
    || [list [lindex $xs 1] [lindex $ys 1]] ni $die_points} {
  error "die outline is not an L: $die_points"
}
lassign [lmap value $xs { expr {$value / double($dbu)} }] die_x0 notch_x die_x1
lassign [lmap value $ys { expr {$value / double($dbu)} }] die_y0 notch_y die_y1
if {[list [lindex $xs 2] [lindex $ys 2]] in $die_points} {
  error "the notch of the outline is not in the north-east corner: $die_points"
}

# The chip's overlap check reads the L from this DEF, since a LEF macro is a rectangle and the kit's technology
# has no overlap layer.
set outline [open $views/${design}_outline.def w]
puts $outline "# Outline of $design, written by flow/scripts/views_layout.tcl (make views)"
puts $outline "VERSION 5.8 ;"
puts $outline "DIVIDERCHAR \"/\" ;"
puts $outline "BUSBITCHARS \"\[\]\" ;"
puts $outline "DESIGN $design ;"
puts $outline "UNITS DISTANCE MICRONS $dbu ;"
puts $outline "DIEAREA [join [lmap point $die_points { format "( %d %d )" {*}$point }]] ;"
puts $outline "END DESIGN"
close $outline

# ABSTRACT
# The block occupies every layer over the L, M8 and M9 with its supply mesh, so each layer is blocked over the
# L and only the pins stay open. The notch is left free on every layer for the chip's own macros and wires.
# write_abstract_lef blocks the whole bounding box, so its obstructions are replaced by the L's two rectangles.
# The bounding-box abstract is kept as a bad case of the views check.
file mkdir $build/views_layout
set box_lef $build/views_layout/bounding_box.lef
write_abstract_lef -bloat_occupied_layers $box_lef

set l_rects [list \
  [list $die_x0 $die_y0 $die_x1 $notch_y] \
  [list $die_x0 $notch_y $notch_x $die_y1]]
set source [open $box_lef]
set lef [open $views/$design.lef w]
puts $lef "# Abstract of $design, written by flow/scripts/views_layout.tcl (make views)"
set section ""
while {[gets $source line] >= 0} {
  if {[regexp {^# generated-by} $line]} {
    continue
  }
  if {$line eq "  OBS"} {
    set section obs
    puts $lef $line
    continue
  }
  if {$section eq "obs"} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      puts $lef "    LAYER $layer ;"
      foreach rect $l_rects {
        puts $lef [format "      RECT  %s %s %s %s ;" {*}[lmap value $rect { format %.3f $value }]]
      }
    } elseif {$line eq "  END"} {
      set section ""
      puts $lef $line
    }
    continue
  }
  puts $lef $line
}
close $source
close $lef

# NETLISTS
# The netlist with supplies holds every cell of the GDS, for LVS at the top. The one without them leaves out
# the taps and fill, which have no timing view, and goes with the SPEF to flat timing and to simulation.
write_verilog -include_pwr_gnd $views/${design}_pg.v
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern [concat $tap_master $fill_masters DECAP*] {
      if {[string match $pattern [$master getName]]} {
        lappend physical_masters [$master getName]
        break
      }
    }
  }
}
write_verilog -remove_cells $physical_masters $views/$design.v
