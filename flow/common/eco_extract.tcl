# Parasitics of the routed database for the timing ECO, in a session of its own
#
# Extraction reorders the wires that the database then keeps. The ECO keeps
# every wire it does not change, and on wires reordered in its own session
# the detailed router counted 1,372,907 violations after its first pass
# (run 30), against 343 on the same database read without extraction.

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_INPUT_ODB: the routed database to repair (default the fill-cell
# stage's; a second ECO takes the first one's 5_route.odb)
set eco_input [expr { [info exists ::env(ECO_INPUT_ODB)] && $::env(ECO_INPUT_ODB) ne "" ? $::env(ECO_INPUT_ODB) : "5_3_fillcell.odb" }]
load_design $eco_input 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
