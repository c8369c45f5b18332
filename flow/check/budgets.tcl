# Slack of each port budget group of the routed partition, against its own
# constraints in mode func at SS (setup) and FF (hold), with the parasitics
# that the report stage extracted. The rebudget record takes the partition's
# side of each group from here and the top's side from flat timing.
#
# Output: one line a group,
#   BUDGET <group> <budget ps> <setup slack ps> <hold slack ps> <ports>

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_ROOT)/constraints/mcrs_port.sdc
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/6_final_report.spef
if { ![file exists $spef] } {
  utl::error FLW 960 "No extracted parasitics at $spef: run the final report stage first."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Port sets and budgets as the constraints name them
set groups {
  decoder_in decoder_inputs
  time_base_in time_base_inputs
  grant_in grant_inputs
  egress_out egress_outputs
  credit_in credit_inputs
  register_in register_inputs
  register_out register_outputs
  reset_in reset_inputs
}

proc worst_slack { ports direction delay corner } {
  if { $direction == "input" } {
    set paths [find_timing_paths -from $ports -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  }
  if { [llength $paths] == 0 } {
    return ""
  }
  # The kit's Liberty counts time in ps
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set failed 0
foreach {group ports_name} $groups {
  if { ![info exists ::$ports_name] || ![info exists ::budget($group)] } {
    utl::warn FLW 961 "The constraints define no $ports_name or budget($group)."
    set failed 1
    continue
  }
  set ports [set ::$ports_name]
  set direction [expr { [string match *_in $group] ? "input" : "output" }]
  set setup [worst_slack $ports $direction max slow]
  set hold [worst_slack $ports $direction min fast]
  if { $setup == "" || $hold == "" } {
    utl::warn FLW 962 "Group $group has no constrained path."
    set failed 1
    continue
  }
  puts "BUDGET $group $::budget($group) $setup $hold [llength $ports]"
}
if { $failed } {
  utl::error FLW 963 "Budget report incomplete."
}
