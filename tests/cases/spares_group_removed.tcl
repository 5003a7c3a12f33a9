# Coverage hole: the group nearest to the core's south-west corner is removed with its tie nets.
set block [ord::get_db_block]
set core [$block getCoreArea]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - [$core xMin], $y - [$core yMin])}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $group]
  }
}
set group [lindex $best 1]
foreach inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_${group}_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
