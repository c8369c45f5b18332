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

# Spine pins by group along the south edge, west to east: time base and
# grants, reset and scan, the register bus, then egress and credit at the east
# end. The top's merge for ports k and k+4 sits at the corner east of the
# column, so the egress pins face it. They face channel 1's banks there, which
# block M1 to M4, so they stay on M5 (IO_PLACER_V). The 157 egress pins,
# five tracks apart and clear of the straps (pin_slots.tcl), need about
# 41.5 um of the edge: 40 um left them 152 slots, and 42.4 um, still in the
# edge's east quarter, holds them all.
set spine_groups {
  {^(time_base|grant_)}       2.0  62.0
  {^(rst_n|scan_)}           64.0  86.0
  {^reg_}                    92.0 132.0
  {^eg_}                    134.0 176.4
}
foreach {pattern low high} $spine_groups {
  set pins {}
  foreach bterm [$block getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend pins [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $pins \
    -region bottom:[expr { $die_left + $low }]-[expr { $die_left + $high }]
}

# Clock at the middle of the south edge, on a vertical M5 track, at the
# layer's minimum width (CLOCK_PIN_WIDTH): at twice it, M5.W.3 failed at
# every partition's clock pin in the top (runs 39 to 43e).
set clock_x [expr { round(($middle - 0.012) / 0.048) * 0.048 + 0.012 }]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] \
  -pin_size [list $::env(CLOCK_PIN_WIDTH) 0.384] -force_to_die_boundary
