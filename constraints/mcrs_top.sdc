# mcrs_top constraints for the flow and for every sign-off mode (ps, fF)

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

# AXI clock
# axi_clk is clk divided by two outside the chip, rising on alternate clk
# edges. Both clocks start at zero, so every transfer between them is timed
# as synchronous. In shift both run at 10 ns.
set axi_period 1882.36
if {$mode eq "shift"} {
  set axi_period 10000
}
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# scan_en is left free in func and in the flow. It is then timed against clk
# at every scan-enable pin, clock-gate test enable and partition scan_en pin
# (in ten cycles, with the scan ports below), and the flow repairs the shift
# paths for hold along with the rest. Shift holds it at 1 by case analysis
# (SCAN_ENABLE), so that it sees no capture.
if {[info exists ::env(SCAN_ENABLE)]} {
  set_case_analysis $::env(SCAN_ENABLE) [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets (ps)
# In shift every port gets half of the 10 ns period.
set budget(decoder_in) 424.0
set budget(mpcp_in) 376.0
set budget(egress_out) 612.0
set budget(ready_in) 612.0
set budget(axi_in) 941.18
set budget(axi_out) 941.18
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
set axi_outside [at_mean_arrival axi_clk]

# Decoders, north and south edges
set decoder_inputs [get_ports {dec_valid* dec_block* dec_burst_start* dec_uncorrectable*}]
set_input_delay -max $budget(decoder_in) {*}$outside $decoder_inputs
set_input_delay -min 0 {*}$outside $decoder_inputs

# MPCP grants and time base, west edge
set mpcp_inputs [get_ports mpcp_*]
set_input_delay -max $budget(mpcp_in) {*}$outside $mpcp_inputs
set_input_delay -min 0 {*}$outside $mpcp_inputs

# Egress streams, east edge
set egress_outputs [get_ports {eg_valid* eg_block* eg_llid* eg_port* eg_first* eg_last* eg_error*}]
set_output_delay -max $budget(egress_out) {*}$outside $egress_outputs
set_output_delay -min 0 {*}$outside $egress_outputs

set ready_inputs [get_ports eg_ready*]
set_input_delay -max $budget(ready_in) {*}$outside $ready_inputs
set_input_delay -min 0 {*}$outside $ready_inputs

# AXI4-Lite, west edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay -max $budget(axi_in) {*}$axi_outside $axi_inputs
set_input_delay -min 0 {*}$axi_outside $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay -max $budget(axi_out) {*}$axi_outside $axi_outputs
set_output_delay -min 0 {*}$axi_outside $axi_outputs

# Scan, west edge
# Chains are timed against clk. A chain of axi_clk registers then sees the
# tighter of the two windows, since the clocks are aligned.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -max $budget(scan_in) {*}$outside $scan_inputs
set_input_delay -min 0 {*}$outside $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay -max $budget(scan_out) {*}$outside $scan_outputs
set_output_delay -min 0 {*}$outside $scan_outputs

# scan_en and the partition chains, ten clk cycles
# scan_en has no pipeline register and reaches pins up to 800 um away, so it
# cannot settle within its 470.59 ps of one cycle. The partitions' scan_in and
# scan_out pass an AND with scan_en in the west strip and carry data only in
# shift, which times their 700 um wires in 10 ns. In func and in the flow both
# get ten cycles of the launching clk for setup (-start, 9.41 ns, into axi_clk
# registers too), with hold at the launching edge. The tester must leave one
# shift period between a change of scan_en and the first clk edge or scan_out
# strobe that must see it.
if {$mode ne "shift"} {
  set scan_cycles 10
  set_multicycle_path -setup -start $scan_cycles -from [get_ports scan_en]
  set_multicycle_path -hold -start [expr {$scan_cycles - 1}] -from [get_ports scan_en]
  set chain_pins [get_pins {u_port*/scan_in[*] u_port*/scan_out[*]}]
  set_multicycle_path -setup -start $scan_cycles -through $chain_pins
  set_multicycle_path -hold -start [expr {$scan_cycles - 1}] -through $chain_pins
}

# Asynchronous resets
# rst_n and axi_rst_n are asynchronous at the pins and reach only the reset
# synchronizers in the west strip. Their wires are bounded to one core period
# without clock latency, and hold is not checked, because no clock edge is
# related to them.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_max_delay 941.18 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Register bus requests, two clk cycles
# The AXI side sets a request (request_write, the held address, w_data and
# w_strb) at an axi_clk edge and holds it until the access ends. The bridge
# raises bus_valid only at the clk edge between two axi_clk edges, and the
# spine registers take the request with reg_valid at the axi_clk edge after
# it, two clk cycles after the request was set. What they take at the edge
# between is ignored, since reg_valid is low after it. The bridge's
# request_two_cycles assertion checks that bus_valid is high only at
# axi_clk edges.
set request_registers [get_cells {u_axi_regs.request_write* u_axi_regs.aw_addr* u_axi_regs.ar_addr* u_axi_regs.w_data* u_axi_regs.w_strb*}]
set bus_registers [get_cells {u_axi_regs.reg_write* u_axi_regs.reg_addr* u_axi_regs.reg_wdata* u_axi_regs.reg_strb* u_axi_regs.reg_valid*}]
set_multicycle_path -setup 2 -from $request_registers -to $bus_registers
# Hold stays at the launching edge. Both counts are in clk cycles (-end): a
# hold count on the launching clock (the default) moved the hold edge one
# axi_clk period back, to -941 ps, where func saw +907.6 ps at
# reg_wdata[8] and shift, with both clocks at 10 ns, saw the true
# launching edge and -33.5 ps at FF (run 43e).
set_multicycle_path -hold -end 1 -from $request_registers -to $bus_registers
