# Hand-off parasitics and abstract of one level, or its constraints in one mode

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $out $work

proc fail { message } {
  puts "HANDOFF FAILED: $message"
  exit 1
}

proc need_file { path } {
  if { ![file isfile $path] } {
    fail "missing file $path"
  }
  return $path
}

# Liberty at SS
source [file join [file dirname [info script]] .. common kit_liberty.tcl]
read_kit_liberty SS $work/liberty
if { $level == "mcrs_top" } {
  read_liberty [need_file $::env(HANDOFF_PORT_LIB)]
}

read_db [need_file $::env(HANDOFF_ODB)]
set block [ord::get_db_block]
if { [$block getName] != $level } {
  fail "$::env(HANDOFF_ODB) holds [$block getName], not $level"
}

# Parasitics and abstract
# The kit's extraction rules hold one process corner, so one SPEF serves SS,
# TT and FF. The top's abstract obstructs every layer it uses, because its
# straps and signal wires cover the whole die up to M7.
if { $::env(HANDOFF_STEP) == "extract" } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/${level}_SS.spef
  if { $level == "mcrs_top" } {
    write_abstract_lef -bloat_occupied_layers $out/mcrs_top.lef
  }
  puts "HANDOFF VIEWS: $level parasitics[expr { $level == "mcrs_top" ? " and abstract" : "" }] from [file tail $::env(HANDOFF_ODB)]"
  exit 0
}

# Constraints of one mode
# The SDC is read as sign-off reads it, with the tree built, so that every
# port budget takes its reference register. write_sdc then gives a file that
# needs neither the mode variables nor the sign-off helper it sources.
set mode $::env(HANDOFF_MODE)
if { $mode ni {func shift} } {
  fail "HANDOFF_MODE is '$mode', not func or shift"
}
read_spef [need_file $::env(HANDOFF_SPEF)]
set ::env(SIGNOFF_MODE) $mode
if { $mode == "shift" } {
  set ::env(SCAN_ENABLE) 1
} else {
  unset -nocomplain ::env(SCAN_ENABLE)
}
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc [need_file $::env(HANDOFF_SDC)]
set_propagated_clock [all_clocks]
set written $work/${level}_$mode.sdc
write_sdc -no_timestamp $written

# write_sdc gives no units, and a reader that defaults to ns would take every
# figure a thousand times too large. The line goes after current_design.
set source [open $written]
set text [read $source]
close $source
set count [regsub {(current_design \S+\n)} $text "\\1set_units -time ps -capacitance fF\n" text]
if { $count != 1 } {
  fail "no current_design line in $written"
}
set target [open $out/${level}_$mode.sdc w]
puts -nonewline $target $text
close $target

foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "HANDOFF SDC: %s %s, %s mean register clock arrival %.1f ps at SS" \
    $level $mode $name [mean_clock_arrival $name]]
}
