# Routed database and its extracted parasitics for an ECO, timed as sign-off
# times them
# The stage's SDC keeps the reference register of the port budgets that the
# tree stage chose. Sign-off takes the register nearest the mean clock
# arrival on its own extraction, which in run 41e was clocked 7.1 ps
# earlier, so the ECOs saw eg_block[54] at -0.7 ps where sign-off saw
# -7.8 ps. The project's SDC is read here instead, once the parasitics are
# in, and the SPEF again after it, because the SDC's port loads are timed
# only once the SPEF is read again. Set eco_odb and eco_spef before sourcing.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$eco_odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
