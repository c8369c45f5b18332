# Pin slots clear of the M5 supply straps (hook before pin placement)
# The partition's pins are M5 stubs on the north and south edges, and the
# straps of its grid run on M5 from 0.531 um of each edge to the other. A pin
# under a strap, or a track beside one, cannot leave on M5: its wire jogs on
# M4 along the bank edges, where the ECO routes of runs 28 and 37 left their
# shorts between egress outputs. Each strap, widened by PIN_STRAP_CLEARANCE on
# both sides, is taken out of the pin slots of both edges.

set block [ord::get_db_block]
set clearance [ord::microns_to_dbu $::env(PIN_STRAP_CLEARANCE)]

# Straps, as x intervals on M5
set intervals {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M5" } {
        continue
      }
      lappend intervals [list [expr { [$wire xMin] - $clearance }] [expr { [$wire xMax] + $clearance }]]
    }
  }
}
if { [llength $intervals] == 0 } {
  utl::error FLW 983 "No M5 strap found before pin placement."
}

# Overlapping intervals merged, west to east
set merged {}
foreach interval [lsort -integer -index 0 $intervals] {
  lassign $interval low high
  if { [llength $merged] > 0 && $low <= [lindex $merged end 1] } {
    lset merged end 1 [expr { max([lindex $merged end 1], $high) }]
  } else {
    lappend merged [list $low $high]
  }
}

set excluded {}
foreach interval $merged {
  lassign $interval low high
  set range [ord::dbu_to_microns $low]-[ord::dbu_to_microns $high]
  lappend excluded -exclude bottom:$range -exclude top:$range
}
set ::env(PLACE_PINS_ARGS) [concat $::env(PLACE_PINS_ARGS) $excluded]
puts "Pin slots: [llength $merged] strap intervals excluded on the north and south edges"
