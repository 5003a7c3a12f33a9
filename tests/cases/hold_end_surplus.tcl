# A large delay cell at the end of a chain of two hold buffers into a register's data pin: the end keeps its
# margin without it, so the cells of that end taken together must still leave one of them not needed.
set block [ord::get_db_block]
set db [ord::get_db]

proc hold_cell {inst} {
  expr {$inst ne "NULL" && [regexp {^hold[0-9]+$} [$inst getName]]}
}

# LAST BUFFER OF A CHAIN
set sink ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[hold_cell $inst] ? [$inst getName] : [continue]}
}]] {
  set inst [$block findInst $name]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![hold_cell [$driver getInst]]} continue
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && ![hold_cell [$iterm getInst]]} {
      set sink $iterm
      break
    }
  }
  if {$sink ne ""} break
}
if {$sink eq ""} {
  error "hold case: no chain of two hold buffers ending at a data pin"
}

# EXTRA DELAY CELL
set buffer [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_R] hold999998]
$buffer setLocation {*}[[$sink getInst] getLocation]
$buffer setPlacementStatus PLACED
set padded [odb::dbNet_create $block hold999998_net]
$sink disconnect
$sink connect $padded
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $padded
puts "hold case: hold999998 after [[$driver getInst] getName] and $name, before\
  [[$sink getInst] getName]/[[$sink getMTerm] getName]"
