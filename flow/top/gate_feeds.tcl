# Feeds from the gate taps to their clock gates
#
# A gate tap on the spine drives the clock gates of its column or strip,
# which the tree builder moves to the middle of their registers: up to
# 137 um from the tap (run 29). The net into a clock gate ends on a leaf, so
# the global router keeps it to no layer range and laid about half of the
# clock wiring on M2 and M3, while the balance times clock wires on M5. Such
# a wire into merge 3's receive FIFO took 35 ps by the placement estimate
# and 204 ps with global-route parasitics, and the top missed hold by
# -287.9 ps before repair (runs/top-hops.rst). Here every group of clock
# gates farther than CLOCK_FEED_SPACING from its tap gets a chain of
# repeaters from the tap, along the spine and then up or down to the group,
# one at each step of at most that length, the last at the group's middle.
# A short wire is timed nearly alike on any layer.

proc feed_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Point at a distance along the path from (x0 y0) first in x, then in y
proc feed_point { x0 y0 x1 y1 distance } {
  set dx [expr { abs($x1 - $x0) }]
  if { $distance <= $dx } {
    return [list [expr { $x0 + ($x1 >= $x0 ? $distance : -$distance) }] $y0]
  }
  set rest [expr { $distance - $dx }]
  return [list $x1 [expr { $y0 + ($y1 >= $y0 ? $rest : -$rest) }]]
}

proc gate_feeds {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set spacing [ord::microns_to_dbu $::env(CLOCK_FEED_SPACING)]
  # Gates within a third of a step of a group's first gate join that group:
  # the entries of one FIFO lie within about 10 um of each other.
  set reach [expr { $spacing / 3 }]
  set groups 0
  set repeaters 0
  foreach tap [$block getInsts] {
    if { ![string match clk_gate_* [$tap getName]] } {
      continue
    }
    set tap_net [[$tap findITerm Y] getNet]
    lassign [feed_center $tap] tap_x tap_y
    set clusters {}
    foreach iterm [$tap_net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [feed_center [$iterm getInst]] x y
      set placed 0
      for { set i 0 } { $i < [llength $clusters] } { incr i } {
        lassign [lindex $clusters $i] seed_x seed_y members
        if { abs($x - $seed_x) + abs($y - $seed_y) <= $reach } {
          lappend members [list $iterm $x $y]
          lset clusters $i [list $seed_x $seed_y $members]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend clusters [list $x $y [list [list $iterm $x $y]]]
      }
    }
    foreach cluster $clusters {
      set members [lindex $cluster 2]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        set sum_x [expr { $sum_x + [lindex $member 1] }]
        set sum_y [expr { $sum_y + [lindex $member 2] }]
      }
      set x [expr { round($sum_x / [llength $members]) }]
      set y [expr { round($sum_y / [llength $members]) }]
      set length [expr { abs($x - $tap_x) + abs($y - $tap_y) }]
      if { $length <= $spacing } {
        continue
      }
      set count [expr { int(ceil($length / double($spacing))) }]
      set net $tap_net
      for { set i 1 } { $i <= $count } { incr i } {
        lassign [feed_point $tap_x $tap_y $x $y [expr { $length * $i / double($count) }]] px py
        set name clk_feed_${groups}_$i
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr { round($px - [$master getWidth] / 2) }] [expr { round($py - [$master getHeight] / 2) }]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        # The net is named apart from its buffer, or a SPEF read back would
        # take it for the buffer's pins (STA-1652).
        set net [odb::dbNet_create $block clk_feed_net_${groups}_$i]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        incr repeaters
      }
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr groups
    }
  }
  global_connect
  utl::info FLW 982 "Clock gate feeds: $repeaters repeaters for $groups groups of clock gates\
    over $::env(CLOCK_FEED_SPACING) um from their tap."
}
