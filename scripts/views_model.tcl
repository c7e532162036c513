source $::env(SCRIPTS_DIR)/util.tcl

# one corner a session: with both loaded, the fast model takes the slow clock-to-output
if {[llength $::env(CORNERS)] != 1} {
  puts "views model: FAIL, CORNERS is '$::env(CORNERS)'; the model is written with one corner loaded"
  exit 1
}
set view_corner $::env(CORNERS)
set extraction [dict get {slow SS fast FF} $view_corner]
set spef [file join $::env(VIEWS_SPEF_DIR) $extraction.spef]
if {![file exists $spef]} {
  puts "views model: FAIL, no parasitics for the $view_corner corner at $spef"
  exit 1
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
read_spef $spef

# The SDC is read after the parasitics, so that the port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dwt_$extraction -cell_name dwt $::env(VIEWS_DIR)/dwt_$extraction.lib
puts "views model: dwt_$extraction.lib written at the $view_corner corner with $extraction.spef"

# earliest and latest arrival at each output, for the early model
# write_timing_model gives every clock-to-output arc the latest arrival, and the early model
# moves each arc by the earliest one's lead. Both are taken as the model's are, without derates.
unset_timing_derate
set arrivals [open $::env(VIEWS_DIR)/timing/outputs_$extraction.tsv w]
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set times {}
    foreach delay {min max} {
      set path [find_timing_paths -${edge}_to $port -path_delay $delay]
      if {$path eq ""} break
      lappend times [get_property [lindex [get_property $path points] end] arrival]
    }
    if {[llength $times] == 2} {
      puts $arrivals [join [list [get_full_name $port] $edge {*}$times] \t]
    }
  }
}
close $arrivals
