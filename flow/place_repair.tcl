# Setup repair on the placement (POST_DETAIL_PLACE_TCL), with ideal clocks and the placement's
# parasitics, ahead of the clock tree. The stock flow repairs only slew and capacitance here
# and leaves timing to the tree step. On r2's placement the worst endpoints were copies of
# steering registers (-85.9 ps), whose shared D logic drives copies spread over their sinks;
# the tree step's repair took that block to -12.5 ps (run r2). Repairing here gives the tree
# and its hold repair a placement that meets setup or nearly so, and the placed report reads
# the repaired block. The worst slack before and after is printed.
set_dont_use $::env(DONT_USE_CELLS)
proc place_repair_report {label} {
  foreach scene {slow fast} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
    puts [format "place repair: %s, %s setup WNS %.1f ps, TNS %.1f ps" $label $scene $worst $total]
  }
}
place_repair_report before
# The detailed placement ran estimate_parasitics last, with nothing edited since, so the
# resizer starts on a consistent state.
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
source [file join [file dirname [info script]] stage_margin.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] power_recover.tcl]
place_repair_report after
