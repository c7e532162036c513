source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPREAD_DB)
source $::env(LAYER_PARASITICS_FILE)
# On the routed block (SPREAD_SPEF, with CORNERS=slow) the figure is the sign-off's: its SS
# extraction read before the constraints, so that the port budgets count from the built tree
# as the sign-off's do, and propagated clocks. On a placed database, placement parasitics and
# ideal clocks.
if {[env_var_exists_and_non_empty SPREAD_SPEF]} {
  if {![file exists $::env(SPREAD_SPEF)]} {
    puts "stage spread: FAIL, no parasitics at $::env(SPREAD_SPEF)"
    exit 1
  }
  read_spef $::env(SPREAD_SPEF)
  set ::clock_tree_built 1
  read_sdc [file join [file dirname [info script]] .. constraints dwt_func.sdc]
  set_propagated_clock [all_clocks]
} else {
  read_sdc [file join [file dirname [info script]] .. constraints dwt_func.sdc]
  if {[[lindex [[ord::get_db_block] getInsts] 0] isPlaced]} {
    estimate_parasitics -placement
  }
}

# worst setup slack of each level-1 stage, by the p<NN>_ prefix of its registers
set limit 120.0
set worst {}
set registers {}
foreach cell [get_cells *] {
  if {![regexp {^u_level1\.(.*\.)?p([0-9][0-9])_} [get_full_name $cell] -> - stage]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set slack [get_property $pin slack_max]
    if {$slack > 1e29} continue
    dict incr registers $stage
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
      dict set worst $stage $slack
    }
  }
}
if {![dict size $worst]} {
  puts "stage spread: FAIL, no timed p<NN>_ register found under u_level1"
  exit 1
}

puts [format "%-6s %10s %18s" stage registers "worst slack (ps)"]
foreach stage [lsort [dict keys $worst]] {
  puts [format "p%-5s %10d %18.1f" $stage [dict get $registers $stage] [dict get $worst $stage]]
}
set slacks [dict values $worst]
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
if {$spread > $limit} {
  puts [format "stage spread: FAIL, %.1f ps over %d stages, limit %.0f ps" $spread [dict size $worst] $limit]
  exit 1
}
puts [format "stage spread: PASS, %.1f ps over %d stages, limit %.0f ps" $spread [dict size $worst] $limit]
