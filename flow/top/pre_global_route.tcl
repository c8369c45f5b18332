# Global routing of the top

source $::env(TOP_SCRIPTS)/flow_exceptions.tcl
source $::env(TOP_SCRIPTS)/net_names.tcl

# Layer adjustments
# M6 and M7 carry the top's long wires over the partitions and hold no cell
# pins, so they keep nearly all of their tracks. At 0.25 on every layer the
# horizontal demand near the spine overflowed M6 over the partitions.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05

# Clock wiring rules
# The router frees congestion by dropping the tree's non-default rules, 15
# nets a round, and runs all its rounds again after each batch. With 263 such
# nets it did not finish. The rules are taken off here.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 948 "Cleared the non-default rule of $cleared clock nets."

