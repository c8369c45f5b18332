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

# West edge
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(mpcp_|s_axi_|scan_|clk$|axi_clk$|rst_n$|axi_rst_n$)} $name] } {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*

# East edge, one band a stream
# Each stream's pins face its own band of the east strip (macros.tcl), so
# that its FIFO, read multiplexer and output registers sit together there.
# Left to themselves, the four streams' pins and cells mixed over the whole
# edge and their vertical wiring overflowed the strip and column 3.
set stream_widths {2 132 32 6 2 2 2}
set stream_fields {eg_valid eg_block eg_llid eg_port eg_first eg_last eg_error}
set stream_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(eg_[a-z]+)\[([0-9]+)\]$} $name -> field bit] } {
    if { $field == "eg_ready" } {
      set stream $bit
    } else {
      set width [lindex $stream_widths [lsearch -exact $stream_fields $field]]
      set stream [expr { $bit / $width }]
    }
    dict lappend stream_pins $stream $name
  }
}
source $::env(TOP_SCRIPTS)/east_bands.tcl
dict for {stream pins} $stream_pins {
  lassign [east_band $stream] low high
  set_io_pin_constraint -pin_names $pins -region right:[expr { $low + $margin }]-[expr { $high - $margin }]
}
