# a bad input for scripts/floorplan_check.tcl: one cell moved to the keep-out's centre
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set side [ord::microns_to_dbu 15]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} break
}
$inst setLocation [expr {[$die xMax] - $side}] [expr {[$die yMin] + $side}]
puts "intruder: [$inst getName]"
write_db $::env(CHECK_BAD_DB)
