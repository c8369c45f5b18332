# Threshold-voltage ECO on the routed database: slew, setup, then hold
#
# A new detailed route can leave a few pins just over the slew limit and a
# few paths just short of setup or hold. A cell then moves to another flavour
# of itself, with the same footprint and pins, so no wire changes: faster for
# slew and setup, slower for hold.

# Parasitics of the routed stage, as its report extracted them
# Extraction in this session would reorder the wires that the database then
# keeps: a database written after it lost vias and wires in the GDS, and
# sign-off found thousands of spacing and enclosure errors.
set eco_odb 5_route.odb
set eco_spef $::env(RESULTS_DIR)/5_route_report.spef
source [file join [file dirname [info script]] eco_load.tcl]
set db [ord::get_db]

# Pins within 10% of the limit
# The SDC sets no transition limit, so the Liberty limit of 320 ps holds.
set_max_transition 288 [current_design]
with_output_to_variable violators { report_check_types -max_slew -violators }
set drivers [dict create]
foreach line [split $violators "\n"] {
  if { ![regexp {^(\S+/\S+)\s.*VIOLATED} $line -> pin_name] } {
    continue
  }
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set drivers $inst 1
  }
}

# Faster flavours: R to L, L to SL
set swapped 0
foreach inst [dict keys $drivers] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [regsub {_R$} $master {_L} faster] == 0 && [regsub {_L$} $master {_SL} faster] == 0 } {
    puts "ECO: $name ($master) has no faster flavour"
    continue
  }
  set new_master [$db findMaster $faster]
  if { $new_master == "NULL" } {
    puts "ECO: $name ($master): no $faster in the library"
    continue
  }
  $inst swapMaster $new_master
  puts "ECO: $name $master to $faster"
  incr swapped
}
puts "ECO: $swapped drivers moved to a faster flavour"

proc flavour { master direction } {
  if { $direction == "faster" } {
    set map {_R$ _L _L$ _SL}
  } else {
    set map {_SL$ _L _L$ _R}
  }
  foreach {from to} $map {
    if { [regsub $from $master $to other] } {
      return $other
    }
  }
  return ""
}

proc swap_flavour { inst direction } {
  set other [flavour [[$inst getMaster] getName] $direction]
  if { $other == "" || [[ord::get_db] findMaster $other] == "NULL" } {
    return 0
  }
  replace_cell [$inst getName] $other
  return 1
}

# Setup
# Every cell on a path at SS with less than ECO_SLEW_SETUP_MARGIN ps (default
# 0) moves to a faster flavour, up to three rounds. Sign-off's extraction
# read outputs 6.6 ps worse than this stage's parasitics (run 41).
set setup_margin [expr { [env_var_exists_and_non_empty ECO_SLEW_SETUP_MARGIN] ? $::env(ECO_SLEW_SETUP_MARGIN) : 0 }]
proc setup_rounds { margin label } {
  for { set round 1 } { $round <= 3 } { incr round } {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin]
    set cells [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] } {
          continue
        }
        dict set cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
      }
    }
    set swapped 0
    foreach inst [dict keys $cells] {
      incr swapped [swap_flavour $inst faster]
    }
    puts "ECO: $label round $round, [llength $paths] endpoints under $margin ps, $swapped cells moved to a faster flavour"
    if { $swapped == 0 } {
      break
    }
  }
}
setup_rounds $setup_margin setup

