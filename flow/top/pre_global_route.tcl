# Global routing of the top

source $::env(TOP_SCRIPTS)/flow_exceptions.tcl
source $::env(TOP_SCRIPTS)/net_names.tcl

# Layer adjustments
# M6 and M7 carry the top's long wires over the partitions and hold no cell
# pins, so they keep nearly all of their tracks. At 0.25 on every layer the
# horizontal demand near the spine overflowed M6 over the partitions.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
