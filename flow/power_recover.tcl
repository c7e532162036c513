# Leakage recovery: a cell whose every path keeps at least RECOVER_SLACK ps of setup slack at
# the slow corner moves one threshold voltage up (SL to L, L to R), which needs no new place
# or wire. It also brings the level-1 stages with most slack toward the others, whose spread
# the specification bounds. A swapped cell that leaves a path under RECOVER_KEEP ps goes back.
set recover_slack [expr {[info exists ::env(RECOVER_SLACK)] ? $::env(RECOVER_SLACK) : 190}]
set recover_keep [expr {[info exists ::env(RECOVER_KEEP)] ? $::env(RECOVER_KEEP) : 100}]

proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_report {label} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  puts [format "power recover: %s, slow setup WNS %.1f ps" $label $worst]
  report_power -corner slow
}

recover_report before
set swapped [dict create]
foreach inst [get_cells *] {
  set library_cell [get_property $inst liberty_cell]
  if {$library_cell in {"" NULL}} continue
  set master [get_property $library_cell name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} continue
  if {[string match ICG* $master] || [string match TIE* $master]} continue
  set slack [cell_slack $inst]
  if {$slack > 1e29 || $slack < $recover_slack} continue
  set target [get_lib_cells -quiet */${base}[expr {$flavour eq "SL" ? "L" : "R"}]]
  if {$target eq ""} continue
  dict set swapped [get_full_name $inst] $master
  replace_cell $inst [lindex $target 0]
}
puts "power recover: [dict size $swapped] cells one threshold up"

for {set round 1} {$round <= 5} {incr round} {
  set back {}
  dict for {name master} $swapped {
    if {[cell_slack [get_cells $name]] < $recover_keep} {
      lappend back $name
    }
  }
  if {![llength $back]} break
  foreach name $back {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
    dict unset swapped $name
  }
  puts "power recover: round $round put [llength $back] cells back"
}
recover_report after
