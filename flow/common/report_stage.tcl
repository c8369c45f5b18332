# Figures of one stage: setup at SS, hold at FF, cells and area

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Parasitics as far as the stage has them
# Routed stages are extracted once and the result is read for each corner,
# since a single read leaves the fast corner's hold a few ps off.
if { [string match 4_* $stage] } {
  set parasitics "placement, clock wires on M5"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif { [string match 5_1_* $stage] } {
  set parasitics "global routing"
  estimate_parasitics -global_routing
} else {
  set parasitics "extracted"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/${stage}_report.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Each find_timing_paths frees the path ends of the one before, so the total
# is summed before the worst path is looked up.
proc worst_and_total { corner delay } {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $ends {
    set total [expr { $total + [get_property $path_end slack] }]
  }
  set count [llength $ends]
  set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner \
    -group_path_count 1 -sort_by_slack] 0] slack]
  return [list $worst $total $count]
}

set report_file $::env(REPORTS_DIR)/${stage}_figures.rpt
set report [open $report_file w]
puts $report "Stage $stage, parasitics: $parasitics"
lassign [worst_and_total slow max] worst total count
puts $report [format "setup slow WNS %.1f ps TNS %.1f ps (%d endpoints failing)" $worst $total $count]
lassign [worst_and_total fast min] worst total count
puts $report [format "hold fast worst %.1f ps TNS %.1f ps (%d endpoints failing)" $worst $total $count]
lassign [worst_and_total slow min] worst total count
puts $report [format "hold slow worst %.1f ps (%d endpoints failing)" $worst $count]

# Cells without fill, decap and taps, then all of them
set cells 0
set area 0.0
set all_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  incr all_cells
  if { [$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  incr cells
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
puts $report [format "cells %d, cell area %.1f um2, instances with fill and taps %d" $cells $area $all_cells]
close $report

report_clock_skew -setup
report_clock_latency
puts [exec cat $report_file]
