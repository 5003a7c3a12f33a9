set_thread_count 4
set ::env(FLOW_GRADE_SETTINGS) $::env(SPARE_SETTINGS)
source [file dirname [info script]]/../flow/settings.tcl
set layout $::env(SPARE_LAYOUT)
set out $::env(SPARE_DIR)
file mkdir $out

if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EDITS
# A case may change the layout before it is checked.
foreach edit [split [expr {[info exists ::env(SPARE_EDITS)] ? $::env(SPARE_EDITS) : ""}]] {
  source $edit
}

# USED SPARES
# The change list of a metal fix names the spares that took a function; they are judged as standard cells.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set file [open $::env(SPARE_USED)]
  foreach line [split [read -nonewline $file] \n] {
    lassign [split $line \t] name group master function connections
    dict set used $name [list $group $master $function $connections]
  }
  close $file
}

# EXPECTED KINDS
set expected [dict create tielo [list $spare_tie_low 1] tiehi [list $spare_tie_high 1]]
foreach {kind master count high} $spare_kinds {
  dict set expected $kind [list $master $count]
}

# CELLS
set report [open $out/spares.txt w]
set problems {}
proc problem {text} {
  global problems
  lappend problems $text
}
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc area {inst} {
  global dbu
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set cells {}
set cell_area 0.0
set spare_area 0.0
set spares [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [matches_any [concat $tap_master $fill_masters DECAP*] [$master getName]]} continue
  if {![string match spare_* $name] || [dict exists $used $name]} {
    lappend cells [centre $inst]
    set cell_area [expr {$cell_area + [area $inst]}]
    if {![string match spare_* $name]} continue
  } else {
    set spare_area [expr {$spare_area + [area $inst]}]
  }
  if {![regexp {^spare_(g[0-9]+)_([a-z][a-z0-9]*)(_[0-9]+)?$} $name -> group kind]} {
    problem "$name: name gives no group and kind"
    continue
  }
  if {![dict exists $expected $kind]} {
    problem "$name: no spare kind $kind"
    continue
  }
  if {[$master getName] ne [lindex [dict get $expected $kind] 0]} {
    problem "$name: master [$master getName], not [lindex [dict get $expected $kind] 0]"
  }
  dict set spares $name [list $inst $group $kind]
  dict lappend members $group $inst
}

# A listed cell must be a spare of the listed group and master, wired as listed.
dict for {name entry} $used {
  lassign $entry group master function connections
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    problem "$name: in the change list, no such instance"
    continue
  }
  if {![dict exists $spares $name]} {
    problem "$name: in the change list, not a spare cell"
    continue
  }
  if {[lindex [dict get $spares $name] 1] ne $group} {
    problem "$name: in the change list under group $group"
  }
  if {[[$inst getMaster] getName] ne $master} {
    problem "$name: master [[$inst getMaster] getName], the change list gives $master"
  }
  foreach connection $connections {
    lassign [split $connection =] pin listed_net
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      problem "$name: no pin $pin, which the change list connects"
      continue
    }
    set net [expr {[$iterm getNet] eq "NULL" ? "none" : [string map {\\ {}} [[$iterm getNet] getName]]}]
    if {$net ne [string map {\\ {}} $listed_net]} {
      problem "$name: $pin on net $net, the change list gives $listed_net"
    }
  }
}

