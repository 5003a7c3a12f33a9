# A hold buffer on the first read-data bit of the first bank: every path through it starts at the bank's
# clock-to-output delay, so hold has slack to spare there.
set block [ord::get_db_block]
set db [ord::get_db]
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set bank [$block findInst [lindex $banks 0]]
foreach output [lsort -dictionary [lmap iterm [$bank getITerms] {
  expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getMTerm] getName] : [continue]}
}]] {
  set net [[$bank findITerm $output] getNet]
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $sinks]} break
}
set sink [lindex $sinks 0]

set buffer [odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] hold999999]
$buffer setLocation {*}[[$sink getInst] getLocation]
$buffer setPlacementStatus PLACED
set padded [odb::dbNet_create $block hold999999_net]
$sink disconnect
$sink connect $padded
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $padded
puts "hold case: hold999999 between [$bank getName]/$output and [[$sink getInst] getName]/[[$sink getMTerm] getName]"
