# Partition insertion delay
# The partition's abstract gives it beside each timing view
# (mcrs_port_CORNER.insertion, flow/port/abstract.tcl): the mean late clock
# arrival at its port registers, which the top's registers meet. The views'
# own clock tree path is the latest arrival at any register, 55 ps later at
# SS (run 38), and the top balanced to it missed the skew limit across
# levels (run 39). An abstract written before the partition has a tree gives
# the delay of one unbuffered net instead, so PORT_CLOCK_INSERTION (SS and
# FF, in ps) then stands in for it.

proc view_insertion { view_file } {
  set insertion_file "[file rootname $view_file].insertion"
  if { ![file isfile $insertion_file] } {
    utl::error FLW 973 "No port register insertion delay $insertion_file beside the view $view_file."
  }
  set file [open $insertion_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set insertion [lindex $lines end]
  if { ![string is double -strict $insertion] } {
    utl::error FLW 988 "No insertion delay on the last line of $insertion_file."
  }
  return $insertion
}

proc port_insertion { } {
  if { [info exists ::env(PORT_CLOCK_INSERTION)] && $::env(PORT_CLOCK_INSERTION) != "" } {
    if { [llength $::env(PORT_CLOCK_INSERTION)] != 2 } {
      utl::error FLW 977 "PORT_CLOCK_INSERTION needs the SS and the FF insertion delay."
    }
    lassign $::env(PORT_CLOCK_INSERTION) insertion fast_insertion
    set source PORT_CLOCK_INSERTION
  } else {
    set insertion [view_insertion [lindex $::env(SLOW_BLOCK_LIBS) 0]]
    set fast_insertion [view_insertion [lindex $::env(FAST_BLOCK_LIBS) 0]]
    set source "the partition's views"
  }
  set period [get_property [get_clocks clk] period]
  foreach value [list $insertion $fast_insertion] {
    if { $value <= 0 || $value > $period / 2 } {
      utl::error FLW 974 "Partition insertion delay of $value ps from $source is not a built tree."
    }
  }
  if { $fast_insertion >= $insertion } {
    utl::error FLW 979 "Partition insertion delay from $source is no shorter at FF ($fast_insertion ps)\
      than at SS ($insertion ps)."
  }
  return [list $insertion $fast_insertion $source]
}
