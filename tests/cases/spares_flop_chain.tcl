# Spare flop on a scan chain: group g12's flop is stitched in ahead of the first functional scan flop. The flop
# leaves dont_touch for the edit alone.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} break
}
set spare [$block findInst spare_g12_dff]
$spare setDoNotTouch 0
set shift_in [$inst findITerm SI]
set net [$shift_in getNet]
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $net
$shift_in disconnect
set link [odb::dbNet_create $block spare_case_chain]
[$spare findITerm QN] connect $link
$shift_in connect $link
$spare setDoNotTouch 1
