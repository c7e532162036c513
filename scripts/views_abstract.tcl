read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set lef $::env(VIEWS_DIR)/dwt.lef

# keep-out, from the floorplan's placement blockage in the south-east corner
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  puts "views abstract: FAIL, no placement blockage in the south-east corner"
  exit 1
}

# supply pins on the M8 straps as well as on M9
# pdngen makes pins of the top layer only, while the chip's grid may join the block on either.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      odb::dbBox_create $bpin [$tech findLayer M8] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr straps
    }
  }
  if {!$straps} {
    puts "views abstract: FAIL, no M8 strap on $net"
    exit 1
  }
}

write_abstract_lef -bloat_occupied_layers $lef.full

# keep-out cut out of every obstruction below M5
# The bloated abstract covers the whole outline on every layer in use, the keep-out too, where
# the block has neither cells nor wires below M5 and the chip places its monitor.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set units [$block getDefUnits]
proc microns {value} { return [format %.3f [expr {double($value) / $::units}]] }
set low_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getName] eq "M5"} break
  lappend low_layers [$layer getName]
}
set west "RECT  0 0 [microns $keepout_x1] [microns [$die yMax]] ;"
set north "RECT  [microns $keepout_x1] [microns $keepout_y2] [microns [$die xMax]] [microns [$die yMax]] ;"

set input [open $lef.full]
set output [open $lef w]
set in_obs 0
set layer ""
set cut {}
while {[gets $input line] >= 0} {
  set text [string trim $line]
  if {$text eq "OBS"} { set in_obs 1 }
  if {$in_obs && [regexp {^LAYER (\S+) ;$} $text -> layer]} {}
  if {$in_obs && $layer in $low_layers && [string match RECT* $text]} {
    if {![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $text -> x1 y1 x2 y2]
        || $x1 != 0 || $y1 != 0 || abs($x2 * $units - [$die xMax]) > 1 || abs($y2 * $units - [$die yMax]) > 1} {
      puts "views abstract: FAIL, $layer obstruction is not the whole outline: $text"
      exit 1
    }
    regexp {^(\s*)} $line -> indent
    puts $output "$indent$west"
    puts $output "$indent$north"
    lappend cut $layer
    continue
  }
  if {$text eq "END"} { set in_obs 0 }
  puts $output $line
}
close $input
close $output
file delete $lef.full
foreach layer {M1 M2 M3 M4} {
  if {$layer ni $cut} {
    puts "views abstract: FAIL, no $layer obstruction in the abstract to cut"
    exit 1
  }
}
puts "views abstract: keep-out cut out of the obstructions on [join $cut {, }]"

# signal pins by edge, for the check of the abstract and the integration notes
set pins [open $::env(VIEWS_DIR)/dwt_pins.tsv w]
puts $pins "# die [microns [$die xMax]] [microns [$die yMax]] keepout [microns $keepout_x1] [microns $keepout_y1] [microns $keepout_x2] [microns $keepout_y2]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
      set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      puts $pins [join [list [$bterm getName] $edge [[$box getTechLayer] getName] [microns $x] [microns $y]] \t]
    }
  }
}
close $pins
