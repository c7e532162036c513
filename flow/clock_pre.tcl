set block [ord::get_db_block]

# Repeaters that placement put on the clock ports' nets would stand above the tree's root.
set repeaters {}
foreach port {clk apb_pclk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend repeaters [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}
puts "clock: [llength $repeaters] repeaters removed from the clock roots"
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}

# The tree builder would put the memories on a macro tree of their own, clocked well ahead
# of the registers. Their clock pins are taken off before the tree is built and put on
# the nearest leaf of the register tree afterwards (flow/clock.tcl).
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::memory_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock: [llength $::memory_clocks] memory clock pins held back from the tree"

# The clock net that each clock gate takes before the tree is built, so that flow/clock.tcl can
# find a gate that the tree builder leaves without a clock (seen once, run r2).
set ::gate_clocks [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set ::gate_clocks [$inst getName] [$net getName]
  }
}
