# Repairs that the stock flow does not make, shared by the stage before detailed routing
# (route_pre.tcl) and the ECO on the routed block (eco.tcl). Each procedure prints what it
# changes, appends the cells it moves to ::repair_moved and the nets whose wires must be made
# again to ::repair_rerouted. Times are in ps, as in the SDC.
set ::repair_moved {}
set ::repair_rerouted {}
set ::repair_port_registers [dict create]

# The functional constraints of a built tree, with scan_en free so that shift paths are repaired
# with the functional ones, as in the tree step, and the hold delay cells, which the platform's
# list bars with every weak cell.
proc repair_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells HB*]
}

proc repair_report {label} {
  foreach corner {slow fast} {
    puts [format "repair %s: %s setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

proc repair_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  return ""
}

# Port skew. A register on a port path must be clocked within 5% of the period (44.4 ps) of
# the mean arrival. Those more than `late_limit` ps late at SS are clocked from higher up the
# tree: from their leaf buffer up through the tree's buffers (never past a clock gate), the
# tap is the first buffer input whose arrival leaves `new_delay` ps for a new buffer and its
# wire before the mean plus a margin of 15 ps. The late registers of one leaf net get one new
# buffer (the tree's buffer cell) at their centre, fed from the tap net. Tried on r2's global
# route before this form: moving each register's clock pin one net up (run r2) left them at
# the end of a long trunk wire once routed (62.0 ps late, 196.6 ps of clock slew at TT); a
# buffer each beside its old leaf buffer loaded that net with 13 inputs (121 to 135 ps of slew
# there, 74.6 ps late); one buffer for all the registers of a tap, beside the tap's buffer,
# drove 14 registers far apart (166 ps of slew at them).
proc repair_port_registers {late_limit {new_delay 35}} {
  set clocked [dict create]
  foreach cell [all_registers -edge_triggered -clock clk -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set port_registers [dict create]
  # each search's path ends are read before the next search, which frees them
  foreach {search point} {-from endpoint -to startpoint} {
    set ports [expr {$search eq "-from" ? [all_inputs] : [all_outputs]}]
    foreach path [find_timing_paths $search $ports -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
      set cell [get_cells -quiet -of_objects [get_property $path $point]]
      if {$cell ne "" && [dict exists $clocked [get_full_name $cell]]} {
        dict set port_registers [get_full_name $cell] $cell
      }
    }
  }
  set ::repair_port_registers $port_registers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set mean [repair_mean_arrival]
  set taps [dict create]
  dict for {name cell} $port_registers {
    set clock [repair_clock_pin $cell]
    if {$clock eq ""} continue
    set late [expr {[get_property $clock arrival_max_rise] - $mean}]
    if {$late <= $late_limit} continue
    set iterm [sta::sta_to_db_pin $clock]
    set net [$iterm getNet]
    set tap ""
    for {set level 0} {$level < 8 && $tap eq ""} {incr level} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set input [$driver findITerm A]
      set arrival [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]
      if {$arrival + $new_delay <= $mean + 15} {
        set tap [list [$input getNet] $driver]
      }
      set net [$input getNet]
    }
    if {$tap eq ""} {
      puts [format "repair: %s, %.1f ps after the mean clock arrival, has no tap in the tree" $name $late]
      continue
    }
    set key "[[lindex $tap 0] getName] [[$iterm getNet] getName]"
    if {![dict exists $taps $key]} {
      dict set taps $key [list $tap {}]
    }
    dict set taps $key [list $tap [concat [lindex [dict get $taps $key] 1] [list [list $name $iterm $late]]]]
  }
  set count 0
  dict for {key entry} $taps {
    lassign [lindex $entry 0] tap_net tap_buffer
    incr count
    while {[$block findInst "port_clock_buf_$count"] ne "NULL"} {
      incr count
    }
    set buffer [odb::dbInst_create $block $master "port_clock_buf_$count"]
    set net [odb::dbNet_create $block "port_clock_net_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach register [lindex $entry 1] {
      set box [[[lindex $register 1] getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sinks [llength [lindex $entry 1]]
    $buffer setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    $buffer setPlacementStatus PLACED
    lappend ::repair_moved [$buffer getName]
    lappend ::repair_rerouted $tap_net $net
    foreach register [lindex $entry 1] {
      lassign $register name iterm late
      lappend ::repair_rerouted [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      puts [format "repair: %s, %.1f ps after the mean clock arrival, clocked by %s from %s" \
        $name $late [$buffer getName] [$tap_net getName]]
    }
  }
}

# The mean clock arrival at SS over the registers of clk.
proc repair_mean_arrival {} {
  set arrivals [lmap pin [all_registers -clock clk -clock_pins] {get_property $pin arrival_max_rise}]
  return [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The port registers that are still more than `late_limit` ps from the mean arrival at SS, on
# the parasitics loaded now (after the moves' global route, in route_pre.tcl).
proc repair_port_report {late_limit} {
  set mean [repair_mean_arrival]
  dict for {name cell} $::repair_port_registers {
    set clock [repair_clock_pin $cell]
    if {$clock eq ""} continue
    set late [expr {[get_property $clock arrival_max_rise] - $mean}]
    if {abs($late) > $late_limit} {
      puts [format "repair: port register %s is %.1f ps from the mean clock arrival" $name $late]
    }
  }
}

# Clock slew. Leaf buffers that stand far from their sinks (up to 60 um on r1) give more than
# 60 ps at TT. Each leaf net with a sink over `slew_limit` ps at SS gets its buffer moved to its
# sinks' centre.
proc repair_clock_buffers {slew_limit} {
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[lsearch -exact $::repair_rerouted $net] >= 0} continue
    set x 0
    set y 0
    set sinks 0
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
    $buffer setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    $buffer setPlacementStatus PLACED
    lappend ::repair_moved [$buffer getName]
    lappend ::repair_rerouted $net [[$buffer findITerm A] getNet]
    puts "repair: clock buffer [$buffer getName] moved to the centre of its $sinks sinks"
  }
}

# Input buffers. The placer leaves some input buffers by their loads, up to 90 um from the
# pin, so that the board's driver takes the long wire (74 ps on s_axis_tvalid in r1). Each
# input whose worst setup slack at SS is under `slack_limit` ps gets its buffer moved beside
# its pin.
proc repair_input_buffers {slack_limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach port [get_ports -quiet [all_inputs]] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} continue
    set net [$bterm getNet]
    if {[llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set path [lindex [find_timing_paths -from $port -path_delay max -scenes slow] 0]
    if {$path eq "" || [get_property $path slack] >= $slack_limit} continue
    set pin [$bterm getBBox]
    set location [$buffer getLocation]
    set distance [expr {abs([lindex $location 0] - [$pin xMin]) + abs([lindex $location 1] - [$pin yMin])}]
    if {$distance < 20 * $micron} continue
    # inside the core, beside the pin's edge
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin] + $micron), [$core xMax] - 3 * $micron)}]
    set y [expr {min(max([$pin yMin], [$core yMin] + $micron), [$core yMax] - $micron)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::repair_moved [$buffer getName]
    lappend ::repair_rerouted $net [[$buffer findITerm Y] getNet]
    puts [format "repair: input buffer %s of %s moved %.1f um to its pin (setup slack %.1f ps)" \
      [$buffer getName] [get_full_name $port] [expr {double($distance) / $micron}] [get_property $path slack]]
  }
}

# The resizer stalls short of some endpoints (RSZ-0064): memory inputs, and scan inputs fed
# straight from a port. A delay cell is put in front of each register or memory input whose
# hold slack at the fast corner is under `hold_limit` ps, up to four a pin, as long as its
# setup slack at the slow corner stays above 100 ps.
proc repair_delay_cells {hold_limit prefix} {
  set mended 0
  for {set round 0} {$round < 4} {incr round} {
    # The hold search's path ends are read in full before the setup searches, since each
    # find_timing_paths frees the ends of the one before (a crash in r4's stage before
    # detailed routing, the first time more than one pin came here).
    set candidates {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $hold_limit] {
      set pin [get_property $path endpoint]
      if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
      lappend candidates [get_full_name $pin]
    }
    set pins {}
    foreach name $candidates {
      set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $name]] 0] slack]
      if {$setup < 100} continue
      lappend pins $name
    }
    if {![llength $pins]} break
    foreach name $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      incr mended
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_full_name $net] -load_pins [list $name] \
        -buffer_name ${prefix}_hold_$mended -net_name ${prefix}_hold_net_$mended
    }
    puts "repair: round $round put a delay cell before [llength $pins] register or memory inputs"
  }
}

