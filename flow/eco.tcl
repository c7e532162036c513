# ECO on the routed block, as a stage of its own (make eco). It reads the final database of the
# base run with the parasitics that the sign-off extracted for each corner and judges it as the
# sign-off's func mode does. Threshold swaps, which keep every wire, take setup and hold under
# their margins and bring the level-1 stages with most slack toward the rest. Where the sign-off's
# run on the routed block failed slack, clocks or electrical, it also mends slew, port skew, clock
# slew and far input buffers and repairs hold and setup with new cells, legalises only the new,
# resized and moved cells, destroys the wires of their nets and of their neighbours' nets, and
# writes the global route as 6_0_eco_grt.odb of the eco variant, which eco_route.tcl routes in
# detail and fills. Swaps alone are listed for eco_swap.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] repairs.tcl]
load_design 6_final.odb 6_final.sdc

# the sign-off names its extractions by corner: SS for the flow's slow corner, FF for the fast one.
# They are read before the constraints, as the sign-off reads them, so that the port budgets
# count from the extracted tree.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
foreach {corner extraction} {slow SS fast FF} {
  set spef [file join $spef_dir $extraction.spef]
  if {$spef_dir eq "" || ![file exists $spef]} {
    error "eco: no extracted parasitics for the $corner corner at $spef"
  }
  read_spef -corner $corner $spef
}

repair_constraints
# Timing is judged as the sign-off's func mode judges it, with scan_en held low. The repairs
# before detailed routing leave scan_en free, so that shift paths get hold repair; on c1's routed
# block that read -10.7 ps at FF at a scan input where the sign-off's shift mode, with every
# clock gate open (scan_mode high), reads no miss. The flow's timer can't take shift mode as the
# sign-off does (a clock gate whose SE is held high passes no edge in it), so shift paths are left
# to the sign-off's shift mode, and a miss there stays a sign-off miss.
set_case_analysis 0 [get_ports scan_en]

# Changes that move or add cells need the incremental detailed route, which costs about a whole
# detailed route on this block (c1: 3,351 nets from one hold buffer and one moved clock buffer).
# They are made only where the sign-off's run on the routed block (ECO_ROUTED_REPORT) failed
# slack, clocks or electrical; otherwise the stage makes threshold swaps alone.
set layout_repairs 1
if {[info exists ::env(ECO_ROUTED_REPORT)] && $::env(ECO_ROUTED_REPORT) ne ""} {
  package require json
  set file [open $::env(ECO_ROUTED_REPORT)]
  set report [json::json2dict [read $file]]
  close $file
  set failed {}
  foreach check {slack clocks electrical} {
    if {![dict exists $report checks $check status]} {
      error "eco: the routed sign-off report $::env(ECO_ROUTED_REPORT) has no $check check"
    }
    set status [dict get $report checks $check status]
    puts "eco: routed sign-off $check: $status"
    if {$status ne "pass"} {
      lappend failed $check
    }
  }
  set layout_repairs [llength $failed]
}

repair_report before

# what each cell was before the repair, to find what it changed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Setup misses of a few picoseconds are first taken by threshold-voltage swaps alone. The
# kit's R, L and SL cells have one layout but for the implant, so a swap needs no legalisation
# and no new wire: routed again, the 668 nets around r4's two changed cells took the detailed
# router through the whole block, past 45 GB at 20% of its first pass.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_last_gasp -verbose
repair_report "after threshold swaps"

set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
# Hold under the margin is taken by threshold swaps first, for the same reason. The repair
# below then adds buffers only where the extraction still reads a miss.
if {[sta::worst_slack -corner fast -min] < $margin || [sta::worst_slack -corner slow -min] < $margin} {
  repair_hold_swaps $margin 10
  repair_report "after hold threshold swaps"
}

# the level-1 stages with most slack brought toward the rest, by swaps alone
set spread_limit [expr {[info exists ::env(ECO_SPREAD_LIMIT)] ? $::env(ECO_SPREAD_LIMIT) : 120}]
set spread_margin [expr {[info exists ::env(ECO_SPREAD_MARGIN)] ? $::env(ECO_SPREAD_MARGIN) : 15}]
puts "eco: [repair_stage_spread $spread_limit $spread_margin 10] threshold swaps for the stage spread"
repair_report "after stage spread swaps"

if {!$layout_repairs} {
  puts "eco: the routed block passed slack, clocks and electrical at the sign-off; no cell is moved or added"
}

