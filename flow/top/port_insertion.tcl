# Partition insertion delay
# The partition's Liberty view gives it as the clk pin's clock tree path. A
# view written before the partition has a tree gives the delay of one
# unbuffered net instead, so PORT_CLOCK_INSERTION then stands in for it.

proc port_insertion { } {
  if { [info exists ::env(PORT_CLOCK_INSERTION)] && $::env(PORT_CLOCK_INSERTION) != "" } {
    set insertion $::env(PORT_CLOCK_INSERTION)
    set source PORT_CLOCK_INSERTION
  } else {
    set view_file [lindex $::env(SLOW_BLOCK_LIBS) 0]
    set view [open $view_file]
    set text [read $view]
    close $view
    if { ![regexp {pin\("?clk"?\)\s*\{.*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $text -> insertion] } {
      utl::error FLW 973 "No clock tree path on the partition's clk pin in $view_file."
    }
    set source "the partition's slow view"
  }
  set period [get_property [get_clocks clk] period]
  if { $insertion <= 0 || $insertion > $period / 2 } {
    utl::error FLW 974 "Partition insertion delay of $insertion ps from $source is not a built tree."
  }
  return [list $insertion $source]
}
