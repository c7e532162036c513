# Repairs between global and detailed routing (PRE_DETAIL_ROUTE_TCL), on the global route's
# parasitics. Run r1 left to the sign-off what these mend: nets over the slew limit (scan_mode
# runs to clock-gate test enables), port registers clocked late, leaf clock buffers far from
# their sinks, an input buffer 91.5 um from its pin, and hold at scan inputs fed from a port.
# Applied after routing (eco1), the same repairs could not be routed again in detail; here the
# full detailed route follows. The result is saved as 5_1_grt_repair.odb before the router starts.
source [file join [file dirname [info script]] repairs.tcl]

repair_constraints
estimate_parasitics -global_routing
repair_report "after global route"

global_route -start_incremental
# Slew and capacitance with margins for the detailed route's detours and the extraction: the
# global route read under the limit on the nets that r1's sign-off found over it.
# The resizer leaves a net alone that case analysis holds constant, so scan_mode is freed for
# this repair: its net to the clock-gate test enables had read 475 ps at SS (second try of r2).
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 25 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_repair_electrical.rpt
repair_report "after repair_design"
# late port registers clocked from higher up the tree, a new leaf buffer for each leaf net
repair_port_registers 35
repair_report "after port registers"
repair_clock_buffers 50
repair_report "after clock buffers"
repair_input_buffers 20
repair_report "after input buffers"
detailed_placement
# the incremental global route takes every net on a moved, new or reconnected pin
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_moves.rpt
estimate_parasitics -global_routing
repair_report "after the moves, on their global route"
repair_port_report 35

# Timing is repaired on the global route of the moved cells' nets: repaired on the placement's
# estimate of them, scan-shift hold read 27 ps worse at FF once they were routed (first try of
# r2). A second round takes what the first one's new cells and their routes change.
# Setup is repaired to a margin of 30 ps: the sign-off's extraction read the LL1 FIFO's
# fourth_index endpoints 12.5 ps (r2) and 25.8 ps (r4) worse than this stage's global route,
# and the ECO stage after routing takes what is left. Hold is repaired to 16 ps, not the flow's 10: the
# sign-off's extraction read level-2 column-write to seam paths 12.3 ps (r2, column_write_state
# to write_value, -2.3 ps) and 11.7 ps (r3, column_write_column to bank_address, -1.7 ps) worse
# at FF than this stage's global route, which had left both at the 10 ps margin.
# Hold is repaired after setup, since the setup repair's unbuffering took back hold buffers
# (r5f-vp: FF hold +7.4 ps after the first round against +11.7 ps in this order). The global
# route of the new buffers' nets read FF hold 4.3 ps worse than the repair's estimate of them
# (16.0 to 11.7 ps), which the second round takes. Repairing to 20 ps instead found 22,145
# endpoints under it against 4,357 under 16 ps, and had added 4.3% of cell area when stopped.
set hold_margin 16
set setup_margin 30
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  repair_delay_cells $hold_margin route$round
  # A second port-register pass takes those that the first one's buffers made late by loading
  # their tap net (on r2's global route: five column_bank copies and one restore_select copy
  # went from under 35 to 47 to 49 ps; after a second pass every port register lay within
  # 33 ps). It comes after the round's timing repairs: edited between the moves' estimate and
  # the first repair_timing, the block stopped that repair with EST-0104 (first try of r3).
  if {$round == 1} {
    repair_port_registers 35
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  repair_report "after repair round $round, on its global route"
  repair_port_report 35
  # r5f's first round left hold at +6.5 ps at FF, under the margin the extraction needs, and
  # the loop had ended because nothing was negative. worst_slack is in the SDC's unit (ps).
  set hold_fast [sta::worst_slack -corner fast -min]
  set hold_slow [sta::worst_slack -corner slow -min]
  set setup_slow [sta::worst_slack -corner slow -max]
  if {$hold_fast >= $hold_margin && $hold_slow >= $hold_margin && $setup_slow >= $setup_margin} {
    break
  }
}
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
