# Clock pin at the M5 minimum width on the final database
# flow/port/pins.tcl placed the clock pin 0.048 um wide, two M5 minimum
# widths, which M5.W.3 forbids; the top's sign-off found it at every
# partition's clk pin in the windows its deck ran on (runs 39, 42 and 43e,
# x 89.196 um from the partition's west edge). pins.tcl now draws it
# CLOCK_PIN_WIDTH wide. This stage redraws the pin of a database placed
# before that, about the same centre line and over the same length, and
# writes the database and the DEF that the GDS is made from.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

set bterm [$block findBTerm clk]
if { $bterm == "NULL" } {
  utl::error FLW 997 "The partition has no clk port."
}
set half [expr { [ord::microns_to_dbu $::env(CLOCK_PIN_WIDTH)] / 2 }]
set boxes {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
  }
  odb::dbBPin_destroy $bpin
}
if { [llength $boxes] != 1 } {
  utl::error FLW 998 "The clk port has [llength $boxes] pin shapes, not one."
}
lassign [lindex $boxes 0] layer x1 y1 x2 y2 status
set centre [expr { ($x1 + $x2) / 2 }]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr { $centre - $half }] $y1 [expr { $centre + $half }] $y2
$bpin setPlacementStatus $status
utl::info FLW 999 "Pin clk on [$layer getName]: [ord::dbu_to_microns [expr { $x2 - $x1 }]] um wide, now\
  [ord::dbu_to_microns [expr { 2 * $half }]] um, at x [ord::dbu_to_microns $centre] um."

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
