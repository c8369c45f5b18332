# Global routing without the flow's incremental rounds
# The flow's own step routes again incrementally after power recovery, and
# that round stops on any overflow that the first one was allowed to keep
# (GRT-0116). Both levels route once here and leave repair to the stages
# after detailed routing.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

if { [env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL] } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
source [file join [file dirname [info script]] route_prep.tcl]

# GRT_PORT_PREP = 1 (the partition) adds the memory clock buffers and the
# output repeaters that the post-route ECO used to add (route_prep.tcl),
# before the first global route, so that the first detailed route lays them:
# the ECO's route of its 2,097 changed nets stalled where those repeaters'
# nets cross the banks' north edge (run 38). Added inside the incremental
# route below, their nets stopped the repair (EST-0104).
if { [env_var_equals GRT_PORT_PREP 1] } {
  set block [ord::get_db_block]
  puts "GRT: [llength [memory_clock_buffers $block]] memory clock buffers"
  puts "GRT: [llength [output_repeaters $block grt]] output repeaters beside their drivers"
  detailed_placement
  check_placement
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Port budgets from the mean register arrival on global-route parasitics
# The tree stage's SDC keeps the reference register that it chose on
# placement parasitics, and sign-off takes the register nearest the mean at
# each corner on its own extraction. Read again here, the SDC replaces each
# port's delays with ones from the register now nearest the mean, so that
# the repair sees the budgets as sign-off will: hold at FF read -26.7 ps
# after the repair where the kept reference read -22.2 ps (run 44's probe
# against run 43).
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Repair with global-route parasitics
# GRT_REPAIR = 1: slew, capacitance, setup, then hold at FF; GRT_REPAIR =
# hold: slew, capacitance and hold only. New and resized cells are legalized
# and their nets routed again incrementally. Setup aims GRT_SETUP_MARGIN
# (default SETUP_SLACK_MARGIN) above zero, and slew GRT_SLEW_MARGIN percent
# below its limit (default 10).
# GRT_PORT_PREP = 1 also holds the input ports' nets through the repair
# (route_prep.tcl).
if { [env_var_equals GRT_REPAIR 1] || [env_var_equals GRT_REPAIR hold] } {
  report_worst_slack -max
  report_worst_slack -min
  global_route -start_incremental
  set held {}
  if { [env_var_equals GRT_PORT_PREP 1] } {
    set held [hold_port_nets $block 0 1]
    puts "GRT: [llength $held] input port nets held through the repair"
  }
  set slew_margin [expr { [env_var_exists_and_non_empty GRT_SLEW_MARGIN] ? $::env(GRT_SLEW_MARGIN) : 10 }]
  repair_design -slew_margin $slew_margin -cap_margin 10
  if { [env_var_equals GRT_REPAIR 1] } {
    set setup_margin [expr { [env_var_exists_and_non_empty GRT_SETUP_MARGIN] ?
      $::env(GRT_SETUP_MARGIN) : $::env(SETUP_SLACK_MARGIN) }]
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  if { [env_var_exists_and_non_empty HOLD_CHAIN_PINS] } {
    source [file join [file dirname [info script]] hold_chains.tcl]
    puts "GRT: [hold_chains grt $::env(HOLD_SLACK_MARGIN)] hold chain buffers"
  }
  release_held $held
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt \
    -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
