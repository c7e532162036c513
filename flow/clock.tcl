# The tree builder can leave a clock gate's clock pin unconnected: on run r2 the level-2
# vertical gate 7 lost its clock in this step, its 109 registers went untimed, and the
# sign-off's structure, crossings and gatesim failed on the routed block. Such a gate goes on
# the net of the nearest gate that took the same clock before the tree; any other unconnected
# clock pin stops the step.
proc reconnect_clock_pins {} {
  set block [ord::get_db_block]
  set unclocked {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
    set name [$inst getName]
    if {![dict exists $::gate_clocks $name]} {
      lappend unclocked "$name ([[$inst getMaster] getName])"
      continue
    }
    set root [dict get $::gate_clocks $name]
    lassign [$inst getLocation] x y
    set best "NULL"
    set best_distance 1e30
    dict for {other other_root} $::gate_clocks {
      if {$other_root ne $root || $other eq $name} continue
      set gate [$block findInst $other]
      set net [[$gate findITerm CLK] getNet]
      if {$net eq "NULL"} continue
      lassign [$gate getLocation] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best eq "NULL"} {
      lappend unclocked "$name ([[$inst getMaster] getName])"
      continue
    }
    $pin connect $best
    puts [format "clock: %s had no clock after the tree; put on %s, whose nearest gate is %.1f um away" \
      $name [$best getName] [ord::dbu_to_microns $best_distance]]
  }
  if {[llength $unclocked]} {
    error "clock: the tree left [llength $unclocked] clock pins unconnected: [join $unclocked {, }]"
  }
}
reconnect_clock_pins

# The tree builder can leave a register on a trunk net, among the inputs of the next level's
# buffers: on run r3 a level-1 register sat on a trunk of the slot-pipe gate 2 (clknet_2_2_0)
# beside eight leaf buffers and a dummy load, and its clock pin read 78.4 ps of slew at TT
# against 60 ps at the sign-off. The registers of each net that also feeds tree buffers get a
# leaf buffer of their own (the tree's buffer cell) at their centre, fed from that net.
proc isolate_trunk_registers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [[$iterm getInst] getMaster]
      if {[string match BUF* [$cell getName]]} {
        # a dummy load (its output drives nothing) is no tree buffer
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          incr buffers
        }
      } elseif {[regexp {^(SDF|DFF)} [$cell getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {!$buffers || ![llength $registers]} continue
    incr count
    set buffer [odb::dbInst_create $block $master "trunk_leaf_buf_$count"]
    set leaf [odb::dbNet_create $block "trunk_leaf_net_$count"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set x 0
    set y 0
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %d registers on trunk net %s (beside %d tree buffers) moved to %s" \
      [llength $registers] [$net getName] $buffers [$buffer getName]]
  }
  puts "clock: $count trunk nets had registers"
}
isolate_trunk_registers

# memories onto their own clock's register tree, near their nearest ungated leaf or, with
# MEMORY_CLOCK_LEVELS, that many levels towards the root
set block [ord::get_db_block]
set ::memory_buffers 0
set ::memory_clock_levels [expr {[info exists ::env(MEMORY_CLOCK_LEVELS)] ? $::env(MEMORY_CLOCK_LEVELS) : 1}]
foreach entry $::memory_clocks {
  lassign $entry name root
  set memory [$block findInst $name]
  set pin [$memory findITerm clk]
  lassign [$pin getAvgXY] - pin_x pin_y

  # leaf nets reached from the root through tree buffers only, so no clock gate intervenes
  set leaves {}
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffered 0
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set master [[$sink getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$sink getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend leaves $net
    }
  }

  # only leaves that clock registers, since a net feeding clock gates runs ahead of them
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} continue
      lassign [$sink getAvgXY] - x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq ""} {
    error "clock: no leaf of $root found for $name"
  }

  # A buffer of its own, fed from the leaf's parent beside the macro's pin, matches the
  # leaf's latency. The macro's clock pin is too heavy to share a leaf with the registers.
  # MEMORY_CLOCK_LEVELS climbs further towards the root, so that the memory is clocked
  # ahead of the registers that write it, by about one buffer stage a level.
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  for {set level 1} {$level < $::memory_clock_levels} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} break
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_memory_[incr ::memory_buffers]]
  set net [odb::dbNet_create $block [$buffer getName]_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$memory getBBox]
  set outside [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - [ord::microns_to_dbu 4.0] : [$box xMax] + [ord::microns_to_dbu 3.0]}]
  $buffer setLocation $outside [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s from %s, whose nearest leaf sink is %.1f um away" $name [$buffer getName] \
    [$parent getName] [ord::dbu_to_microns $best_distance]]
}

# every register on the clk tree, through its buffers and clock gates: name, cell, its gate
# ("" when free) and its leaf net
proc clock_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set pending [list [list [[$block findBTerm clk] getNet] ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [regexp {^(SDF|DFF)} $cell]} {
        lappend registers [list [$inst getName] $cell $gate [$net getName]]
      } elseif {$pin eq "CLK" && [string match ICG* $cell]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [list [[$inst findITerm Y] getNet] $gate]
      }
    }
  }
  return $registers
}

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again before timing repair, which the CTS step itself skips.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
# Shift paths are repaired with the functional ones: scan_en is left free here and in the
# later stages, which read the constraints that this step writes. The sign-off holds it in
# each mode.
unset_case_analysis [get_ports scan_en]
# The platform's list bars every weak cell, the hold delay cells among them.
unset_dont_use [get_lib_cells HB*]
estimate_parasitics -placement
if {[info exists ::env(CLOCK_PROFILE_ONLY)]} {
  return
}
repair_timing_helper
detailed_placement
check_placement -verbose
