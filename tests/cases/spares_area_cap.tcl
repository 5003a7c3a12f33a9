# Area cap exceeded: group g00 gets 200 more flops, tied as its own flop is, which adds 73 um2.
set block [ord::get_db_block]
set model [$block findInst spare_g00_dff]
lassign [$model getLocation] x y
for {set n 1} {$n <= 200} {incr n} {
  set inst [odb::dbInst_create $block [$model getMaster] spare_g00_dff_$n]
  foreach pin {CLK D SE SI} {
    [$inst findITerm $pin] connect [[$model findITerm $pin] getNet]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}
