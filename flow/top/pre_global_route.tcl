# Global routing of the top

source $::env(TOP_SCRIPTS)/net_names.tcl

# M5 over the partitions
# The top reads the partition's copy without the M5 obstruction (its M5 OBS
# would make the router halve M6 above it), so it blocks M5 over each
# partition here. The blockage leaves the 0.084 um deep pins at the north
# and south edges open, and stops 0.432 um inside the east and west edges,
# where the partition's core begins.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set pin_depth [ord::microns_to_dbu 0.084]
set side_margin [ord::microns_to_dbu 0.432]
set blocked 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "mcrs_port" } {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [expr { [$box xMin] + $side_margin }] \
    [expr { [$box yMin] + $pin_depth }] [expr { [$box xMax] - $side_margin }] [expr { [$box yMax] - $pin_depth }]
  incr blocked
}
utl::info FLW 952 "Blocked M5 over $blocked partitions."

# Layer adjustments
# M6 and M7 carry the top's long wires over the partitions and hold no cell
# pins, so they keep nearly all of their tracks. At 0.25 on every layer the
# horizontal demand near the spine overflowed M6 over the partitions.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05

# Clock wiring rules
# The tree builder's rules on the local trees are taken off: the router
# relaxes them in batches of 15 nets and reruns all its rounds after each,
# and with 263 such nets it did not finish. The trunk along the spine keeps
# double spacing, so that its few long nets stay straight and quiet.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
if { [[ord::get_db_block] findNonDefaultRule clock_trunk] == "NULL" } {
  create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M2:M7 *1}
}
set trunk 0
foreach net [[ord::get_db_block] getNets] {
  if { [string match clk_trunk* [$net getName]] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
utl::info FLW 948 "Cleared the non-default rule of $cleared clock nets, and gave the $trunk trunk nets double spacing."
