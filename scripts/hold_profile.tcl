# Hold misses of a database with a built tree, by endpoint kind, at each corner: memory pins,
# scan inputs, data inputs, clock-gate enables and ports. For each kind it prints the count,
# the worst slack and the worst path's clock arrivals, so the cause (skew or a short path)
# can be read. Run from make hold-profile; a database without a hold miss prints a line that says so.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
if {[info exists ::env(HOLD_SHIFT_FREE)]} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
}

proc kind {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  set inst [get_cells -of_objects $pin]
  set cell [get_property [get_property $inst liberty_cell] name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* $cell]} {
    return "memory [regsub {\[.*} $name {}]"
  }
  if {[string match ICG* $cell]} {
    return "gate $name"
  }
  return "$cell $name"
}

set read 0
foreach corner {fast slow} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 0]
  set stats [dict create]
  foreach path $paths {
    incr read
    set pin [get_property $path endpoint]
    set k [kind $pin]
    regsub {_ASAP7_75t_[A-Z]+} $k {} k
    regsub {x[0-9p]+ } $k { } k
    set slack [get_property $path slack]
    if {![dict exists $stats $k]} {
      dict set stats $k [list 0 1e9 ""]
    }
    lassign [dict get $stats $k] count worst worst_pin
    incr count
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
    dict set stats $k [list $count $worst $worst_pin]
  }
  puts "hold profile ($corner): [llength $paths] failing endpoints"
  foreach k [lsort [dict keys $stats]] {
    lassign [dict get $stats $k] count worst worst_pin
    puts [format "  %-24s %7d  worst %8.1f ps at %s" $k $count $worst $worst_pin]
  }
  foreach k [lsort [dict keys $stats]] {
    lassign [dict get $stats $k] count worst worst_pin
    report_checks -path_delay min -scenes $corner -to $worst_pin -format full_clock_expanded -fields {fanout}
  }
}
if {$read == 0} {
  puts "hold profile: no failing hold path read"
}
exit 0