# CONNECTIONS
# Every input is driven by a tie cell of its own group and nothing else, every output but a tie cell's is open,
# and a tie cell drives spares of its own group alone. A listed spare is exempt, but fails if it still keeps
# these rules, since it then took no function.
proc spare_group {inst} {
  global spares
  set name [$inst getName]
  expr {[dict exists $spares $name] ? [lindex [dict get $spares $name] 1] : ""}
}
proc drivers {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
}
set dont_touch_known [expr {[file extension $layout] ne ".def"}]
dict for {name spare} $spares {
  lassign $spare inst group kind
  set flop [[$inst getMaster] isSequential]
  set listed [dict exists $used $name]
  if {$dont_touch_known && !$listed && ![$inst isDoNotTouch]} {
    problem "$name: not dont_touch"
  }
  set before [llength $problems]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$kind in {tiehi tielo}} {
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {$load ne $iterm && [spare_group [$load getInst]] ne $group} {
            problem "$name: drives [[$load getInst] getName]/[[$load getMTerm] getName] outside its group"
          }
        }
        if {[$net getBTerms] ne {}} {
          problem "$name: drives a port"
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [$net getBTerms] ne {})} {
        set loads [lmap load [$net getITerms] {
          expr {$load eq $iterm ? [continue] : "[[$load getInst] getName]/[[$load getMTerm] getName]"}
        }]
        set role [expr {$flop ? "on a scan chain, " : ""}]
        problem "$name: ${role}output $pin drives [join [concat $loads [lmap bterm [$net getBTerms] { $bterm getName }]] {, }]"
      }
      continue
    }
    if {$net eq "NULL"} {
      problem "$name: input $pin floating"
      continue
    }
    set sources [drivers $net]
    set tie ""
    if {[llength $sources] == 1 && [$net getBTerms] eq {}} {
      set source [[lindex $sources 0] getInst]
      if {[spare_group $source] eq $group && [lindex [dict get $spares [$source getName]] 2] in {tiehi tielo}} {
        set tie $source
      }
    }
    if {$tie eq ""} {
      set from [expr {$sources eq {} ? "no driver" : [[[lindex $sources 0] getInst] getName]}]
      if {$flop && $pin eq "CLK"} {
        problem "$name: clocked, CLK on net [$net getName] ($from)"
      } elseif {$flop && $pin in {SI SE}} {
        problem "$name: on a scan chain, $pin on net [$net getName] ($from)"
      } else {
        problem "$name: input $pin on functional net [$net getName] ($from)"
      }
    }
  }
  if {$listed} {
    set wired [expr {[llength $problems] > $before}]
    set problems [lrange $problems 0 [expr {$before - 1}]]
    if {!$wired} {
      problem "$name: in the change list, but still tied as an unused spare"
    }
  }
}

# GROUPS
# A group stands at the mean of its cells' centres, and must hold every kind at least as often as the settings
# give it. Only a group that no change touched counts.
set centres {}
foreach group [lsort -dictionary [dict keys $members]] {
  set left [lmap inst [dict get $members $group] { expr {[dict exists $used [$inst getName]] ? [continue] : $inst} }]
  if {[llength $left] < [llength [dict get $members $group]]} {
    puts $report "partial $group [llength $left] [llength [dict get $members $group]]"
    continue
  }
  set xs 0.0
  set ys 0.0
  set counts [dict create]
  foreach inst [dict get $members $group] {
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    dict incr counts [lindex [dict get $spares [$inst getName]] 2]
  }
  set count [llength [dict get $members $group]]
  set cx [expr {$xs / $count}]
  set cy [expr {$ys / $count}]
  lappend centres [list $cx $cy]
  dict for {kind wanted} $expected {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have < [lindex $wanted 1]} {
      problem "group $group: $have $kind of [lindex $wanted 1]"
    }
  }
  puts $report [format "group %s %.2f %.2f %d" $group $cx $cy $count]
}

# COVERAGE
if {$centres eq {}} {
  problem "no whole spare groups"
}
set worst 0.0
set worst_at {0 0}
foreach cell $cells {
  lassign $cell x y
  set best Inf
  foreach centre $centres {
    set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$centres ne {} && $best > $worst} {
    set worst $best
    set worst_at $cell
  }
}

# REPORT AND LIST
set counts [dict create]
set list [open $out/spares.tsv w]
puts $list "# Spare cells of the layout, their kind, cell and centre (um); written by"
puts $list "# scripts/spare_cells.sh (make check-spares)."
puts $list "instance\tkind\tmaster\tx_um\ty_um\tgroup"
foreach name [lsort -dictionary [dict keys $spares]] {
  if {[dict exists $used $name]} continue
  lassign [dict get $spares $name] inst group kind
  dict incr counts $kind
  lassign [centre $inst] x y
  puts $list [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $kind [[$inst getMaster] getName] $x $y $group]
}
close $list
foreach kind [dict keys $expected] {
  puts $report "kind $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]"
}
puts $report [format "area %.3f %.3f" $spare_area $cell_area]
puts $report [format "distance %.2f %.2f %.2f" $worst {*}$worst_at]
foreach name [lsort -dictionary [dict keys $used]] {
  if {![dict exists $spares $name]} continue
  lassign [dict get $used $name] group master function
  puts $report "used $name\t$master\t$function"
}
foreach text $problems {
  puts $report "problem $text"
}
close $report
