set out_dir $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the time unit (ps), then the macros.
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
# Some patterns name Vt flavours that are not read in every run.
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# DESIGN
set parameters [concat {*}[lmap setting $::env(SYNTH_PARAMS) {list -parameter $setting}]]
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)

# Registers keep their names and count, so that the RTL comparison after layout can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis puts no clock gate on a register that starts an exception, yet the FIFO words must be gated per
# entry. For synthesis alone their crossing bound is moved from the words to the pair of clocks; only the
# crossings lie between those clocks, and the bound is the same.
foreach {words launch capture} $::env(SYNTH_WORD_CROSSINGS) {
  unset_path_exceptions -from [get_cells $words] -to [get_clocks $capture]
  unset_path_exceptions -hold -from [get_cells $words] -to [get_clocks $capture]
  set_max_delay $::env(SYNTH_CROSSING_BOUND) -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
}

# Synthesis keeps the multiplexer of an enable that an exception or an input without a delay reaches. Through
# the reset synchronizers' test bypass, the resets and test_mode reach the enables of every register with a
# synchronous reset. For synthesis alone these inputs lose their exceptions and arrive a compute period early,
# so that those enables are timed but never late on their account.
set bypass_inputs [get_ports [concat $::env(SYNTH_RESETS) $::env(SYNTH_STATIC_INPUTS)]]
unset_path_exceptions -from [get_ports $::env(SYNTH_RESETS)]
unset_path_exceptions -hold -from [get_ports $::env(SYNTH_RESETS)]
set_input_delay -[get_property [get_clocks clk] period] -clock clk $bypass_inputs

# BUILD
synthesize -stages $out_dir/stages {*}$::env(SYNTH_EFFORT)
set raw_netlist $out_dir/$top.gates.v
write_netlist $raw_netlist
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/timing.txt
report_checks -path_count 2000 -slack_max 0 -format end >> $out_dir/timing.txt
report_checks -path_count 10 >> $out_dir/timing.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt

# CLOCK GATE TEST ENABLE
# Synthesis ties the gates' test enable low. Wire it to scan_en so that shift clocks every register.
set in [open $raw_netlist]
set lines [split [read $in] \n]
close $in
set cell ""
set rewired 0
set text {}
foreach line $lines {
  if {[regexp {^  (\S+) +\S+ +\($} $line -> cell]} {
  } elseif {$line eq "  );"} {
    set cell ""
  } elseif {[string match $::env(SYNTH_CLOCK_GATE) $cell] && [regexp {^(\s+\.SE\()[^)]*(\).*)$} $line -> head tail]} {
    set line "${head}scan_en$tail"
    incr rewired
  }
  lappend text $line
}

# SUMMARY
# Counts come from the final text: every instance, flip-flops and the clock gates in front of them.
set counts [dict create]
set flop_clocks {}
set gated_clocks {}
set cell ""
foreach line $text {
  if {[regexp {^  (\S+) +\S+ +\($} $line -> cell]} {
    dict incr counts $cell
  } elseif {[regexp {^\s+\.(CLK|GCLK)\(([^)]*)\)} $line -> pin net]} {
    if {[string match ICG* $cell] && $pin eq "GCLK"} {
      lappend gated_clocks $net
    } elseif {[regexp {^(DFF|SDF)} $cell] && $pin eq "CLK"} {
      lappend flop_clocks $net
    }
  }
}

set total 0
set macros 0
set buffers 0
set ties 0
set slvt 0
dict for {cell count} $counts {
  incr total $count
  if {[string match fakeram* $cell]} { incr macros $count }
  if {[string match BUF* $cell]} { incr buffers $count }
  if {[string match TIE* $cell]} { incr ties $count }
  if {[string match *_ASAP7_75t_SL $cell]} { incr slvt $count }
}
if {$rewired != [llength $gated_clocks]} {
  error "$rewired of [llength $gated_clocks] clock gates have their test enable on scan_en"
}
set gate_outputs [dict create]
foreach net $gated_clocks {
  dict set gate_outputs $net 1
}
set gated [llength [lmap net $flop_clocks { if {[dict exists $gate_outputs $net]} { set net } else continue }]]
set flops [llength $flop_clocks]

set summary [open $out_dir/summary.txt w]
puts $summary "parameters        $::env(SYNTH_PARAMS)"
puts $summary "cells             $total"
puts $summary "standard cells    [expr {$total - $macros}]"
puts $summary "logic cells       [expr {$total - $macros - $buffers - $ties}] (no macros, buffers or ties)"
puts $summary "macros            $macros"
puts $summary "flip-flops        $flops"
puts $summary "clock gates       [llength $gated_clocks] (test enable on scan_en: $rewired)"
puts $summary [format "gated flip-flops  %d (%.1f%%)" $gated [expr {$flops ? 100.0 * $gated / $flops : 0}]]
puts $summary [format "SLVT cells        %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max(1, $total - $macros)}]]
puts $summary "worst slack       [worst_slack -max] ps"
puts $summary "total negative    [total_negative_slack -max] ps"
close $summary

# The netlist comes last, so that make sees no result of a run that failed.
set netlist $out_dir/$top.v
set output [open $netlist.tmp w]
puts -nonewline $output [join $text \n]
close $output
file rename -force $netlist.tmp $netlist
