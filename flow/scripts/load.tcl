source [file dirname [info script]]/../settings.tcl

set design $::env(DESIGN)
set build $::env(DESIGN_BUILD)
set_thread_count $threads

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
# A stage that sets corners before this file is timed at the slow and the fast corner. The banks have one view,
# which the fast corner reads from a copy under another library name, since a library is read only once.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  file mkdir $build/libraries
  set fast_libs $fast_cell_libs
  foreach lib $fast_cell_libs {
    read_liberty -corner fast $lib
  }
  foreach lib $macro_libs {
    set name [file rootname [file tail $lib]]
    set copy $build/libraries/${name}_fast.lib
    set file [open $lib]
    set text [read $file]
    close $file
    set file [open $copy w]
    puts -nonewline $file [regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library(${name}_fast)"]
    close $file
    read_liberty -corner fast $copy
    lappend fast_libs $copy
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Reads the checkpoint of a stage, or the netlist for the first one.
proc load_stage {stage} {
  global build design
  if {$stage eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $design
  } else {
    read_db $build/$stage/$design.odb
  }
}

# Writes the checkpoint of a stage.
proc save_stage {stage} {
  global build design
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
}

# Pins by group, each on its own span of one edge, measured along the die's bounding box. A layout that keeps a
# released abstract takes every signal pin from it instead, fixed.
proc place_pins_by_plan {} {
  global pin_groups pin_layer_horizontal pin_layer_vertical pin_min_distance pin_abstract
  if {$pin_abstract ne ""} {
    place_pins_from_abstract $pin_abstract
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_w [expr {[$die dx] / double($dbu)}]
  set die_h [expr {[$die dy] / double($dbu)}]
  set edge_name {west left south bottom east right}
  foreach {group patterns edge span} $pin_groups {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_name $port]
      }
    }
    set side [expr {$edge eq "south" ? $die_w : $die_h}]
    set from [format %.3f [expr {[lindex $span 0] * $side}]]
    set to [format %.3f [expr {[lindex $span 1] * $side}]]
    set_io_pin_constraint -pin_names $names -region [dict get $edge_name $edge]:$from-$to
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_min_distance -min_distance_in_tracks
}

proc place_pins_from_abstract {lef} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set pin ""
  set signal 0
  set layer ""
  set placed {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set signal 0
      set layer ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*USE\s+SIGNAL\s*;} $line]} {
      set signal 1
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$signal && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      lappend placed $pin
      set pin ""
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }

  # Every signal port of the netlist must find its pin, and the abstract may hold no other.
  set ports [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]
  if {[lsort $ports] ne [lsort -unique $placed]} {
    error "the abstract $lef has [llength $placed] signal pins for [llength $ports] signal ports of the netlist"
  }
}

proc strap_options {strap} {
  set options {}
  dict for {key value} $strap {
    lappend options -$key $value
  }
  return $options
}

proc read_constraints {} {
  global platform_dir
  read_sdc $::env(FUNC_SDC)
  source $platform_dir/setRC.tcl
}

# Both modes at both corners, so that repair sees the shift mode's paths too. The first mode takes the place
# of the session's default one and drops what was read into it. The scenes come before the parasitics, which
# each scene keeps for itself, and the constraints after them, since port delays count from the registers'
# clock arrival on those wires.
proc define_modes {} {
  global platform_dir slow_libs fast_libs
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  set_mode func
  source $platform_dir/setRC.tcl
}

proc read_modes {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
}

# Worst and total slack of each clock, setup and hold, in every scene.
proc report_stage_timing {stage} {
  global build
  file mkdir $build/$stage
  set report [open $build/$stage/timing.txt w]
  foreach scene [get_scenes] {
    foreach delay {max min} check {setup hold} {
      set worst [dict create]
      set total [dict create]
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
          dict set worst $clock $slack
        }
        dict set total $clock 0.0
      }
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
        set clock [get_name [get_property $path endpoint_clock]]
        dict set total $clock [expr {[dict get $total $clock] + [get_property $path slack]}]
      }
      foreach clock [lsort [dict keys $worst]] {
        puts $report [format "%-11s %-5s %-5s WNS %8.1f  TNS %10.1f" [get_name $scene] $check $clock \
          [dict get $worst $clock] [dict get $total $clock]]
      }
    }
  }
  close $report
}

# Hold repair with the delay cells of the settings, which the placement's bar keeps from setup repair after it.
proc repair_hold {margin} {
  global hold_cells place_dont_use
  if {$hold_cells ne {}} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $margin
  if {$hold_cells ne {}} {
    set_dont_use $place_dont_use
  }
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cells by kind, and their share of the rows.
proc report_cells {stage} {
  global build tap_master fill_masters
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set kind logic
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match $tap_master $name]} {
      set kind taps
    } elseif {[matches_any $fill_masters $name]} {
      set kind fill
    } elseif {[string match DECAP* $name]} {
      set kind decap
    } elseif {[string match ICG* $name]} {
      set kind clock_gates
    } elseif {[$master isSequential]} {
      set kind flops
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set kind inverters
      if {[regexp {^(BUF|HB)} $name]} {
        set kind buffers
      }
      set output [lsearch -inline -all -not -exact [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""} }] ""]
      if {$output ne {} && [[lindex $output 0] getSigType] eq "CLOCK"} {
        set kind clock_$kind
      }
    }
    dict incr counts $kind
    if {![dict exists $areas $kind]} {
      dict set areas $kind 0.0
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  set report [open $build/$stage/cells.txt w]
  set cell_area 0.0
  set cell_count 0
  dict for {kind count} $counts {
    puts $report [format "%-18s %7d  %10.1f um2" $kind $count [dict get $areas $kind]]
    if {$kind ni {macros taps fill decap}} {
      set cell_area [expr {$cell_area + [dict get $areas $kind]}]
      incr cell_count $count
    }
  }
  set taps [expr {[dict exists $areas taps] ? [dict get $areas taps] : 0.0}]
  puts $report [format "%-18s %7d  %10.1f um2" "cells, no taps" $cell_count $cell_area]
  puts $report [format "rows               %10.1f um2, cells and taps %.1f %%" $row_area \
    [expr {100.0 * ($cell_area + $taps) / $row_area}]]
  close $report
}
