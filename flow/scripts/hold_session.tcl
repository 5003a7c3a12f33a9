set corners {slow fast}
source [file dirname [info script]]/load.tcl

# A final layout timed for hold as the final stage's trim times it: both corners in one session, wires extracted
# with the flow's rules, each mode at both of its scenes. A bad case's edits change the layout before extraction.
read_db $::env(HOLD_LAYOUT_DB)
foreach edit $::env(HOLD_EDITS) {
  source $edit
}
set ::clock_tree_built 1
define_modes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes
set_mode $::env(HOLD_MODE)
set ::hold_scene [dict get {func {slow fast} shift {shift_slow shift_fast}} $::env(HOLD_MODE)]
source $::env(HOLD_SCRIPT)
