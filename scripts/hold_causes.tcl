set_thread_count $::env(HOLD_THREADS)
set platform_dir $::env(PLATFORM_DIR)
set out $::env(HOLD_OUT)
file mkdir $out

# A session of the flow's own has loaded the layout already, with both corners and the flow's extraction, and
# names the scene of its mode; this session reads the fast corner alone with a SPEF.
set scene_args {}
if {[info exists ::hold_scene]} {
  set scene_args [list -scenes $::hold_scene]
} else {
  # LIBRARIES
  # The fast corner of every threshold flavour; the banks have their typical view alone.
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $::env(HOLD_MACROS) {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_FF_nldm_2*.lib*] {
    read_liberty $lib
  }
  foreach macro $::env(HOLD_MACROS) {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }

  # LAYOUT
  # The constraints propagate the clocks only where the tree is said to be built.
  read_def $::env(HOLD_LAYOUT)
  read_spef $::env(HOLD_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
}
set mode $::env(HOLD_MODE)

# BUFFERS AND THEIR ENDS
set buffers [lsort -dictionary [lmap inst [get_cells hold*] {
  expr {[regexp {^hold[0-9]+$} [get_full_name $inst]] ? $inst : [continue]}
}]]
if {![llength $buffers]} {
  error "no hold buffer in $::env(HOLD_LAYOUT)"
}
set table [open $out/buffers_$mode.tsv w]
puts $table "buffer\tmaster\tends"
set ends [dict create]
foreach buffer $buffers {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set names {}
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    set name [get_full_name $pin]
    lappend names $name
    dict set ends $name $pin
  }
  puts $table "[get_full_name $buffer]\t[get_property $buffer ref_name]\t[join [lsort -unique $names] ,]"
}
close $table

# CLOCK ROOTS
# A register's clock is followed back through buffers and inverters to the first clock gate, a port or any
# other cell.
set roots [dict create]
proc clock_root {pin} {
  global roots
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {[dict exists $roots $key]} {
    return [dict get $roots $key]
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    set port [get_ports -quiet -of_objects $net]
    set root [expr {[llength $port] ? "port:[get_full_name [lindex $port 0]]" : "none"}]
  } else {
    set inst [get_cells -of_objects [lindex $driver 0]]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
      set root [get_full_name $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set root [clock_root [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]
    } else {
      set root "cell:[get_full_name $inst]"
    }
  }
  dict set roots $key $root
  return $root
}

proc register_root {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return [clock_root $pin]
    }
  }
  return "none"
}

# WORST HOLD PATH OF EACH END
# Each step into a hold buffer's output is its cell delay; their sum is what the buffers add to the path.
set table [open $out/ends_$mode.tsv w]
puts $table "end\tclock\tslack_ps\thold_buffers\thold_delay_ps\tstart\tstart_root\tend_root"
set paths [find_timing_paths {*}$scene_args -path_delay min -to [dict values $ends] -group_path_count 10000000 \
  -endpoint_path_count 1]
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set count 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      if {[regexp {^hold[0-9]+$} [get_full_name [get_cells -of_objects $pin]]]} {
        incr count
        set delay [expr {$delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  set start_root [expr {[$start is_top_level_port] ? "port" : [register_root [get_cells -of_objects $start]]}]
  set end_root [expr {[$end is_top_level_port] ? "port" : [register_root [get_cells -of_objects $end]]}]
  puts $table [format "%s\t%s\t%.2f\t%d\t%.2f\t%s\t%s\t%s" [string map {\\ {}} [get_full_name $end]] \
    [get_name [get_property $path endpoint_clock]] [get_property $path slack] $count $delay \
    [string map {\\ {}} [get_full_name $start]] [string map {\\ {}} $start_root] [string map {\\ {}} $end_root]]
}
close $table
puts "hold causes: [llength $buffers] buffers, [dict size $ends] ends, [llength $paths] paths in mode $mode"
