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

# Both sign-off modes hold scan_en constant, so its setup is timed only here.
# Left in, its paths held the repair's worst slack at -11 ps (run 24).
set_false_path -setup -from [get_ports -quiet scan_en]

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
for { set round 1 } { $round <= 3 } { incr round } {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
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
  puts "ECO: setup round $round, [llength $paths] endpoints under $setup_margin ps, $swapped cells moved to a faster flavour"
  if { $swapped == 0 } {
    break
  }
}

# Hold
# The cell that drives a failing endpoint at FF moves to a slower flavour
# where its setup slack at SS keeps 20 ps.
# Pin names are taken first, since a later timing query frees the path ends.
set drivers {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max 0] {
  set points [get_property $path points]
  if { [llength $points] >= 2 } {
    lappend drivers [get_full_name [get_property [lindex $points end-1] pin]]
  }
}
set swapped 0
foreach name [lsort -unique $drivers] {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    continue
  }
  set setup_slack [get_property [lindex [find_timing_paths -through $pin -path_delay max -scenes slow] 0] slack]
  if { $setup_slack > 20 } {
    incr swapped [swap_flavour [sta::sta_to_db_inst [get_cells -of_objects $pin]] slower]
  }
}
puts "ECO: [llength $drivers] hold endpoints failing at FF, $swapped drivers moved to a slower flavour"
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
