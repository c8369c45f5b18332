# Setup at SS on the placed partition

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_6_place_repair_timing" }]
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_7_placed_setup.rpt
set report [open $report_file w]
puts $report "Setup at SS on $stage (placement parasitics, ideal clocks)"
puts $report "WNS [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]] ps"
puts $report "TNS [format %.1f [expr { 1e12 * [sta::total_negative_slack_cmd max] }]] ps"
puts $report ""

# Worst paths, one an endpoint, with their depth in cells: over all
# endpoints, then from registers and memories only
proc report_paths { report title paths } {
  puts $report $title
  puts $report [format "%-8s %-6s %-70s %s" slack depth startpoint endpoint]
  foreach path_end $paths {
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] == "output" && ![get_property $pin is_port] } {
        incr depth
      }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $report [format "%-8.1f %-6d %-70s %s" [get_property $path_end slack] $depth $start $end]
  }
  puts $report ""
}
report_paths $report "All endpoints" \
  [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
report_paths $report "From registers and memories" \
  [find_timing_paths -from [all_registers -clock_pins] -path_delay max -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack]

# Worst paths in full
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report_file

# Cell counts and threshold voltage share
set cells 0
set area 0.0
set slvt 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" || [$master isFiller] } {
    continue
  }
  incr cells
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set report [open $::env(REPORTS_DIR)/3_7_placed_cells.rpt w]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $area]"
puts $report "slvt_cells $slvt"
puts $report "slvt_share_pct [format %.1f [expr { 100.0 * $slvt / $cells }]]"
close $report
report_design_area
