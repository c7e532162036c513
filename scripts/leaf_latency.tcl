# Clock arrival at the registers of clk behind a clock gate and on free leaves, the gates'
# lead over their registers, and the clock skew of each scan-shift path, on a database with a
# built tree. Times in ps: SS late and FF early, placement parasitics. Exits 1 if it reads
# no register.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LATENCY_DB)
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# leaf nets of clk and the gate above each
set branch [dict create]
set pending [list [list [[$block findBTerm clk] getNet] ""]]
set gates {}
set tree_buffers 0
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net gate
  dict set branch [$net getName] $gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
      lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $gate]
        incr tree_buffers
      }
    }
  }
}
if {!$tree_buffers} {
  puts "leaf latency: clk has no tree buffers, so no tree is built"
  exit 1
}

# register arrivals
set registers [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set net [[$iterm getNet] getName]
  if {![dict exists $branch $net]} continue
  dict set registers [$inst getName] [list [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise] $net [dict get $branch $net]]
}
if {![dict size $registers]} {
  puts "leaf latency: no register of clk read"
  exit 1
}

set free_late {}
set free_early {}
set gated_late {}
set gated_early {}
set by_gate [dict create]
dict for {name entry} $registers {
  lassign $entry late early net gate
  if {$gate eq ""} {
    lappend free_late $late
    lappend free_early $early
  } else {
    lappend gated_late $late
    lappend gated_early $early
    dict lappend by_gate $gate $late
  }
}
puts [format "%-26s %7s %8s %8s %8s %8s %8s" "registers of clk" count mean p10 p90 min max]
foreach {label values} [list "free, SS late" $free_late "gated, SS late" $gated_late \
    "free, FF early" $free_early "gated, FF early" $gated_early] {
  if {![llength $values]} continue
  puts [format "%-26s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $label [llength $values] [mean $values] \
    [quantile $values 0.1] [quantile $values 0.9] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {[llength $gated_late] && [llength $free_late]} {
  puts [format "leaf latency: gated minus free, SS late %.1f ps, FF early %.1f ps" \
    [expr {[mean $gated_late] - [mean $free_late]}] [expr {[mean $gated_early] - [mean $free_early]}]]
}

# each gate's lead over its registers and its registers' offset from the free mean
set leads {}
set offsets {}
foreach inst $gates {
  set name [$inst getName]
  if {![dict exists $by_gate $name]} continue
  set pin [get_pins "$name/CLK"]
  set gate_mean [mean [dict get $by_gate $name]]
  lappend leads [expr {$gate_mean - [get_property $pin arrival_max_rise]}]
  lappend offsets [list [expr {$gate_mean - [mean $free_late]}] $name]
}
if {[llength $leads]} {
  puts [format "gates: %d, lead over own registers at SS, median %.1f ps, max %.1f ps" \
    [llength $leads] [quantile $leads 0.5] [tcl::mathfunc::max {*}$leads]]
  set sorted [lsort -real -index 0 $offsets]
  foreach item [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
    puts [format "  gate %s: registers %+.1f ps from the free mean" [lindex $item 1] [lindex $item 0]]
  }
}

# scan-shift paths: the previous flop in the chain, through buffers
set kinds [dict create]
set shift [dict create]
set cross_skew {}
foreach name [dict keys $registers] {
  set si [[$block findInst $name] findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set net [$si getNet]
  set source ""
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set source [$inst getName]
    break
  }
  if {![dict exists $registers $source]} {
    dict incr kinds "from a port or another clock"
    dict set shift $name "from a port or another clock"
    continue
  }
  lassign [dict get $registers $source] - launch_early launch_net launch_gate
  lassign [dict get $registers $name] - capture_early capture_net capture_gate
  if {$launch_net eq $capture_net} {
    set kind "same leaf net"
  } elseif {$launch_gate eq $capture_gate} {
    set kind "same branch, other leaf"
    lappend cross_skew [expr {$capture_early - $launch_early}]
  } else {
    set kind "other branch"
    lappend cross_skew [expr {$capture_early - $launch_early}]
  }
  dict incr kinds $kind
  dict set shift $name $kind
}
puts "shift paths of clk:"
dict for {kind count} $kinds {
  puts [format "  %-30s %6d" $kind $count]
}
if {[llength $cross_skew]} {
  puts [format "  capture minus launch at FF, leaving the leaf: median %.1f ps, p90 %.1f ps, max %.1f ps" \
    [quantile $cross_skew 0.5] [quantile $cross_skew 0.9] [tcl::mathfunc::max {*}$cross_skew]]
}

# endpoints under the hold margin at either corner, by kind
set margin $::env(HOLD_SLACK_MARGIN)
set failing [dict create]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 200000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $failing $name] || $slack < [lindex [dict get $failing $name] 0]} {
      dict set failing $name [list $slack $pin]
    }
  }
}
set kinds [dict create]
dict for {name entry} $failing {
  lassign $entry slack pin
  set kind other
  if {[get_ports -quiet $name] eq ""} {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set kind "[[$iterm getMTerm] getName] pin"
    if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $shift [$inst getName]]} {
      set kind "SI, [dict get $shift [$inst getName]]"
    } elseif {[[$inst getMaster] isBlock]} {
      set kind memory
    }
  }
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [list 0 1e9]
  }
  lassign [dict get $kinds $kind] count worst
  dict set kinds $kind [list [incr count] [expr {min($worst, $slack)}]]
}
puts "endpoints under the $margin ps hold margin: [dict size $failing]"
dict for {kind entry} $kinds {
  puts [format "  %-36s %6d  worst %7.1f ps" $kind {*}$entry]
}

# cells, area and slack
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "hold buffers (named hold*): $hold_cells"
report_design_area
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
exit 0
