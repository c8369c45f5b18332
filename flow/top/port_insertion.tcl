# Partition insertion delay
# The partition's Liberty views give it as the clk pin's clock tree path, at
# SS and at FF. A view written before the partition has a tree gives the
# delay of one unbuffered net instead, so PORT_CLOCK_INSERTION (SS and FF,
# in ps) then stands in for it.

proc view_insertion { view_file } {
  set view [open $view_file]
  set text [read $view]
  close $view
  if { ![regexp {pin\("?clk"?\)\s*\{.*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    $text -> insertion] } {
    utl::error FLW 973 "No clock tree path on the partition's clk pin in $view_file."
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
