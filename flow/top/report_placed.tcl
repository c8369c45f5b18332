# Setup at SS and hold at FF on the placed top, ideal clocks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_7_placed_figures.rpt
set report [open $report_file w]
puts $report "Stage 3_6_place_repair_timing, placement parasitics, ideal clocks"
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

# Cell density by area of the floorplan
# The east strip by stream band, each merge's corner (the east two thirds of
# its column's spine and its channel, as macros.tcl draws it), the rest of the
# spine by column, and the channels' rows away from the spine.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mcrs_port" && [regexp {u_port([0-9]+)$} [$inst getName] -> port] } {
    dict set partition $port [$inst getBBox]
  }
}
set core [$block getCoreArea]
set spine_low [[dict get $partition 4] yMax]
set spine_high [[dict get $partition 0] yMin]
set reach [ord::microns_to_dbu 70]
set areas {}
source $::env(TOP_SCRIPTS)/east_bands.tcl
set east_left [[dict get $partition 3] xMax]
for { set stream 0 } { $stream < 4 } { incr stream } {
  lassign [east_band $stream] low high
  lappend areas "east band $stream" [list [list $east_left [ord::microns_to_dbu $low] [$core xMax] [ord::microns_to_dbu $high]]]
}
for { set column 0 } { $column < 4 } { incr column } {
  set box [dict get $partition $column]
  set middle [expr { [$box xMin] + ([$box xMax] - [$box xMin]) / 3 }]
  set right [expr { $column < 3 ? [[dict get $partition [expr { $column + 1 }]] xMin] : [$core xMax] }]
  lappend areas "spine west third $column" [list [list [$box xMin] $spine_low $middle $spine_high]]
  lappend areas "merge corner $column" [list [list $middle $spine_low [$box xMax] $spine_high] \
    [list [$box xMax] [expr { $spine_low - $reach }] $right [expr { $spine_high + $reach }]]]
  if { $column < 3 } {
    lappend areas "channel $column outer" [list [list [$box xMax] [$core yMin] $right [expr { $spine_low - $reach }]] \
      [list [$box xMax] [expr { $spine_high + $reach }] $right [$core yMax]]]
  }
}
puts $report "area                      box um2   cell um2   density"
foreach {name boxes} $areas {
  set box_area 0.0
  set cell_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set box_area [expr { $box_area + ($x2 - $x1) / 1000.0 * ($y2 - $y1) / 1000.0 }]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
        continue
      }
      set cell [$inst getBBox]
      set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
      set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
      if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
        set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
      }
    }
  }
  puts $report [format "%-24s %8.1f %10.1f %8.1f%%" $name $box_area $cell_area [expr { 100.0 * $cell_area / $box_area }]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout capacitance slew} -digits 1
puts [exec cat $report_file]
