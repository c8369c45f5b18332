# Power grid of mcrs_top, M1 to M7

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and straps
# The M6 and M7 straps run across the whole die, over the partitions too.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts are 32 nm and need 45 nm between them, more than pdngen's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Partitions
# Their supply pins are M5 straps over the whole block, so the macro grid
# only drops M5-M6 vias where the core's M6 straps cross them. A macro grid
# with straps of its own keeps them inside the instance while the core grid
# stops short of it, which leaves each partition's grid an island. The halo
# matches the rows', so the core M5 straps still reach the rows between the
# partitions and the die edge.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mcrs_port \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M5 M6}
