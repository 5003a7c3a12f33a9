set_thread_count 4
set netlist $::env(SHARES_NETLIST)
set platform_dir $::env(PLATFORM_DIR)

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(SHARES_MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}

if {[file extension $netlist] eq ".def"} {
  read_def $netlist
} else {
  read_verilog $netlist
  link_design $::env(SHARES_TOP)
}
set block [ord::get_db_block]

# GATED FLOPS
# A flop is gated when its clock pin leads back through buffers and inverters of the tree to a clock gate.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return port
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {INV*} $master] && ![string match {HB*} $master]} {
      return $master
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return open
}

# Spare cells for later fixes are counted apart: they are no part of the function and their clock pins are tied.
# Those that a change in metal wired in (the change list's first column) count as function.
set used_spares {}
if {[info exists ::env(SPARE_CHANGES)] && $::env(SPARE_CHANGES) ne ""} {
  set file [open $::env(SPARE_CHANGES)]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line] || [string match instance\t* $line]} continue
    lappend used_spares [lindex [split $line \t] 0]
  }
  close $file
}
set cells 0
set spares 0
set slvt 0
set flops 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] < 0} continue
  if {[string match spare_* [$inst getName]] && [lsearch -exact $used_spares [$inst getName]] < 0} {
    incr spares
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match *DFF* $name] || [string match SDF* $name]} {
    incr flops
    if {[string match ICG* [clock_source [$inst findITerm CLK]]]} {
      incr gated
    } else {
      lappend ungated [$inst getName]
    }
  }
}

set report [open $::env(SHARES_OUT) w]
puts $report "cells $cells"
puts $report "slvt_cells $slvt"
puts $report "flops $flops"
puts $report "gated_flops $gated"
puts $report "spare_cells $spares"
foreach name $ungated {
  puts $report "ungated $name"
}
close $report
