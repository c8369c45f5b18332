# mcrs_port constraints for the flow and for every sign-off mode (ps, fF)

# Mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow sets nothing and gets
# func's constraints.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
set clk_period 941.18
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# scan_en is left free in func and in the flow. It is then timed as an
# ordinary input against clk at every scan-enable pin and clock-gate test
# enable, and the flow repairs the shift paths for hold along with the rest.
# Shift holds it at 1 by case analysis (SCAN_ENABLE), so that it sees no
# capture.
if {[info exists ::env(SCAN_ENABLE)]} {
  set_case_analysis $::env(SCAN_ENABLE) [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and the register file have a typical view only, so their own
# delays take 10% each way, which replaces the 5% above on them.
foreach macro {fakeram7_256x34 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets (ps)
# One set for all eight placements, rebudgeted once from the first flat
# timing with extracted parasitics (runs/rebudget.rst). Each group's flat
# slack is shared equally between the levels, and the partition keeps at
# least 25 ps, so that the routed partition stays signed off. Scan keeps half
# the period. In shift every port gets half of the 10 ns period.
set budget(decoder_in) 618.45
set budget(time_base_in) 620.59
set budget(grant_in) 620.69
set budget(egress_out) 688.69
set budget(credit_in) 646.59
set budget(register_in) 630.59
set budget(register_out) 532.24
set budget(reset_in) 633.59
set budget(scan_in) 470.59
set budget(scan_out) 470.59
if {$mode eq "shift"} {
  foreach group [array names budget] {
    set budget($group) [expr {0.5 * $clk_period}]
  }
}

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Decoder, outer edge
set decoder_inputs [get_ports {dec_valid* dec_block* dec_burst_start* dec_uncorrectable*}]
set_input_delay -max $budget(decoder_in) {*}$outside $decoder_inputs
set_input_delay -min 0 {*}$outside $decoder_inputs

# Time base and grants, spine side
set time_base_inputs [get_ports time_base*]
set_input_delay -max $budget(time_base_in) {*}$outside $time_base_inputs
set_input_delay -min 0 {*}$outside $time_base_inputs

set grant_inputs [get_ports grant_*]
set_input_delay -max $budget(grant_in) {*}$outside $grant_inputs
set_input_delay -min 0 {*}$outside $grant_inputs

# Egress, spine side
set egress_outputs [get_ports {eg_valid* eg_block* eg_llid* eg_first eg_last* eg_error* eg_complete}]
set_output_delay -max $budget(egress_out) {*}$outside $egress_outputs
set_output_delay -min 0 {*}$outside $egress_outputs

set credit_inputs [get_ports eg_credit]
set_input_delay -max $budget(credit_in) {*}$outside $credit_inputs
set_input_delay -min 0 {*}$outside $credit_inputs

# Register bus, spine side
set register_inputs [get_ports {reg_valid reg_write reg_addr* reg_wdata* reg_strb*}]
set_input_delay -max $budget(register_in) {*}$outside $register_inputs
set_input_delay -min 0 {*}$outside $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay -max $budget(register_out) {*}$outside $register_outputs
set_output_delay -min 0 {*}$outside $register_outputs

# Reset from the spine
# rst_n arrives from a spine register in step with the time base, so it is an
# ordinary synchronous input here.
set reset_inputs [get_ports rst_n]
set_input_delay -max $budget(reset_in) {*}$outside $reset_inputs
set_input_delay -min 0 {*}$outside $reset_inputs

# Scan, spine side
# Chains and scan_en cross the edge without pipeline registers, so they keep
# their budgets in func as well as in shift. The top gives them ten clk
# cycles across the die, and the partition keeps its own part within one.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -max $budget(scan_in) {*}$outside $scan_inputs
set_input_delay -min 0 {*}$outside $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay -max $budget(scan_out) {*}$outside $scan_outputs
set_output_delay -min 0 {*}$outside $scan_outputs
