# Power grid of mcrs_top, M1 to M7

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# M5 over the partitions
# The top reads a partition LEF without M5 obstruction (flow/port/abstract.tcl),
# so the core grid's M5 straps ran on across every partition, 1.3 um off its
# own straps, over its M5 wires and pins, with V5 cuts of both grids stacked
# where they met M6 (run 32: LVS shorts with VDD and VSS, 4,794 V5 spacing
# errors).
# While the grid is built, M5 is blocked over each partition's outline, so the
# straps stop at its edges. The flow's pdngen follows this script, and
# flow/top/post_pdn.tcl then removes the blockages; global routing blocks M5
# over the partitions again (flow/top/pre_global_route.tcl).
set m5 [[ord::get_db_tech] findLayer M5]
set ::grid_blockages {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "mcrs_port" } {
    continue
  }
  set box [$inst getBBox]
  lappend ::grid_blockages [odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Standard cell rails and straps
# Every stripe set starts with VDD, so VSS lies above or east of its VDD.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 pairs
# M6 and M7 straps are at most 0.544 um wide (the kit's width table), so the
# grid is built from pairs of that width, 0.072 um apart. Sign-off's drop
# analysis draws a partition's current at the middle of its M5 straps, so a
# pair straddles the middle of each row of partitions, and the other pairs
# repeat from there at an eighth of the distance between the two middles.
# That puts one pair in the middle of the spine and none at a partition's
# spine-side edge, where its pins are.
set width 0.544
set spacing 0.072
set lower_row [[$block findInst u_port4] getBBox]
set upper_row [[$block findInst u_port0] getBBox]
set lower_middle [ord::dbu_to_microns [expr { ([$lower_row yMin] + [$lower_row yMax]) / 2 }]]
set upper_middle [ord::dbu_to_microns [expr { ([$upper_row yMin] + [$upper_row yMax]) / 2 }]]
set pitch [expr { ($upper_middle - $lower_middle) / 8 }]
set first [expr { $lower_middle - ($width + $spacing) / 2 }]
while { $first - $pitch > $core_bottom + 3.0 } {
  set first [expr { $first - $pitch }]
}
set count [expr { int(($core_top - 3.0 - $first) / $pitch) + 1 }]
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch \
  -offset [expr { $first - $core_bottom }] -number_of_straps $count

# The two rows between the partitions and each die edge get a narrow pair of
# their own, since the pairs above stop 3 um short of the edge.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -offset 0.369 \
  -pitch [expr { $core_top - $core_bottom - 2 * 0.369 - 0.384 }] -number_of_straps 2

# M7 pairs, a VDD and a VSS strap every 6 um across the whole die
add_pdn_stripe -grid core -layer M7 -width $width -spacing [expr { 3.0 - $width }] -pitch 6.0 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts are 32 nm and need 45 nm between them, more than pdngen's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Partitions
# Their supply pins are M5 straps over the whole block, so the macro grid
# only drops M5-M6 vias where the core's M6 straps cross them. A macro grid
# with straps of its own keeps them inside the instance while the core grid
# stops short of it, which leaves each partition's grid an island.
# Each crossing takes two columns of seven V5 cuts, 40 nm apart or more
# against the deck's 33 nm, where pdngen's own rule fits two cuts.
# The core's M5 straps stop half way into the rows' halo, so that they still
# pass under the outer rail of the first row beside a partition. Stopping at
# the row's edge, they left that rail (VSS, in the spine and beside the die
# edges) without vias, and its cells 0.32 V above ground (run 23).
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y [expr { $::env(MACRO_ROWS_HALO_Y) / 2 }]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mcrs_port \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M5 M6} -cut_pitch {0.064 0.08}

