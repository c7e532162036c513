# ECO on the routed block for clock gates that the tree builder left without a clock (make
# eco-clock). On run r2 the tree step left the CLK pin of one level-2 clock gate unconnected,
# so 109 registers took no clock. flow/clock.tcl now mends this in the tree step; this stage
# mends a block that was routed before. Every clock gate of this block takes clk, so an
# unconnected gate goes on the clock net of the nearest connected gate, once that net is
# traced back to the clk port. Only that net is routed again: the stage writes the global
# route as 6_0_eco_grt.odb of the eco variant, and eco_route.tcl routes it in detail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# the port at the root of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set pin [$inst findITerm $input]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      return ""
    }
    set net [$pin getNet]
  }
  return ""
}

set open {}
set connected {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend open $inst
  } else {
    lappend connected $inst
  }
}
puts "eco clock: [llength $open] of [expr {[llength $open] + [llength $connected]}] clock gates without a clock"
if {![llength $open]} {
  error "eco clock: no clock gate lacks a clock; nothing to mend"
}

remove_fillers
global_route -start_incremental
foreach inst $open {
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 1e30
  foreach gate $connected {
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $gate
    }
  }
  set net [[$best findITerm CLK] getNet]
  set root [clock_root $net]
  if {$root ne "clk"} {
    error "eco clock: the nearest gate's clock net [$net getName] leads to '$root', not clk"
  }
  [$inst findITerm CLK] connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts [format "eco clock: %s put on %s (from clk), whose gate %s is %.1f um away" [$inst getName] \
    [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_grt.sdc
