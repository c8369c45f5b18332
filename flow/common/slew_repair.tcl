# Slew repair on a routed database with extracted parasitics
# (flow/port/eco_last.tcl)
# repair_design on run 49b's routed partition found 9 nets over the slew
# limit and mended none: it inserted one buffer, and every pin's slew was the
# same after it (a probe on run 49b, EST-0027: it estimates new wires from wire
# load models). These procedures repair such nets by hand instead:
#   - slew_drivers gives a driver a larger size of the same function and
#     flavour. No wire changes, so the extracted parasitics still hold and
#     the timer reads the new slews exactly.
#   - slew_split puts a buffer half way between the driver and the loads that
#     are still over, where a larger driver cannot overcome the wire. The new
#     nets have no parasitics until they are routed and extracted, so it
#     comes after the timing repair, and sign-off judges the result.

# Nets with a pin over its slew limit: a dict of net name to the lowest limit
# of its pins over it (ps)
proc slew_violating_nets {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set nets [dict create]
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit] } {
      continue
    }
    set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if { ![dict exists $nets $name] || [dict get $nets $name] > $limit } {
      dict set nets $name $limit
    }
  }
  return $nets
}

proc slew_worst { pins } {
  set worst 0.0
  foreach pin $pins {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

# The nets over the limit with one driver, each as {name target driver}:
# target is the lowest limit of its pins over it less margin (%)
proc slew_nets { margin } {
  set nets {}
  dict for {name limit} [slew_violating_nets] {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
    if { [llength $driver] != 1 } {
      puts "ECO: slew net $name has [llength $driver] drivers; left"
      continue
    }
    lappend nets [list $name [expr { $limit * (1.0 - $margin / 100.0) }] $driver]
  }
  return $nets
}

proc slew_dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Each net over the limit: its driver takes the smallest larger size that
# brings every load under the limit less margin (%); where none does, the
# driver keeps its size and the net is left to slew_split. Returns the number
# of drivers resized.
proc slew_drivers { margin } {
  set db [ord::get_db]
  set resized 0
  foreach item [slew_nets $margin] {
    lassign $item name target driver
    set net [get_nets $name]
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if { ![regexp {^([A-Z]+[0-9]*)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> family size flavour] } {
      puts "ECO: slew net $name: driver [$inst getName] ($master) has no sizes; left"
      continue
    }
    set sizes {}
    foreach lib [$db getLibs] {
      foreach candidate [$lib getMasters] {
        set candidate_name [$candidate getName]
        if { [regexp "^${family}x(\[0-9\]+)f?_${flavour}\$" $candidate_name -> candidate_size]
             && $candidate_size > $size && ![slew_dont_use $candidate_name] } {
          lappend sizes [list $candidate_size $candidate_name]
        }
      }
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set before [slew_worst $loads]
    set chosen ""
    foreach candidate [lsort -integer -index 0 [lsort -unique $sizes]] {
      replace_cell $cell [lindex [get_lib_cells */[lindex $candidate 1]] 0]
      if { [slew_worst $loads] <= $target } {
        set chosen [lindex $candidate 1]
        break
      }
    }
    if { $chosen eq "" } {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts [format "ECO: slew net %s: no larger %s reaches %.1f ps; left to a split" $name $family $target]
      continue
    }
    incr resized
    puts [format "ECO: slew net %s: %s %s to %s, worst load %.1f to %.1f ps" $name [$inst getName] \
      $master $chosen $before [slew_worst $loads]]
  }
  return $resized
}

# Each net still over the limit less margin (%): a buffer of cell drives its
# loads over it, placed half way from the driver to their centre. A place
# inside a macro (with 1 um around it) moves to the macro's side nearer the
# loads, where the wire runs past it, with the whole cell 1 um clear of the
# macro. Run 51 measured the 1 um from the cell's origin, so a buffer west of
# bank 3 stood about 0.2 um from it, and its route's last violation was an M2
# spacing between a net beside that buffer and the bank's edge. Returns the
# number of buffers.
proc slew_split { margin cell prefix } {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 1.0]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [$inst getBBox]
    }
  }
  set index 0
  foreach item [slew_nets $margin] {
    lassign $item name target driver
    set net [get_nets $name]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if { [get_property $pin slew_max] > $target } {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend far $pin
        incr sum_x $x
        incr sum_y $y
      }
    }
    if { $far == {} } {
      continue
    }
    set centre_x [expr { $sum_x / [llength $far] }]
    set centre_y [expr { $sum_y / [llength $far] }]
    set x [expr { ($driver_x + $centre_x) / 2 }]
    set y [expr { ($driver_y + $centre_y) / 2 }]
    set width [[[ord::get_db] findMaster $cell] getWidth]
    foreach box $macros {
      if { $x > [$box xMin] - $halo - $width && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo
           && $y < [$box yMax] + $halo } {
        set x [expr { $centre_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $halo - $width : [$box xMax] + $halo }]
      }
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set worst [slew_worst $far]
    insert_buffer -buffer_cell $cell -load_pins $far -location $location \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    puts [format "ECO: slew net %s: %d loads up to %.1f ps behind %s_%d at %.1f %.1f um (driver at %.1f %.1f)" \
      $name [llength $far] $worst $prefix $index {*}$location \
      [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
    incr index
  }
  return $index
}
