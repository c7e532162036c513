# threshold swaps listed by eco.tcl, made on the routed database without the resizer
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired [routed_nets $block]

set list [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt]
set swapped 0
foreach line [split [string trim [read $list]] \n] {
  if {$line eq ""} continue
  # words as written: an instance name keeps its escaped brackets (p09_d1\[6\]), which a Tcl
  # list would strip, and findInst then finds no cell
  lassign [regexp -all -inline {\S+} $line] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco swap: no cell $name or master $master_name"
  }
  set from [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $from {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]} {
    error "eco swap: $name would change its layout, $from to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $list

# a swap keeps the cell's layout, so every wire must still be there
set lost [expr {$wired - [routed_nets $block]}]
if {$lost != 0} {
  error "eco swap: $lost nets lost their wires"
}
puts "eco swap: $swapped cells swapped, $wired routed nets kept"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
