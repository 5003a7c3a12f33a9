# Spare gate wired in but not listed: group g34's first inverter takes the output of the first functional INVx1
# and drives input A of group g35's XOR2. The change list names the inverter alone. Both cells leave dont_touch for
# the edit alone.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "INVx1_ASAP7_75t_R"} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} break
}
set inverter [$block findInst spare_g34_inv_0]
set gate [$block findInst spare_g35_xor2]
$inverter setDoNotTouch 0
$gate setDoNotTouch 0
set link [odb::dbNet_create $block spare_case_inverted]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $link
[$gate findITerm A] disconnect
[$gate findITerm A] connect $link
$inverter setDoNotTouch 1
$gate setDoNotTouch 1
