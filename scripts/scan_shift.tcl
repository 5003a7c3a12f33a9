set_thread_count 4
read_db $::env(SCAN_LAYOUT)
set block [ord::get_db_block]
set out $::env(SCAN_DIR)
file mkdir $out

# EDITS
# A case may change the layout before the netlist is written, to break a chain.
foreach edit [split [expr {[info exists ::env(SCAN_EDITS)] ? $::env(SCAN_EDITS) : ""}]] {
  source $edit
}

write_verilog $out/netlist.v
write_def $out/layout.def

# CHAINS
# Each chain is walked back from its scan output through the shift inputs. Every flop inverts, since the kit's
# scan flops have QN alone; buffers pass and inverters invert. A walk that leaves scan_in[i] or meets any other
# cell leaves the chain open.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set table [open $out/chains.tsv w]
puts $table "chain\tflops\tinversions\tstart"
set chained 0
set on_chain [dict create]
for {set chain 0} {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set flops 0
  set inversions 0
  set start open
  set seen [dict create]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      if {[llength $ports] == 1 && [string match {scan_in*} [lindex $ports 0]]} {
        set start [lindex $ports 0]
      }
      break
    }
    set inst [$source getInst]
    if {[dict exists $seen [$inst getName]]} break
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      SDF* {
        incr flops
        incr inversions
        set input SI
        dict set on_chain [$inst getName] $chain
      }
      BUF* - HB* { set input A }
      INV* { incr inversions; set input A }
      default { set start "through_$master"; break }
    }
    set net [[$inst findITerm $input] getNet]
  }
  puts $table "$chain\t$flops\t$inversions\t$start"
  incr chained $flops
}
close $table

# SPARE FLOPS
# An unused spare flop belongs to no chain. A spare flop that the change list names is a scan flop and must be
# on a chain.
set listed [dict create]
if {[info exists ::env(SCAN_CHANGES)] && $::env(SCAN_CHANGES) ne ""} {
  set file [open $::env(SCAN_CHANGES)]
  foreach line [split [read -nonewline $file] \n] {
    lassign [split $line \t] name group master
    dict set listed $name $master
  }
  close $file
}

set problems {}
set scan_flops 0
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![string match spare_* $name]} {
    incr scan_flops
  } elseif {[dict exists $listed $name]} {
    incr scan_flops
    incr used_flops
  } else {
    incr spare_flops
    if {[dict exists $on_chain $name]} {
      lappend problems "spare flop $name on chain [dict get $on_chain $name], not in the change list"
    }
  }
}
dict for {name master} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[string match SDF* $master]} {
      lappend problems "listed flop $name not in the layout"
    }
  } elseif {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain $name]} {
    lappend problems "listed flop $name on no chain"
  }
}

set summary [open $out/flops.txt w]
puts $summary "scan_flops $scan_flops"
puts $summary "chained $chained"
puts $summary "spare_flops $spare_flops"
puts $summary "used_flops $used_flops"
foreach text $problems {
  puts $summary "problem $text"
}
close $summary
