set_thread_count 4
set platform_dir $::env(PLATFORM_DIR)

# LIBRARIES
# The typical corner of every threshold flavour; the macros have one view.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(POWER_MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro $::env(POWER_MACROS) {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# LAYOUT
# Extracted parasitics where a SPEF is given, else estimates from the placement.
read_def $::env(POWER_LAYOUT)
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY
# The simulator records nets, not the pins of cells, so read_saif annotates the ports alone; each net's
# pins then take its toggle rate and duty. Any line of the scope that does not parse stops the run.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set scope [split $::env(POWER_SCOPE) /]
set path {}
set duration 0
set nets [dict create]
set file [open $::env(POWER_SAIF)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
  if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend path [string map {\\ {}} $name]
    continue
  }
  if {$line eq "(NET"} {
    lappend path NET
    continue
  }
  if {$line eq ")"} {
    set path [lrange $path 0 end-1]
    continue
  }
  if {$path ne [concat $scope NET]} continue
  if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx tc]} {
    error "activity line not understood: $line"
  }
  dict set nets [string map {\\ {}} $name] [list $t1 $tc]
}
close $file
if {$duration == 0 || [dict size $nets] == 0} {
  error "no activity for scope $::env(POWER_SCOPE) in $::env(POWER_SAIF)"
}

set seconds [expr {$duration * 1e-12}]
set annotated 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {![dict exists $nets $name]} continue
  lassign [dict get $nets $name] t1 tc
  foreach pin [sta::net_pins $net] {
    sta::set_power_pin_activity $pin [expr {$tc / $seconds}] [expr {double($t1) / $duration}]
    if {![$pin is_top_level_port]} {
      incr annotated
    }
  }
}

# POWER
# Standard cells alone: the macros' group is taken off the total.
report_power
set power [sta::design_power [sta::cmd_scene]]
set report [open $::env(POWER_OUT) w]
puts $report "pins [sta::network_leaf_pin_count] annotated $annotated"
puts $report "seconds $seconds"
foreach group {total sequential combinational clock macro pad} {internal switching leakage total} $power {
  puts $report "$group $internal $switching $leakage $total"
}
close $report
