# the clone step's edits one at a time, on a database for the equiv and rtl checks
set experiment $::env(EXPERIMENT)
if {$experiment ni {baseline copy tree inverter several stitch clone}} {
  error "unknown experiment $experiment"
}
read_db $::env(INPUT)
set block [ord::get_db_block]

if {$experiment in {copy tree inverter}} {
  set inst [$block findInst $::env(REGISTER)]
  if {$inst eq "NULL"} {
    error "no instance $::env(REGISTER)"
  }
  set output [[$inst findITerm QN] getNet]
}

# one copy, made as clone_steering.tcl makes it
proc make_copy {block inst} {
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone1]
  set net [odb::dbNet_create $block [$copy getName]_output]
  foreach pin {CLK D SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$copy findITerm QN] connect $net
  [$copy findITerm SI] connect $net
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  return $net
}

# copy with the buffer tree kept
# The loads of the register's own net are split in two halves, the copy taking the second
# unless LOADS says first.
if {$experiment eq "copy"} {
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    error "$::env(REGISTER) drives [llength $loads] loads, too few to split"
  }
  set net [make_copy $block $inst]
  set half [expr {[llength $loads] / 2}]
  if {[info exists ::env(LOADS)] && $::env(LOADS) eq "first"} {
    set moved [lrange $loads 0 $half-1]
  } else {
    set moved [lrange $loads $half end]
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  puts "experiment: copy of $::env(REGISTER), [llength $moved] of [llength $loads] loads moved"
}

# copy with the buffer tree taken out
# Leaf sinks are found as clone_steering.tcl finds them and split in two halves, the copy
# taking the second, with an inverter beside each half where needed.
proc split_sinks {block inst experiment} {
  set output [[$inst findITerm QN] getNet]
  set pending [list [list $output 0]]
  set sinks {}
  set tree {}
  set inverter ""
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
      set sink [$iterm getInst]
      set name [[$sink getMaster] getName]
      if {[regexp {^(BUF|HB)} $name]} {
        lappend tree $sink
        lappend pending [list [[$sink findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $name]} {
        lappend tree $sink
        set inverter [$sink getMaster]
        lappend pending [list [[$sink findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        lappend sinks [list $iterm $inverted]
      }
    }
  }
  set inverted_count [llength [lsearch -all -index 1 $sinks 1]]
  if {$experiment eq "tree" && $inverted_count} {
    error "[$inst getName] has $inverted_count sinks behind an inverter; use the inverter experiment"
  }
  if {$experiment eq "inverter" && !$inverted_count} {
    error "[$inst getName] has no sink behind an inverter"
  }

  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach cell $tree {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }

  set half [expr {[llength $sinks] / 2}]
  set groups [list [list $output [lrange $sinks 0 $half-1]] \
                   [list [make_copy $block $inst] [lrange $sinks $half end]]]
  set count 0
  foreach group $groups {
    lassign $group net members
    set inverted_net ""
    foreach sink $members {
      lassign $sink iterm inverted
      if {$inverted && $inverted_net eq ""} {
        set cell [odb::dbInst_create $block $inverter [$inst getName]_inverter[incr count]]
        set inverted_net [odb::dbNet_create $block [$cell getName]_output]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $inverted_net
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
      }
      $iterm connect [expr {$inverted ? $inverted_net : $net}]
    }
  }
  puts "experiment: copy of [$inst getName], [llength $sinks] sinks ($inverted_count inverted),\
    [llength $tree] buffers and inverters removed, $count inverters added"
}

if {$experiment in {tree inverter}} {
  split_sinks $block $inst $experiment
}

# one copy each of the registers listed in a file, one name a line
if {$experiment eq "several"} {
  set file [open $::env(REGISTERS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    split_sinks $block $inst $experiment
  }
  puts "experiment: [llength $names] registers copied"
}

if {$experiment eq "stitch"} {
  source [file join [file dirname [info script]] .. flow scan_stitch.tcl]
}

# the whole clone step, which ends with the stitching
# place_post.tcl's port buffers and lifted case analysis need the timing libraries and change
# no logic, so they are left out.
if {$experiment eq "clone"} {
  source [file join [file dirname [info script]] .. flow clone_steering.tcl]
}

write_db $::env(OUTPUT)
