# Spare flop clocked: group g20's flop takes the clock net of the first functional scan flop. The flop leaves
# dont_touch for the edit alone.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} break
}
set clock [[$inst findITerm CLK] getNet]
set spare [$block findInst spare_g20_dff]
$spare setDoNotTouch 0
set pin [$spare findITerm CLK]
$pin disconnect
$pin connect $clock
$spare setDoNotTouch 1