# Hold misses on the routed block taken by threshold swaps, which need no new wire: a cell on
# the missing path goes one threshold up (SL to L, L to R), and back where the setup slack at
# its output falls under setup_floor. Cells on the path nearest the endpoint go first.
proc slower_master {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base threshold]} {
    return [expr {$threshold eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
  }
  return ""
}

# The output pins of a path's cells that have a slower threshold, nearest the endpoint first. The
# points begin with the launch clock's tree, whose cells are left alone; with `sequential` 0 the
# launching register is left alone too.
proc path_swap_outputs {path sequential} {
  set start [get_full_name [get_property $path startpoint]]
  set data 0
  set outputs {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $start} {
      set data 1
    }
    if {!$data || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {!$sequential && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
    if {[slower_master [get_property $cell ref_name]] eq ""} continue
    lappend outputs [get_full_name $pin]
  }
  return [lreverse $outputs]
}

# One threshold up for the cell that drives `pin`, kept only where the setup slack at the pin stays
# at `floor` ps or more; a pin already within 5 ps of the floor is left alone. Returns 1 if kept.
proc swap_slower {pin floor} {
  if {[get_property $pin slack_max] < $floor + 5} {
    return 0
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  set slower [slower_master [$master getName]]
  if {$slower eq ""} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $slower]
  if {[get_property $pin slack_max] < $floor} {
    $inst swapMaster $master
    return 0
  }
  return 1
}

proc repair_hold_swaps {target setup_floor} {
  set swapped 0
  for {set pass 0} {$pass < 6} {incr pass} {
    # the path points are read in full first, since each find_timing_paths frees the last
    set candidates {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $target] {
      lappend candidates [list [get_full_name [get_property $path endpoint]] [path_swap_outputs $path 1]]
    }
    set made 0
    foreach candidate $candidates {
      lassign $candidate endpoint outputs
      foreach name $outputs {
        if {[swap_slower [get_pins $name] $setup_floor]} {
          incr made
          break
        }
      }
    }
    incr swapped $made
    puts "repair: hold pass $pass, [llength $candidates] endpoints under $target ps, $made threshold swaps"
    if {!$made} break
  }
  # After the swaps the incremental worst slack kept a setup miss of -593.4 ps at SS that no
  # path had (r4e), so arrivals and delays are found again in full.
  sta::arrivals_invalid
  sta::delays_invalid
  return $swapped
}

# Level-1 stage balance on the routed block. The specification bounds the spread of the level-1
# stages' worst setup slack (p<NN>_ registers under u_level1, at SS) at 120 ps; the project's
# check (scripts/stage_spread.tcl) reads it with the sign-off's extraction. Stages far above
# the lowest are brought down by moving cells on their worst path one threshold up, which saves
# leakage and needs no new wire. A swap stands only where every path through the cell keeps at
# least `floor` ps above the lowest stage (and above zero), so that the lowest stage and the
# block's worst path are not touched.
proc stage_inputs {} {
  set inputs [dict create]
  foreach cell [get_cells *] {
    if {![regexp {^u_level1\.(.*\.)?p([0-9][0-9])_} [get_full_name $cell] -> - stage]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        dict lappend inputs $stage $pin
      }
    }
  }
  return $inputs
}

proc stage_slacks {inputs} {
  set worst [dict create]
  dict for {stage pins} $inputs {
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack > 1e29} continue
      if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
        dict set worst $stage $slack
      }
    }
  }
  return $worst
}

