# Slew ECO on the routed database, by threshold voltage alone
#
# A new detailed route can leave a few pins just over the slew limit. Their
# drivers move to a faster flavour of the same cell, which has the same
# footprint and pins, so no wire changes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]

# Parasitics of the routed stage, as its report extracted them
# Extraction in this session would reorder the wires that the database then
# keeps: a database written after it lost vias and wires in the GDS, and
# sign-off found thousands of spacing and enclosure errors.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_report.spef
}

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

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
