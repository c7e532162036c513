# The clk chains are stitched again once the tree is built, so that a shift path stays on one
# leaf net wherever it can. Stitched by location alone (scan_stitch.tcl), 22,592 of r4's
# 31,147 shift paths joined registers behind different clock gates or leaves, and 17,128 of
# them missed hold before repair. Each chain keeps its flops, first and last, so the port
# buffers keep their wires. The apb_pclk chain keeps its order.
proc scan_reorder {} {
  set block [ord::get_db_block]

  # the branch of each clk flop: its clock gate, or its leaf net when ungated
  set flop_branch [dict create]
  foreach register [clock_registers] {
    lassign $register name cell gate leaf
    if {[string match SDFH* $cell]} {
      dict set flop_branch $name [expr {$gate eq "" ? $leaf : $gate}]
    }
  }

  # chain heads and tails as stitched: the net at each chain's first SI, and the scan_out
  # buffer input that takes its last QN
  set heads {}
  set tails {}
  for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head ""
    for {set depth 0} {$depth < 8 && $head eq "" && $net ne ""} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set head $net
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
    set tail ""
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    for {set depth 0} {$depth < 8 && $tail eq ""} {incr depth} {
      if {[$net getFirstOutput] eq "NULL"} break
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set input [$driver findITerm A]
      set net [$input getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
      set source [[$net getFirstOutput] getInst]
      if {[string match SDFH* [[$source getMaster] getName]]} {
        set tail $input
      }
    }
    if {$head eq "" || $tail eq ""} {
      error "scan: chain $index has no head or tail to stitch again"
    }
    lappend heads $head
    lappend tails $tail
  }

  # each chain as stitched, from its head
  set chains {}
  foreach head $heads {
    set chain {}
    set net $head
    while {$net ne ""} {
      set next ""
      set nets [list $net]
      while {[llength $nets] && $next eq ""} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $flop_branch [$inst getName]]} {
            set next $inst
            break
          } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$next eq ""} break
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $chain
  }
  set chained [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
  if {$chained != [dict size $flop_branch]} {
    error "scan: the clk chains hold $chained flops, the clock reaches [dict size $flop_branch]"
  }

  # Within each chain, from its first flop to its last, a leaf's flops follow one another in
  # nearest-neighbour order, and the next leaf is the one with the nearest flop, a leaf of
  # another branch counting `branch_step` further away.
  set branch_step [ord::microns_to_dbu 10.0]
  set crossings 0
  set wire 0
  set index 0
  foreach chain $chains {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set leaves [dict create]
    foreach flop [lrange $chain 1 end-1] {
      lassign [$flop getLocation] x y
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend leaves $leaf [list $x $y $flop [dict get $flop_branch [$flop getName]]]
    }
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set order [list $first]
    set position [$first getLocation]
    set branch [dict get $flop_branch [$first getName]]
    set leaf [[[$first findITerm CLK] getNet] getName]
    if {![dict exists $leaves $leaf]} {
      set leaf [scan_nearest_leaf $leaves $position $branch $branch_step $last_leaf]
    }
    while {$leaf ne ""} {
      set members [dict get $leaves $leaf]
      dict unset leaves $leaf
      set path [scan_nearest_path $members $position]
      lappend order {*}[lmap item $path {lindex $item 2}]
      set position [lrange [lindex $path end] 0 1]
      set branch [lindex $path end 3]
      set leaf [scan_nearest_leaf $leaves $position $branch $branch_step $last_leaf]
    }
    lappend order $last
    if {[llength $order] != [llength $chain]} {
      error "scan: chain $index has [llength $order] flops in the new order, not [llength $chain]"
    }

    set previous [lindex $heads $index]
    set previous_leaf ""
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set leaf [[[$flop findITerm CLK] getNet] getName]
      lassign [$flop getLocation] x y
      if {$previous_leaf ne ""} {
        if {$leaf ne $previous_leaf} {
          incr crossings
        }
        incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last_x $x
      set last_y $y
      set previous [[$flop findITerm QN] getNet]
      set previous_leaf $leaf
    }
    incr index
  }

  # buffers that fed only a scan input before are left without a load
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  puts "scan: $removed buffers left without a load removed"
  puts [format "scan: %d clk flops in 8 chains, %d shift paths leave their leaf net, %.0f um between flops" \
    [dict size $flop_branch] $crossings [ord::dbu_to_microns $wire]]
}

# items {x y flop branch} in nearest-neighbour order from a position
proc scan_nearest_path {items position} {
  lassign $position from_x from_y
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $from_x) + abs([lindex $item 1] - $from_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item from_x from_y
  }
  return $order
}

# the leaf with the flop nearest to a position, a leaf of another branch counting step
# further away, and the excluded leaf only when no other is left
proc scan_nearest_leaf {leaves position branch step excluded} {
  lassign $position from_x from_y
  set best ""
  set best_distance 1e30
  dict for {leaf items} $leaves {
    if {$leaf eq $excluded && [dict size $leaves] > 1} continue
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $from_x) + abs([lindex $item 1] - $from_y)}]
      if {[lindex $item 3] ne $branch} {
        set distance [expr {$distance + $step}]
      }
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  return $best
}

scan_reorder
