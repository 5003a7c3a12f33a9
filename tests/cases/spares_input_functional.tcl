# Spare input on a functional net: input A of group g10's XOR2 moves from its tie cell to the output of the
# first functional INVx1. The XOR2 leaves dont_touch for the edit alone.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "INVx1_ASAP7_75t_R"} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} break
}
set spare [$block findInst spare_g10_xor2]
$spare setDoNotTouch 0
set pin [$spare findITerm A]
$pin disconnect
$pin connect $net
$spare setDoNotTouch 1
