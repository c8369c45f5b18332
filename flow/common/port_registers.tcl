# Port registers and their clock arrival, for flat timing
# (flow/check/flat_timing.tcl) and for the partition's views
# (flow/port/abstract.tcl), which give the top the same insertion delay that
# flat timing measures.

proc clock_pins { pins } {
  set found {}
  foreach pin $pins {
    if { [get_property $pin is_port] } {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# Only the clock's own paths count at a clock pin. Data that reaches it
# through a clock gate's enable carries a data tag.
proc late_arrival { pin } {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![string match "*(clock *" [$path tag]] } {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if { $latest == "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc mean_arrival { pins } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [late_arrival $pin]
    if { $arrival != "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [list $count [expr { $count ? $total / $count : "" }]]
}
