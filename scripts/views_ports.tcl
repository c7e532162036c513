source $::env(SCRIPTS_DIR)/util.tcl

# Port timing of the routed block (VIEWS_SIDE=block) or of its model in an empty top
# (VIEWS_SIDE=model), each with one corner loaded and the views' SDC, for compare_views.py.
if {[llength $::env(CORNERS)] != 1} {
  puts "views ports: FAIL, CORNERS is '$::env(CORNERS)'; one corner a session"
  exit 1
}
set view_corner $::env(CORNERS)
set side $::env(VIEWS_SIDE)
set output [open $::env(VIEWS_PORTS) w]

if {$side eq "block"} {
  set spef [file join $::env(VIEWS_SPEF_DIR) [dict get {slow SS fast FF} $view_corner].spef]
  if {![file exists $spef]} {
    puts "views ports: FAIL, no parasitics at $spef"
    exit 1
  }
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(VIEWS_DB)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # the registers that the budgets count from, as the SDC chose them
  foreach clock {clk apb_pclk} {
    set words [at_mean_arrival $clock]
    if {[lsearch $words -reference_pin] < 0} {
      puts "views ports: FAIL, no reference register for $clock"
      exit 1
    }
    set reference($clock) [lindex $words end]
  }

  # an empty top around the block, for the model's side
  set ranges {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus index]} {
      dict lappend ranges $bus [list $direction $index]
    } else {
      dict set ranges [$bterm getName] [list [list $direction ""]]
    }
  }
  set top [open $::env(VIEWS_TOP) w]
  puts $top "module dwt_views_top ([join [lsort [dict keys $ranges]] {, }]);"
  dict for {name bits} $ranges {
    set indices [lsearch -all -inline -not [lmap bit $bits {lindex $bit 1}] ""]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]" : ""}]
    puts $top "  [lindex $bits 0 0] $range $name;"
  }
  puts $top "  dwt u_dwt ([join [lmap name [lsort [dict keys $ranges]] {format ".%s(%s)" $name $name}] {, }]);"
  puts $top "endmodule"
  close $top
} else {
  foreach model [list $::env(VIEWS_MODEL) $::env(VIEWS_MODEL_EARLY)] {
    if {![file exists $model]} {
      puts "views ports: FAIL, no model at $model"
      exit 1
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEWS_DIR)/dwt.lef
  read_liberty -max $::env(VIEWS_MODEL)
  read_liberty -min $::env(VIEWS_MODEL_EARLY)
  read_verilog $::env(VIEWS_TOP)
  link_design dwt_views_top
  read_sdc $::env(VIEWS_SDC)

  # With an ideal clock the timer takes the model's clock-tree paths out of its arcs.
  set_propagated_clock [all_clocks]
}

# The model carries no on-chip-variation derate (write_timing_model sets them aside), so both
# sides are compared without them. VIEWS_DERATES=1 keeps the SDC's derates on both sides, to
# show what the top reads from the model under them.
if {![env_var_equals VIEWS_DERATES 1]} {
  unset_timing_derate
}

if {$side eq "block"} {
  foreach clock {clk apb_pclk} {
    puts $output [join [list reference $clock [get_full_name $reference($clock)] \
      [get_property $reference($clock) arrival_max_rise] [get_property $reference($clock) arrival_min_rise]] \t]
  }
}

# worst path of each port by check and kind: to or from a register, or port to port
proc worst_paths {port direction delay} {
  set found {}
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $option $port -path_delay $delay -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set other [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
    set kind [expr {[string first / $other] < 0 ? "port" : "register"}]
    set slack [get_property $path slack]
    set clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
    if {![dict exists $found $kind] || $slack < [lindex [dict get $found $kind] 0]} {
      dict set found $kind [list $slack [get_name $clock] $other]
    }
  }
  return $found
}

set ports 0
foreach direction {input output} list [list [all_inputs] [all_outputs]] {
  foreach port $list {
    set name [get_full_name $port]
    if {$name in {clk apb_pclk}} continue
    foreach {check delay} {setup max hold min} {
      dict for {kind found} [worst_paths $port $direction $delay] {
        puts $output [join [list port $name $direction $check $kind {*}$found] \t]
      }
    }
    incr ports
  }
}
close $output
puts "views ports: $side at the $view_corner corner, $ports ports"
