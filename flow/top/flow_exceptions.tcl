# Flow-only exception on scan_en
# The flow leaves scan_en free so that the shift paths get hold repair, which
# also times scan_en itself against the 941 ps clock. Both sign-off modes hold
# scan_en constant (0 in func, 1 in shift), so that check exists in neither,
# and the repair would otherwise spend itself on 14,600 SE pins and the
# partitions' scan_en pins. Hold on scan_en stays timed.
set_false_path -setup -from [get_ports scan_en]
