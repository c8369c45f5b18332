# Metal-only fix of the partition's routed database
# The last-violation ECO's route (runs 51 and 52) ended on one M2 spacing
# violation between net475 and bank 3's low half, 13 nm from the bank's west
# (pin) edge: the via landing of the net's run down the channel along that
# edge. It came back in the same place after every rip-up round, since the
# route guides lead the net along the edge and the router lays it the same
# way again. Here each violation that the last report gives against a macro
# gets a routing obstruction on its layer, in a strip ECO_METAL_STRIP um deep
# outside the macro's edge and ECO_METAL_SPAN um beyond the violation at each
# end; the wires around it are removed, the nets are routed again, and the
# obstructions are taken out before the database is written. No cell moves:
# only the wires of the ripped nets change.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set last_report [expr { [env_var_exists_and_non_empty ECO_METAL_DRC_REPORT] ?
  $::env(ECO_METAL_DRC_REPORT) : "$::env(REPORTS_DIR)/5_4_eco_last_drc.rpt" }]
if { ![file exists $last_report] } {
  utl::error FLW 903 "No router report $last_report."
}
set strip [ord::microns_to_dbu $::env(ECO_METAL_STRIP)]
set span [ord::microns_to_dbu $::env(ECO_METAL_SPAN)]

source [file join [file dirname [info script]] .. common eco_route.tcl]
set violations [eco_report_violations $last_report]
if { $violations == {} } {
  utl::info FLW 905 "$last_report lists no violation: the routed database stands as it is."
  exit
}

# An obstruction beside the edge of the macro that each violation lies
# against; a violation against no macro gets none and is only ripped up.
set obstructions {}
foreach violation $violations {
  lassign $violation sources vx1 vy1 vx2 vy2 layer_name
  set vx1 [ord::microns_to_dbu $vx1]
  set vy1 [ord::microns_to_dbu $vy1]
  set vx2 [ord::microns_to_dbu $vx2]
  set vy2 [ord::microns_to_dbu $vy2]
  set layer [$tech findLayer $layer_name]
  if { $layer == "NULL" } {
    utl::error FLW 906 "Layer $layer_name of $last_report is not in the technology."
  }
  foreach source $sources {
    if { ![string match inst:* $source] } {
      continue
    }
    set name [string range $source 5 end]
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if { $inst == "NULL" || ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set cx [expr { ($vx1 + $vx2) / 2 }]
    set cy [expr { ($vy1 + $vy2) / 2 }]
    # The edge nearest the violation
    set distances [list \
      [list west [expr { abs($cx - [$box xMin]) }]] [list east [expr { abs($cx - [$box xMax]) }]] \
      [list south [expr { abs($cy - [$box yMin]) }]] [list north [expr { abs($cy - [$box yMax]) }]]]
    set edge [lindex [lsort -real -index 1 $distances] 0 0]
    switch $edge {
      west  { set rect [list [expr { [$box xMin] - $strip }] [expr { $vy1 - $span }] [$box xMin] [expr { $vy2 + $span }]] }
      east  { set rect [list [$box xMax] [expr { $vy1 - $span }] [expr { [$box xMax] + $strip }] [expr { $vy2 + $span }]] }
      south { set rect [list [expr { $vx1 - $span }] [expr { [$box yMin] - $strip }] [expr { $vx2 + $span }] [$box yMin]] }
      north { set rect [list [expr { $vx1 - $span }] [$box yMax] [expr { $vx2 + $span }] [expr { [$box yMax] + $strip }]] }
    }
    lassign $rect x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    puts "ECO: $layer_name obstruction at the $edge edge of [$inst getName]:\
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] um"
  }
}
puts "ECO: [llength $violations] violations in $last_report, [llength $obstructions] obstructions beside macros"

if { [eco_ripup $block $last_report $::env(ECO_RIPUP_REACH) $::env(ECO_RIPUP_LIMIT)] < 0 } {
  utl::error FLW 907 "Too many violations in $last_report for a metal fix."
}

set report $::env(REPORTS_DIR)/5_4_eco_metal_drc.rpt
set route_args [list -output_drc $report -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter $::env(ECO_ROUTE_PASSES)]
eco_route_rounds $block $route_args $report $::env(ECO_METAL_RIPUP_ROUNDS) $::env(ECO_RIPUP_REACH) \
  $::env(ECO_RIPUP_LIMIT)

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_metal_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
