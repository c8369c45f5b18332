# Timing repair against the built tree

set block [ord::get_db_block]

# Memory clock pins onto the register tree
# Each pin joins the leaf net whose buffer is nearest, so the memory sees the
# latency of the registers around it. Leaves behind a clock gate are left
# out, since the memories run on the free clock.
proc ungated_buffer { net } {
  for { set hops 0 } { $hops < 32 } { incr hops } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![ungated_buffer $net] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y]
      break
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 951 "No register leaf nets found after the clock tree."
}
foreach iterm $::detached_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 952 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its buffer."
}

# Port budgets from the mean register arrival
# SDC_FILE is cleared before this step, so the path comes under a name of
# our own.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Hold repair stops (RSZ-3009) where every load of a net is dont_touch, as
# at the buffers that the partition puts at its bank channels, so those are
# released here. They have been legalized where they stand.
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [string match channel_buffer* [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

# Input ports' nets are held through the repair, so that hold buffers go
# behind each port buffer rather than between it and the pin. In front of it
# the legalizer put them in the channels between the banks, up to 25 um from
# the pin, and the detour cost the time-base and grant inputs up to 161 ps of
# setup that the post-route repair could not win back (run 38).
set input_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] == "INPUT" && $net != "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend input_nets $net
  }
}
repair_timing_helper
foreach net $input_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
