# ECO on the routed block, as a stage of its own (make eco). It reads the final database of the
# base run with the parasitics that the sign-off extracted for each corner, repairs hold (shift
# paths too) and then setup, legalises only the new and resized cells, reroutes the nets whose
# pins changed, fills the rows again and writes 6_1_fill.odb of the eco variant, from which the
# flow's own final report and GDS steps go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
# shift paths are repaired with the functional ones, as in the tree step
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# delay cells for hold, which the platform's list bars with every weak cell
unset_dont_use [get_lib_cells HB*]

set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
foreach corner {slow fast} {
  set spef [file join $spef_dir $corner.spef]
  if {$spef_dir eq "" || ![file exists $spef]} {
    error "eco: no extracted parasitics for the $corner corner at $spef"
  }
  read_spef -corner $corner $spef
}

proc report_eco {label} {
  foreach corner {slow fast} {
    puts [format "eco %s: %s setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}
report_eco before

# what each cell was before the repair, to find what it changed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_timing -hold -hold_margin $margin -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# The resizer stalls about 50 ps short at memory inputs (RSZ-0064). A delay cell is put in
# front of each memory input that still misses hold at the fast corner, up to four a pin,
# as long as its setup slack at the slow corner stays above 100 ps.
set mended 0
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max -1] {
    set pin [get_property $path endpoint]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    if {![string match fakeram* [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]]} continue
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
    if {$setup < 100} continue
    lappend pins [get_full_name $pin]
  }
  if {![llength $pins]} break
  foreach name $pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    incr mended
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_full_name $net] -load_pins [list $name] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  }
  puts "eco: round $round put a delay cell before [llength $pins] memory inputs"
}

# only new and resized cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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

# the wires of every net on a changed cell are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells new, resized or moved; [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# the flow's final report extracts the new wiring and reports timing at both corners
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
