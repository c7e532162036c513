read_db $::env(CLONE_DB)
set block [ord::get_db_block]

# The source a pin is driven from, through buffers and inverters, with the number of
# inversions. A copy's output counts as its original's, since the clone step may hang the
# sinks of a register's next stage on either.
proc source_of {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      regsub {_clone[0-9]+$} [$inst getName] {} original
      return "$original/[[$driver getMTerm] getName] [expr {$inversions % 2}]"
    }
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : "[$net getName] [expr {$inversions % 2}]"}]
}

set copies 0
set wrong 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regsub {_clone[0-9]+$} $name {} original_name]} continue
  incr copies
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    puts "clone check: $name has no original $original_name"
    incr wrong
    continue
  }
  foreach pin {D CLK SE} {
    set ours [source_of [$inst findITerm $pin]]
    set theirs [source_of [$original findITerm $pin]]
    if {$ours eq "" || $ours ne $theirs} {
      puts "clone check: $name/$pin comes from '$ours', its original's from '$theirs'"
      incr wrong
    }
  }
}
if {!$copies} {
  puts "clone check: FAIL, no register copy in $::env(CLONE_DB)"
  exit 1
}
if {$wrong} {
  puts "clone check: FAIL, $wrong pins of $copies copies differ from their originals"
  exit 1
}
puts "clone check: PASS, $copies copies take D, CLK and SE from their originals' sources"
