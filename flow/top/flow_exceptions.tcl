# Flow-only exception on scan_en
# The flow leaves scan_en free so that the shift paths get hold repair, which
# also times scan_en itself against the 941 ps clock. Both sign-off modes hold
# scan_en constant (0 in func, 1 in shift), so that check exists in neither,
# and the repair would otherwise spend itself on 14,600 SE pins and the
# partitions' scan_en pins. Hold on scan_en stays timed.
set_false_path -setup -from [get_ports scan_en]

# The partitions' scan ports pass an AND with scan_en in the west strip
# (rtl/mcrs_top.sv, scan_in_gated and the testbench's scan_out_gated check),
# so func sees them as constants and shift times them in 10 ns. Only the
# flow, with scan_en free, would repair their 700 um wires for 941 ps.
set_false_path -setup -through [get_pins {u_port*/scan_in[*] u_port*/scan_out[*]}]
