# The tree builder puts the clock gates on a tree of their own and balances it against the
# free registers with its estimate of each gate's branch, which r4's tree missed by -69 to
# +16 ps: the gated registers were clocked 27.3 ps ahead of the free ones on average at SS.
# Each gate whose registers come more than `tolerance` ps ahead of the free registers' mean
# gets buffers in front of its clock pin, one more in each round while it stays early. The
# mean clock arrival, and with it every port budget, moved 30 ps later on r4's placement.
proc balance_gates {tolerance rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set_propagated_clock [get_clocks clk]

  # the registers of each gate, and the free ones
  set free {}
  set gated [dict create]
  foreach register [clock_registers] {
    lassign $register name - gate
    if {$gate eq ""} {
      lappend free $name
    } else {
      dict lappend gated $gate $name
    }
  }

  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrival [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
      dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [get_property $pin arrival_max_rise]
    }
    set target [expr {[tcl::mathop::+ {*}[lmap name $free {dict get $arrival $name}]] / [llength $free]}]

    set early {}
    set offsets {}
    dict for {gate names} $gated {
      set mean [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $arrival $name}]] / [llength $names]}]
      lappend offsets [expr {$mean - $target}]
      if {$target - $mean > $tolerance} {
        lappend early $gate
      }
    }
    puts [format "balance: round %d, free registers at %.1f ps, gated branches %.1f to %+.1f ps from it, %d early" \
      $round $target [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $early]]
    if {![llength $early] || $round == $rounds} break

    # one buffer beside each early gate, between its clock net and its clock pin
    foreach gate $early {
      set inst [$block findInst $gate]
      set pin [$inst findITerm CLK]
      set net [$pin getNet]
      incr added
      set buffer [odb::dbInst_create $block $master "balance_buf_$added"]
      set output [odb::dbNet_create $block "balance_net_$added"]
      $output setSigType CLOCK
      $pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $pin connect $output
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  puts "balance: $added buffers in front of clock gates"
}

balance_gates 10 6
