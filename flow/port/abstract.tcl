# Abstract of the partition for the top, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# The views are written without outside drivers. write_timing_model would
# otherwise fold the driver's delay into every arc, and the top already times
# its own drivers into these pins.
rename set_driving_cell ""
proc set_driving_cell { args } { }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Port registers
# The view's max_clock_tree_path is the latest arrival at any register
# (298.1 ps at SS in run 38), where the top's registers meet only the port
# registers: the first behind an input and the last ahead of an output,
# 234.6 ps on average in flat timing. The top's tree balanced the partition
# pins with the first and missed the skew limit across levels by 55 ps
# (run 39). The file written below gives the mean late arrival at the port
# registers, measured as flat timing measures it
# (flow/common/port_registers.tcl).
source $::env(PROJECT_ROOT)/flow/common/port_registers.tcl
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if { [get_full_name $port] in {clk scan_en} } {
    continue
  }
  # The supply ports are neither; the fanin search crashed on them
  # (findFaninPins, signal 11).
  set direction [get_property $port direction]
  if { $direction == "input" } {
    lappend inputs $port
  } elseif { $direction == "output" } {
    lappend outputs $port
  }
}
set port_registers [clock_pins [concat \
  [get_fanin -to $outputs -startpoints_only -flat] \
  [get_fanout -from $inputs -endpoints_only -flat]]]

# A routed partition is extracted. CI builds the top from the placed one,
# which has no wires yet, so its nets are estimated from placement.
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(ABSTRACT_STAGE) == "6_final" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/mcrs_port_$::env(CORNERS).spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
# The arrivals exist only once the timer has run.
report_worst_slack -max
lassign [mean_arrival $port_registers] count insertion
if { $count == 0 } {
  utl::error FLW 986 "No clock arrival at the partition's port registers."
}
set insertion_file [open $::env(RESULTS_DIR)/mcrs_port_$corner.insertion w]
puts $insertion_file "# mcrs_port: mean late clock arrival at its $count port registers from the clk pin,\
  ps, at the $corner corner (written by flow/port/abstract.tcl)"
puts $insertion_file [format %.2f $insertion]
close $insertion_file
utl::info FLW 987 "Port register insertion delay at $corner: [format %.1f $insertion] ps over $count registers."

write_timing_model -scene $corner -library_name mcrs_port_$corner \
  $::env(RESULTS_DIR)/mcrs_port_$corner.lib

if { $corner == "slow" } {
  set lef_file $::env(RESULTS_DIR)/mcrs_port.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The lower row of the top places the partition mirrored about x, which
  # the written LEF does not allow without a SYMMETRY statement.
  set lef [open $lef_file]
  set text [read $lef]
  close $lef
  set text [string map {"CLASS BLOCK ;" "CLASS BLOCK ;\n  SYMMETRY X Y ;"} $text]

  # Each obstruction covers the whole outline. The writer bounds them by the
  # block's shapes, which reach 177.984 um in x after placement and
  # 178.121 um after routing (run 28): the top, made with the first, differed
  # from the final abstract, and its router laid M2 to M4 wires in the strip
  # between, over the partition's own (run 32). Bound by the outline, the
  # abstract changes only with the pins, which are fixed at pin placement.
  set die [[ord::get_db_block] getDieArea]
  set outline [format "     RECT  %s %s %s %s ;" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set obs_start [string first "\n  OBS\n" $text]
  if { $obs_start < 0 } {
    utl::error FLW 984 "No obstruction section in $lef_file."
  }
  set head [string range $text 0 $obs_start]
  set obs [string range $text [expr { $obs_start + 1 }] end]
  if { [regsub -all -line {^     RECT  .* ;$} $obs $outline obs] == 0 } {
    utl::error FLW 985 "No obstruction rectangle in $lef_file."
  }
  set text $head$obs

  # Copy for the top's own router
  # The top reads a copy without the M5 obstruction and blocks M5 over each
  # partition itself (flow/top/pre_global_route.tcl). Above a macro's M5
  # obstruction the global router halves M6, whose via pad is 0.84 of its
  # pitch, and the top's streams cross the partitions on M6 (runs/grt-m6.rst).
  # The view handed over keeps M5.
  set open_file $::env(RESULTS_DIR)/mcrs_port_open_m5.lef
  if { ![regsub {\n    LAYER M5 ;\n(     RECT [^\n]*\n)+} $obs "\n" open_obs] } {
    utl::error FLW 960 "No M5 obstruction in $lef_file."
  }
  set lef [open $lef_file w]
  puts -nonewline $lef $text
  close $lef
  set lef [open $open_file w]
  puts -nonewline $lef $head$open_obs
  close $lef
}
