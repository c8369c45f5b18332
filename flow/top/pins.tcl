# Pin sides of mcrs_top
# Decoder pins lie over their channel's half of their partition, on the north
# edge for ports 0 to 3 and the south edge for ports 4 to 7. MPCP, AXI,
# clocks, resets and scan enter at the west edge, egress leaves at the east.

set block [ord::get_db_block]

# Partition halves
# The pins are constrained in the floorplan step, ahead of macro placement,
# so the partitions are placed here first, where macros.tcl will put them.
source $::env(MACRO_PLACEMENT_TCL)
set halves {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mcrs_port"
    && [regexp {u_port([0-9]+)$} [$inst getName] -> port] } {
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set middle [expr { ($left + $right) / 2 }]
    dict set halves [expr { 2 * $port }] [list $left $middle]
    dict set halves [expr { 2 * $port + 1 }] [list $middle $right]
  }
}

# Decoder pins by channel
set channel_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^dec_([a-z_]+)\[([0-9]+)\]$} $name -> field bit] } {
    continue
  }
  set channel [expr { $field == "block" ? $bit / 66 : $bit }]
  dict lappend channel_pins $channel $name
}
set margin 2.0
dict for {channel pins} $channel_pins {
  lassign [dict get $halves $channel] left right
  set edge [expr { $channel < 8 ? "top" : "bottom" }]
  set_io_pin_constraint -pin_names $pins \
    -region $edge:[expr { $left + $margin }]-[expr { $right - $margin }]
}

# West and east edges
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(mpcp_|s_axi_|scan_|clk$|axi_clk$|rst_n$|axi_rst_n$)} $name] } {
    lappend west_pins $name
  } elseif { [regexp {^eg_} $name] } {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
