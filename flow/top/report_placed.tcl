# Setup at SS and hold at FF on the placed top, ideal clocks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
source $::env(TOP_SCRIPTS)/flow_exceptions.tcl
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_7_placed_figures.rpt
set report [open $report_file w]
puts $report "Stage 3_6_place_repair_timing, placement parasitics, ideal clocks, no setup from scan_en"
foreach {corner delay name} {slow max setup fast min hold slow min hold} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $ends {
    set total [expr { $total + [get_property $path_end slack] }]
  }
  set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner \
    -group_path_count 1 -sort_by_slack] 0] slack]
  puts $report [format "%s %s worst %.1f ps TNS %.1f ps (%d endpoints failing)" \
    $name $corner $worst $total [llength $ends]]
}

set cells 0
set area 0.0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  incr cells
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
puts $report [format "cells %d, cell area %.1f um2, SLVT %.1f%%" $cells $area [expr { 100.0 * $slvt / $cells }]]
close $report

report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout capacitance slew} -digits 1
puts [exec cat $report_file]
