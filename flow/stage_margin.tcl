# Level-1 stage balance. The specification bounds the spread of the level-1 stages' worst setup
# slack at 120 ps. On r5f's placement two stages read 57 and 70 ps where the others lay between
# 116 and 244 ps: a select register driving 25 loads and an adder's last gate on a long wire,
# which the repair leaves alone while their slack is positive. The repair is therefore given a
# floor of STAGE_FLOOR ps on the stage registers' inputs, as a max-delay from clk that is taken
# off again after it.
set stage_floor [expr {[info exists ::env(STAGE_FLOOR)] ? $::env(STAGE_FLOOR) : 110}]
set stage_pins {}
foreach cell [get_cells -regexp {u_level1\.(.*\.)?p[0-9][0-9]_.*}] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend stage_pins $pin
    }
  }
}
set period [get_property [get_clocks clk] period]
set_max_delay [expr {$period - $stage_floor}] -from [get_clocks clk] -to $stage_pins
puts "stage margin: [llength $stage_pins] level-1 stage inputs held to $stage_floor ps"
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
unset_path_exceptions -from [get_clocks clk] -to $stage_pins
