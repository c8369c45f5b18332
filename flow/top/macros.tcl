# Partitions of mcrs_top
# Ports 0 to 3 form the upper row west to east as drawn (R0), decoder pins on
# the die's north edge. Ports 4 to 7 form the lower row, mirrored about x
# (MX) so that their decoder pins face south, and each faces its stream
# partner across the spine.

set block [ord::get_db_block]
set west_strip 20.304
set channel 10.368
set spine 11.88
set edge 2.16

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mcrs_port" } {
    if { ![regexp {u_port([0-9]+)$} [$inst getName] -> port] } {
      utl::error FLW 940 "Partition [$inst getName] has no port number in its name."
    }
    dict set partitions $port $inst
  }
}
if { [dict size $partitions] != 8 } {
  utl::error FLW 941 "Expected 8 mcrs_port partitions, found [dict size $partitions]."
}

set master [[dict get $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

dict for {port inst} $partitions {
  set column [expr { $port % 4 }]
  set x [expr { $west_strip + $column * ($width + $channel) }]
  if { $port < 4 } {
    set y [expr { $edge + $height + $spine }]
    set orientation R0
  } else {
    set y $edge
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
