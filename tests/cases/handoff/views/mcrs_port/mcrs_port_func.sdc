current_design mcrs_port
set_units -time ps -capacitance fF
create_clock -name clk -period 941.1801 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
