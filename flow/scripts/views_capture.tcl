source [file dirname [info script]]/load.tcl

load_stage final
set views $build/views
file mkdir $views

# CAPTURE MASK
# In test mode the banks' chip enables are held low, so a bank's output is unknown in a capture cycle. Every
# register that takes a bank output through logic alone captures an unknown value and must be masked by the
# pattern generator. The list names each such register once, with the banks that reach it.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set registers [dict create]
set counts {}
foreach bank [lsort $banks] {
  set count 0
  foreach pin [get_fanout -from [get_pins $bank/rd_out*] -flat -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[$pin is_top_level_port] || ![get_property [get_property $cell liberty_cell] is_sequential]} {
      error "bank output $bank reaches [get_full_name $pin], which is not a register"
    }
    dict lappend registers [get_full_name $cell] $bank
    incr count
  }
  lappend counts $bank $count
}

set report [open $views/${design}_capture_mask.txt w]
puts $report "# Scan flops of $design that capture bank data, unknown in test mode; written by"
puts $report "# flow/scripts/views_capture.tcl (make views). Mask them in every capture cycle."
foreach {bank count} $counts {
  puts $report [format "# %-50s %5d register inputs" $bank $count]
}
set scan_flops [llength [lmap register [dict keys $registers] {
  expr {[llength [get_pins -quiet $register/SI]] ? $register : [continue]}
}]]
puts $report [format "# %-50s %5d registers, %d of them scan flops" "all banks" [dict size $registers] $scan_flops]
foreach register [lsort [dict keys $registers]] {
  puts $report "$register [join [lsort -unique [dict get $registers $register]] ,]"
}
close $report
