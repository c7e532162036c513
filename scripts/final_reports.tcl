# Timing of the final database at one corner (CORNERS, slow or fast) in one mode (REPORT_MODE), with
# the parasitics that the sign-off extracted for that corner (make reports). It fails if the
# parasitics file is missing. Port budgets count from the built tree, measured on the extracted
# parasitics: the SDC is read after them, and with one corner loaded, as the sign-off does, since
# the register that at_mean_arrival chooses depends on both (on r1, reading the SDC first with
# both corners loaded put the one hold miss 6 ps worse than the sign-off's).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1

# the sign-off names its extractions by corner: SS for the flow's slow corner, FF for the fast one
set extraction {slow SS fast FF}
set spef_dir $::env(REPORT_SPEF_DIR)
set corners $::env(CORNERS)
foreach corner $corners {
  set spef [file join $spef_dir [dict get $extraction $corner].spef]
  if {![file exists $spef]} {
    puts "final reports: FAIL, no parasitics for the $corner corner at $spef"
    exit 1
  }
}

set mode $::env(REPORT_MODE)
foreach corner $corners {
  read_spef -corner $corner [file join $spef_dir [dict get $extraction $corner].spef]
}
read_sdc [file join $::env(PROJECT_ROOT) constraints dwt_$mode.sdc]
set_propagated_clock [all_clocks]
foreach corner $corners {
  puts [format "final %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_clock_skew
exit 0
