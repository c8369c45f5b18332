# Power grid of mcrs_port, M1 to M5
# The M5 straps are the block's supply pins. The top reaches them from M6
# through its own macro grid, so the partition has no ring.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories
# The macros' supply pins are M4 bars across their whole width. The core M5
# straps run on over them, and the macro grid drops vias onto the bars. Straps
# of the macro grid's own would stand apart from the core grid.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_256x34 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
