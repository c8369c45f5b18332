# Top database read again from its DEF with the partition's current LEF
# A partition view can change after the top was laid out: run 41i redrew the
# partition's clock pin at M5's minimum width inside the old, twice as wide
# shape (flow/port/clock_pin.tcl), and the top's database keeps the master
# it was read with, which sign-off's macros check compares with the LEF
# given. The final DEF, from which the GDS is also made, is read here with
# every LEF as the flow reads them, and the database is written again if it
# holds the same instances, nets, ports and routed nets. LVS and DRC on the
# merged GDS then judge whether the top's wires still meet the new pin.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

proc block_counts { block } {
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] != "NULL" } {
      incr routed
    }
  }
  return [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]] $routed]
}
set new_counts [block_counts [ord::get_db_block]]

# The database as it stands, in a database of its own
set old_db [odb::dbDatabase_create]
odb::read_db $old_db $::env(RESULTS_DIR)/6_final.odb
set old_counts [block_counts [[$old_db getChip] getBlock]]
odb::dbDatabase_destroy $old_db
puts "RELINK: instances, nets, ports, routed nets: $old_counts in 6_final.odb, $new_counts from 6_final.def"
if { $old_counts != $new_counts } {
  utl::error FLW 992 "The DEF read with the current LEF differs from the database ($old_counts against $new_counts)."
}
write_db $::env(RESULTS_DIR)/6_final.odb