# Hold
# Cells on a path that misses hold at FF move to a slower flavour where the
# worst setup path through them at SS keeps ECO_SLEW_HOLD_FLOOR ps (default
# 20): the endpoint's driver, and with ECO_SLEW_HOLD_DEPTH (default 1) that
# many cells back along the path, nearest the endpoint first, for up to three
# rounds. A cell shared by several endpoints is judged by its worst setup
# path, so a shared input buffer moves only if every path through it can
# take the delay. The east output registers behind eg_ready (design review
# T1) miss hold by up to 19.7 ps with 40.7 ps of setup, and their drivers
# were hold buffers of the slowest flavour already (run 43e).
# Pin names are taken first, since a later timing query frees the path ends.
proc setup_slack_through { pin } {
  set path [lindex [find_timing_paths -through $pin -path_delay max -scenes slow] 0]
  if { $path == "" } {
    return ""
  }
  return [get_property $path slack]
}
set hold_floor [expr { [env_var_exists_and_non_empty ECO_SLEW_HOLD_FLOOR] ? $::env(ECO_SLEW_HOLD_FLOOR) : 20 }]
set hold_depth [expr { [env_var_exists_and_non_empty ECO_SLEW_HOLD_DEPTH] ? $::env(ECO_SLEW_HOLD_DEPTH) : 1 }]
for { set round 1 } { $round <= 3 } { incr round } {
  set drivers {}
  set endpoints 0
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0] {
    incr endpoints
    set points [get_property $path points]
    set taken 0
    for { set i [expr { [llength $points] - 2 }] } { $i >= 0 && $taken < $hold_depth } { incr i -1 } {
      set pin [get_property [lindex $points $i] pin]
      if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
        continue
      }
      # A register or a macro starts the path
      if { [regexp {^(DFF|SDF|DHL|DLL|ICG|mcrs_|fake)} [get_property [get_cells -of_objects $pin] ref_name]] } {
        break
      }
      lappend drivers [get_full_name $pin]
      incr taken
    }
  }
  set swapped 0
  foreach name [lsort -unique $drivers] {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set setup_slack [setup_slack_through $pin]
    if { $setup_slack != "" && $setup_slack > $hold_floor } {
      incr swapped [swap_flavour [sta::sta_to_db_inst [get_cells -of_objects $pin]] slower]
    }
  }
  puts "ECO: hold round $round, $endpoints endpoints failing at FF, $swapped of [llength [lsort -unique $drivers]] cells on their paths moved to a slower flavour"
  if { $swapped == 0 } {
    break
  }
}

# Slower paths into named pins
# ECO_SLEW_SLOWER_PINS (patterns) names input pins whose paths get slower
# cells, one flavour a round for up to two rounds, from the pin's driver back
# through buffers and inverters to a port or a register, wherever the worst
# setup path through the cell at SS keeps ECO_SLEW_SLOWER_FLOOR ps. The
# partitions' decoder inputs meet hold against their budget in the top, and
# missed it by 1.0 to 3.7 ps in flat timing (runs 41h and 43e), where the
# partition's registers are clocked later than its abstract says.
if { [env_var_exists_and_non_empty ECO_SLEW_SLOWER_PINS] } {
  set slower_pins [get_pins $::env(ECO_SLEW_SLOWER_PINS)]
  if { [llength $slower_pins] == 0 } {
    utl::error FLW 996 "ECO_SLEW_SLOWER_PINS ($::env(ECO_SLEW_SLOWER_PINS)) matches no pin."
  }
  set cells [dict create]
  foreach pin $slower_pins {
    set net [get_nets -quiet -of_objects $pin]
    while { $net != "" } {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { $driver == "" || [llength $driver] != 1 } {
        break
      }
      set cell [get_cells -of_objects $driver]
      if { ![regexp {^(BUF|INV)} [get_property $cell ref_name]] } {
        break
      }
      dict set cells [get_full_name $driver] 1
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  for { set round 1 } { $round <= 2 } { incr round } {
    set swapped 0
    foreach name [dict keys $cells] {
      set pin [get_pins $name]
      set setup_slack [setup_slack_through $pin]
      if { $setup_slack != "" && $setup_slack > $::env(ECO_SLEW_SLOWER_FLOOR) } {
        incr swapped [swap_flavour [sta::sta_to_db_inst [get_cells -of_objects $pin]] slower]
      }
    }
    puts "ECO: slower round $round, [llength $slower_pins] pins, $swapped of [dict size $cells] cells on their paths moved to a slower flavour"
  }
}

# Setup again
# A slower cell can cost a path more than the floor it was judged by (run
# 43f: -2.2 ps at SS at 17 endpoints behind eg_ready after hold rounds at a
# 10 ps floor), so every path still under zero at SS gets faster cells again,
# hold swaps on it included: setup comes first.
setup_rounds 0 "setup after hold"

# Worst of every path group; the first path that find_timing_paths returns
# is the first group's (axi_clk at the top, +617.5 ps in run 43e).
foreach {delay corner} {max slow min fast} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  puts [format "ECO: worst %s slack at %s %.1f ps" $delay $corner $worst]
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