proc stage_report {label slacks} {
  set lo [tcl::mathfunc::min {*}[dict values $slacks]]
  set hi [tcl::mathfunc::max {*}[dict values $slacks]]
  set stages [lmap stage [lsort [dict keys $slacks]] {format "p%s %.1f" $stage [dict get $slacks $stage]}]
  puts [format "repair: stage spread %s, %.1f ps (%.1f to %.1f): %s" $label [expr {$hi - $lo}] $lo $hi \
    [join $stages ", "]]
}

proc repair_stage_spread {limit margin floor} {
  set inputs [stage_inputs]
  if {![dict size $inputs]} {
    error "repair: no p<NN>_ register under u_level1"
  }
  set slacks [stage_slacks $inputs]
  stage_report before $slacks
  set swapped 0
  for {set round 0} {$round < 8} {incr round} {
    set lo [tcl::mathfunc::min {*}[dict values $slacks]]
    set target [expr {$lo + $limit - $margin}]
    set keep [expr {max($lo, 0) + $floor}]
    # the points of each high stage's worst path are read in full first, since each
    # find_timing_paths frees the last
    set candidates {}
    dict for {stage slack} $slacks {
      if {$slack <= $target} continue
      set path [lindex [find_timing_paths -path_delay max -scenes slow -to [dict get $inputs $stage] \
        -group_path_count 1 -endpoint_path_count 1] 0]
      lappend candidates [list $stage [path_swap_outputs $path 0]]
    }
    if {![llength $candidates]} break
    set made 0
    foreach candidate $candidates {
      lassign $candidate stage outputs
      foreach name $outputs {
        if {[tcl::mathfunc::min {*}[lmap pin [dict get $inputs $stage] {get_property $pin slack_max}]] <= $target} break
        if {[swap_slower [get_pins $name] $keep]} {
          incr made
        }
      }
    }
    incr swapped $made
    sta::arrivals_invalid
    sta::delays_invalid
    set slacks [stage_slacks $inputs]
    puts "repair: stage spread round $round, [llength $candidates] stages over [format %.1f $target] ps, $made threshold swaps"
    if {!$made} break
  }
  stage_report after $slacks
  return $swapped
}
