# Pin sides of mcrs_port
# In its own frame the decoder side is north and the spine side is south.
# The lower row of the top places the partition mirrored about x.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_width [expr { $die_right - $die_left }]
set middle [expr { $die_left + $die_width / 2 }]

# Decoder pins over their channel half of the north edge
set channel_pins {{} {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^dec_([a-z_]+)\[([0-9]+)\]$} $name -> field bit] } {
    continue
  }
  if { $field == "block" } {
    set channel [expr { $bit / 66 }]
  } else {
    set channel $bit
  }
  set pins [lindex $channel_pins $channel]
  lappend pins $name
  lset channel_pins $channel $pins
}
set margin 2.0
set_io_pin_constraint -pin_names [lindex $channel_pins 0] \
  -region top:[expr { $die_left + $margin }]-[expr { $middle - $margin }]
set_io_pin_constraint -pin_names [lindex $channel_pins 1] \
  -region top:[expr { $middle + $margin }]-[expr { $die_right - $margin }]

# Spine pins in the middle third of the south edge
set spine_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(time_base|grant_|eg_|reg_|scan_|rst_n)} $name] } {
    lappend spine_pins $name
  }
}
set_io_pin_constraint -pin_names $spine_pins \
  -region bottom:[expr { $die_left + $die_width / 3 }]-[expr { $die_right - $die_width / 3 }]

# Clock at the middle of the south edge, on a vertical M5 track
set clock_x [expr { round(($middle - 0.012) / 0.048) * 0.048 + 0.012 }]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] \
  -pin_size {0.048 0.384} -force_to_die_boundary
