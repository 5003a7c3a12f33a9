source [file dirname [info script]]/../settings.tcl

set design $::env(DESIGN)
set build $::env(DESIGN_BUILD)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $build/views
file mkdir $views

# LIBRARIES
# One corner a session, since with several loaded every timing model takes the slow corner's clock to output.
# The banks have a typical view only, which every corner reads.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach lib $slow_cell_libs {
  read_liberty [string map [list _SS_ _${kit_corner}_] $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $build/final/$design.odb

# PARASITICS
# The kit has one set of extraction rules, so the corners differ in their cells only. The functional session
# extracts, and the shift session reads its SPEF.
set spef $views/${design}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# TIMING MODEL
# The constraints come after the parasitics, since the port budgets count from the clock arrival at the
# registers on the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set model $build/views_$mode$corner/$name.lib
write_timing_model -library_name $name $model

# The first line names the tool that wrote the model; the handed-over copy names the script instead.
set source [open $model]
set lib [open $views/$name.lib w]
puts $lib "/* Timing model of $design in the $mode mode at the $corner corner, written by flow/scripts/views_corner.tcl (make views) */"
while {[gets $source line] >= 0} {
  if {![regexp {^/\* generated-by} $line]} {
    puts $lib $line
  }
}
close $source
close $lib

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
