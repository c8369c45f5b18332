# Scan chains by location
# No chain mixes clocks. Each clock gets chains in proportion to its flops,
# and its flops are split into that many vertical strips with equal counts.
# Each chain runs north through the west half of its strip and back south
# through the east half, so both of its ends lie at the south end of the
# strip, where the partition has its scan pins. Within each half the flops
# snake across bands of 5.4 um.

set block [ord::get_db_block]
set band [ord::microns_to_dbu 5.4]

# A level with its scan pins on the west edge (SCAN_PORT_EDGE = west) is
# laid out on its side: x and y trade places, so the strips become
# horizontal stripes and both ends of each chain come to the west edge.
proc flop_location { inst } {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [info exists ::env(SCAN_PORT_EDGE)] && $::env(SCAN_PORT_EDGE) == "west" } {
    return [list $y $x]
  }
  return [list $x $y]
}

# Order a list of {inst x y} along bands of y, alternating in x
proc snake { flops band ascending } {
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend banded [list $inst $x $y [expr { int($y / $band) }]]
  }
  set order [expr { $ascending ? "-increasing" : "-decreasing" }]
  set ordered {}
  set previous_band ""
  set row {}
  set turn 0
  foreach flop [lsort -integer $order -index 3 [lsort -integer -index 1 $banded]] {
    if { [lindex $flop 3] != $previous_band && $row != {} } {
      lappend ordered {*}[expr { $turn ? [lreverse $row] : $row }]
      set turn [expr { !$turn }]
      set row {}
    }
    set previous_band [lindex $flop 3]
    lappend row [lindex $flop 0]
  }
  lappend ordered {*}[expr { $turn ? [lreverse $row] : $row }]
  return $ordered
}

# Keep each clock gate's registers together along the chain
# A hop between registers under different clock gates crosses two unshared
# gated branches, and the top's FIFOs, laid out bit by bit, put nearly every
# hop there: 6,800 of them needed hold buffers. With SCAN_GROUP_BY_GATE = 1,
# the registers of a gate follow each other, in the order of the snake, from
# the place of the first of them. Registers on an ungated clock keep their
# own places.
proc group_by_gate { ordered } {
  if { ![info exists ::env(SCAN_GROUP_BY_GATE)] || !$::env(SCAN_GROUP_BY_GATE) } {
    return $ordered
  }
  set groups {}
  set keys {}
  set index 0
  foreach inst $ordered {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      set key [$net getName]
    } else {
      set key "free $index"
    }
    if { ![dict exists $groups $key] } {
      lappend keys $key
    }
    dict lappend groups $key $inst
    incr index
  }
  set result {}
  foreach key $keys {
    lappend result {*}[dict get $groups $key]
  }
  return $result
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 930 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}__net"]
    $bterm connect $net
  }
  return $net
}

# Clock port behind a flop, through clock gates and buffers
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set hops 0 } { $net != "NULL" && $hops < 64 } { incr hops } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [[$driver getInst] findITerm $pin]
      if { $iterm != "NULL" } {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return unknown
}

# Remove the constant that drove an output port before the chain took it
proc remove_dangling_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 } {
    return
  }
  # Stitched again, a port leaves the last flop of the old order, which stays.
  foreach driver $drivers {
    if { [[$driver getMaster] findMTerm SI] != "NULL" } {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dangling_driver $input
    }
  }
}

# Scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] != "NULL" && [$inst findITerm SE] != "NULL" } {
    dict lappend domains [clock_root $inst] [list $inst {*}[flop_location $inst]]
  }
}
set chains $::env(SCAN_PORTS)
if { [dict size $domains] == 0 || [dict size $domains] > [llength $chains] } {
  utl::error FLW 931 "[dict size $domains] clocks of scan flops for [llength $chains] chains."
}

# Chains a clock
set chain_counts {}
dict for {clock flops} $domains {
  dict set chain_counts $clock 1
}
for { set spare [expr { [llength $chains] - [dict size $domains] }] } { $spare > 0 } { incr spare -1 } {
  set busiest ""
  set load 0
  dict for {clock flops} $domains {
    set per_chain [expr { double([llength $flops]) / [dict get $chain_counts $clock] }]
    if { $per_chain > $load } {
      set busiest $clock
      set load $per_chain
    }
  }
  dict incr chain_counts $busiest
}

# One strip of flops a chain
set strips {}
dict for {clock flops} $domains {
  set count [dict get $chain_counts $clock]
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr { int(ceil(double([llength $flops]) / $count)) }]
  for { set i 0 } { $i < $count } { incr i } {
    lappend strips [list $clock [lrange $flops [expr { $i * $per_chain }] [expr { ($i + 1) * $per_chain - 1 }]]]
  }
}

set chain_index 0
foreach ports $chains {
  lassign $ports scan_in scan_out
  lassign [lindex $strips $chain_index] clock strip
  set half [expr { [llength $strip] / 2 }]
  set order [concat \
    [group_by_gate [snake [lrange $strip 0 [expr { $half - 1 }]] $band 1]] \
    [group_by_gate [snake [lrange $strip $half end] $band 0]]]

  # The chain must not end on a synchronizer's first stage, nor on a flop
  # whose output already drives a port.
  for { set position [expr { [llength $order] - 1 }] } { $position >= 0 } { incr position -1 } {
    set candidate [lindex $order $position]
    set output [[$candidate findITerm QN] getNet]
    if { ![string match {*first_stage*} [$candidate getName]]
      && ($output == "NULL" || [llength [$output getBTerms]] == 0) } {
      break
    }
  }
  set order [concat [lreplace $order $position $position] [list $candidate]]

  set previous [port_net $block $scan_in]
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_term [$block findBTerm $scan_out]
  if { $out_term == "NULL" } {
    utl::error FLW 932 "Scan port $scan_out is missing."
  }
  # Stitched again after global placement, a chain keeps the buffer that the
  # placement step put at its port, which then takes the new last flop. The
  # top's scan_out[33] lost it in run 42 when the port was joined straight to
  # the new last flop (sign-off's port buffer check).
  set old_net [$out_term getNet]
  set port_buffer NULL
  if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { [string match BUF* [[$driver getMaster] getName]] && [$driver findITerm A] != "NULL" } {
      set port_buffer $driver
    }
  }
  if { $port_buffer != "NULL" } {
    set input [$port_buffer findITerm A]
    set stale [$input getNet]
    $input disconnect
    $input connect $previous
    if { $stale != "NULL" } {
      remove_dangling_driver $stale
    }
  } else {
    if { $old_net != "NULL" } {
      $out_term disconnect
      remove_dangling_driver $old_net
    }
    $out_term connect $previous
  }

  utl::info FLW 933 "Chain $scan_in -> $scan_out on $clock: [llength $order] flops, last [[lindex $order end] getName]."
  incr chain_index
}