# Slew. The nets over the limit are long runs from one strong buffer (up to 90 x 147 um), and
# repair_design can't rebuffer them on the routed block (RSZ-0075). Each gets a buffer tree
# by location: loads within 20 um go behind a buffer at their centre, and the halves of a
# wider set go behind another buffer once together they span more than 40 um.
proc load_span {loads} {
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc buffer_loads {net loads} {
  incr ::split
  set split $::split
  set pins [lmap load $loads {lindex $load 0}]
  set x [expr {round([::tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]))}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -load_pins $pins \
    -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  # the buffer's name is not kept where the net has one load, so it is found by its output
  foreach iterm [[[[ord::get_db_block] findITerm [lindex $pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list "[$buffer getName]/A" $x $y]
}

proc buffer_tree {net loads} {
  lassign [load_span $loads] dx dy
  if {[llength $loads] == 1} {
    return $loads
  }
  if {[llength $loads] <= 8 && $dx <= 20000 && $dy <= 20000} {
    return [list [buffer_loads $net $loads]]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set joined [concat [buffer_tree $net [lrange $sorted 0 [expr {$half - 1}]]] \
    [buffer_tree $net [lrange $sorted $half end]]]
  lassign [load_span $joined] dx dy
  if {[llength $joined] > 4 || $dx > 40000 || $dy > 40000} {
    return [list [buffer_loads $net $joined]]
  }
  return $joined
}

if {$layout_repairs} {
  set slew_nets {}
  report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco_slew_before.rpt
  set report [open $::env(REPORTS_DIR)/eco_slew_before.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      if {[lsearch -exact $slew_nets $net] < 0} {
        lappend slew_nets $net
      }
    }
  }
  close $report
  set ::split 0
  foreach name $slew_nets {
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set first $::split
    buffer_tree $name $loads
    puts "eco: net $name, [llength $loads] loads, [expr {$::split - $first}] buffers"
  }
  repair_report "after slew buffers"

  repair_port_registers 40
  repair_report "after port registers"
  repair_clock_buffers 55
  repair_report "after clock buffers"
  repair_input_buffers 20
  repair_report "after input buffers"
  # hold and the rest of setup only where the extraction reads a miss
  if {[sta::worst_slack -corner fast -min] < 0 || [sta::worst_slack -corner slow -min] < 0} {
    repair_timing -hold -hold_margin $margin -verbose
  }
  if {[sta::worst_slack -corner slow -max] < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  }
  repair_report "after repair_timing"
  repair_delay_cells -1 eco
  set rerouted $::repair_rerouted
  set moved $::repair_moved
  repair_report "after delay cells"
} else {
  set rerouted {}
  set moved {}
}

# A cell that only changed its threshold voltage keeps its place and its wires.
proc layout_name {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set new_layout 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lsearch -exact $moved $name] >= 0
      || [layout_name [lindex [dict get $before $name] 0]] ne [layout_name [[$inst getMaster] getName]]} {
    incr new_layout
  }
}
# The swaps are listed for flow/eco_swap.tcl, which makes them on the routed database as it
# was read: in this session the incremental global route took the wires off every net on a
# cell that the resizer tried (three nets open at the sign-off, first try on r4), and without
# it the resizer's swap crashed in the global router's callback.
if {!$new_layout && ![llength $rerouted]} {
  set swaps [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt w]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lindex [dict get $before [$inst getName]] 0] ne $master} {
      puts $swaps "[$inst getName] $master"
      incr count
    }
  }
  close $swaps
  puts "eco: $count threshold swaps, no cell moved or added; no routing"
  exit
}

# only new and resized cells move in legalisation
remove_fillers
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [lsearch -exact $moved $name] < 0} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}

# the wires of every net on a changed cell are routed again, with the clock nets changed above
set nets [dict create]
foreach net $rerouted {
  dict set nets [$net getName] $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# The router works out pin access again for the neighbours of a changed cell, and a neighbour
# pin whose old wire no longer fits stops it (DRT-1231, seen at a scan enable beside a new
# buffer). The nets of cells within 3 um of a changed cell are routed again too; eco_route.tcl
# takes the rest.
proc neighbour_nets {changed reach} {
  set block [ord::get_db_block]
  set reach [expr {[$block getDbUnitsPerMicron] * $reach}]
  set boxes [lmap inst $changed {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
  }]
  set nets [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach area $boxes {
      lassign $area ax1 ay1 ax2 ay2
      if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
        incr count
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  puts "eco: $count cells within [expr {$reach / [$block getDbUnitsPerMicron]}] um of a changed cell"
  return $nets
}

proc destroy_wires {nets} {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set nets [dict merge $nets [neighbour_nets $changed 3]]
destroy_wires $nets
puts "eco: [llength $changed] cells new, resized or moved; [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_grt.sdc

