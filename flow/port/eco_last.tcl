# Last-violation ECO on the partition's final database
# After the post-route ECO (eco_timing.tcl) and the threshold-voltage ECO
# (eco_slew.tcl), a few misses are left: one hold endpoint, one pin over the
# slew limit and the router's last violations beside the banks (run 28); 41
# pins over the slew limit on 8 nets, one scan-enable pin 2.6 ps short and
# two violations at a bank's edge (run 49b). This
# stage repairs only those, on the final database with its own extracted
# parasitics, routes again only the nets that it changes and the nets around
# each violation of ECO_LAST_DRC_REPORT, and writes 5_route.odb for the GDS
# stage (make port-gds).

set eco_odb 6_final.odb
set eco_spef $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [info script]] .. common eco_load.tcl]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# Incremental global route, on the routing layers of the flow
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# Top of the macros that start below a height
# Only the banks count for a cell low in the channels: the grant tables
# stand above them at the north edge, and run 41e, which took the highest of
# every macro, put grt_repeater_81 at the north edge, 72 um above its
# driver and 42 um above its port buffer (eg_block[54], -7.8 ps at
# sign-off).
proc macro_top_below { block y } {
  set top 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMin] < $y } {
      set top [expr { max($top, [$box yMax]) }]
    }
  }
  return $top
}

# Repeaters whose nets the router cannot lay beside a bank
# In run 41 the post-route ECO's three rip-up rounds left four spacing errors
# between grt_repeater_net_81 and bank 3's low half, where the repeater's
# output runs up the channel along the bank's edge on its way to the port
# buffer above the banks. With ECO_LAST_LIFT_REPEATERS = 1, each repeater
# whose output net the last report names against a memory is moved above the
# banks' north edge, over its old place, so that its output runs above the
# banks and its input takes the channel instead.
# The last route's report: ECO_LAST_DRC_REPORT, or else the post-route ECO's,
# or else the detailed route's where the threshold-voltage ECO alone followed
# it (make port-eco-slew, run 49b).
if { [env_var_exists_and_non_empty ECO_LAST_DRC_REPORT] } {
  set last_report $::env(ECO_LAST_DRC_REPORT)
} elseif { [file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt] } {
  set last_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
} else {
  set last_report $::env(REPORTS_DIR)/5_route_drc.rpt
}
if { ![file exists $last_report] } {
  utl::error FLW 975 "No router report $last_report."
}
set lift_report $last_report
set moved_repeaters {}
if { [env_var_equals ECO_LAST_LIFT_REPEATERS 1] } {
  set stream [open $lift_report r]
  while { [gets $stream line] >= 0 } {
    if { ![regexp {^\s*srcs:.*inst:\S+ net:(\S+)_repeater_net_([0-9]+)} $line -> prefix index] } {
      continue
    }
    set repeater [$block findInst ${prefix}_repeater_$index]
    if { $repeater == "NULL" || [lsearch -exact $moved_repeaters $repeater] >= 0 } {
      continue
    }
    # The driver's place, since the repeater may have been lifted before
    set driver [[[$repeater findITerm A] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$repeater getLocation] x y
    set lifted_y [expr { [macro_top_below $block $driver_y] + [ord::microns_to_dbu 1.08] }]
    $repeater setPlacementStatus PLACED
    $repeater setLocation $x $lifted_y
    lappend moved_repeaters $repeater
    puts "ECO: [$repeater getName] moved from y [ord::dbu_to_microns $y] to [ord::dbu_to_microns $lifted_y] um, above the banks"
  }
  close $stream
}

# Output repeaters half way along their wire
# output_repeaters (route_prep.tcl) puts each repeater beside the port
# buffer's driver, which leaves it the whole wire to the buffer above the
# banks. Run 41e kept eg_block[1] 3.9 ps short at sign-off behind a repeater
# that drove 113 um. With ECO_LAST_REPEATER_SLACK set (ps), the repeater of
# each output with less setup slack is moved to the middle of the wire's
# Manhattan path, going up from the driver first and then along the row of
# the port buffer, as the router lays it beside the banks.
if { [env_var_exists_and_non_empty ECO_LAST_REPEATER_SLACK] } {
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
      continue
    }
    set slack [get_property [get_ports [$bterm getName]] slack_max]
    if { $slack >= $::env(ECO_LAST_REPEATER_SLACK) } {
      continue
    }
    set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
    set repeater_pin [[[$port_buffer findITerm A] getNet] getFirstOutput]
    if { $repeater_pin == "NULL" || ![string match *_repeater_* [[$repeater_pin getInst] getName]] } {
      continue
    }
    set repeater [$repeater_pin getInst]
    if { [lsearch -exact $moved_repeaters $repeater] >= 0 } {
      continue
    }
    set driver [[[$repeater findITerm A] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$port_buffer getLocation] buffer_x buffer_y
    set rise [expr { abs($buffer_y - $driver_y) }]
    set half [expr { ($rise + abs($buffer_x - $driver_x)) / 2 }]
    if { $half <= $rise } {
      set x $driver_x
      set y [expr { $driver_y + ($buffer_y > $driver_y ? $half : -$half) }]
    } else {
      set x [expr { $driver_x + ($buffer_x > $driver_x ? 1 : -1) * ($half - $rise) }]
      set y $buffer_y
    }
    $repeater setPlacementStatus PLACED
    $repeater setLocation [expr { int($x) }] [expr { int($y) }]
    lappend moved_repeaters $repeater
    puts "ECO: [$repeater getName] of [$bterm getName] ([format %.1f $slack] ps) moved to\
      [ord::dbu_to_microns [expr { int($x) }]] [ord::dbu_to_microns [expr { int($y) }]] um"
  }
}

# Stronger output registers
# The egress output registers are drive-1 scan flops, 50 to 72 um from their
# pins under the east banks, and the resizer may not touch scan flops (SDF* is
# a don't-use). In run 48 eg_block[77]'s spent 126 ps of its 281 ps from clock
# to pin in the flop. With ECO_LAST_OUTPUT_FLOP set (SDFHx4), the register
# behind each output short of setup takes that drive.
if { [env_var_exists_and_non_empty ECO_LAST_OUTPUT_FLOP] } {
  set db [ord::get_db]
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
      continue
    }
    set slack [get_property [get_ports [$bterm getName]] slack_max]
    if { $slack >= 0 } {
      continue
    }
    # Back through the port buffer, repeaters and inverters to the register
    set inst [[[$bterm getNet] getFirstOutput] getInst]
    for { set step 0 } { $step < 8 && ![[$inst getMaster] isSequential] } { incr step } {
      set input [$inst findITerm A]
      if { $input == "NULL" || [$input getNet] == "NULL" || [[$input getNet] getFirstOutput] == "NULL" } {
        break
      }
      set inst [[[$input getNet] getFirstOutput] getInst]
    }
    set master [[$inst getMaster] getName]
    if { ![regsub {^SDFHx1_} $master "$::env(ECO_LAST_OUTPUT_FLOP)_" stronger] } {
      continue
    }
    $inst swapMaster [$db findMaster $stronger]
    puts "ECO: [$inst getName] of [$bterm getName] ([format %.1f $slack] ps) to $stronger"
  }
}

# Repair with small margins, so that only the misses change
# Slew by driver sizes first (flow/common/slew_repair.tcl): repair_design
# mended none of run 49b's 9 nets over the limit.
source [file join [file dirname [info script]] .. common slew_repair.tcl]
puts "ECO: [slew_drivers $::env(ECO_LAST_SLEW_MARGIN)] slew drivers resized"
# With ECO_LAST_SETUP_MARGIN set, setup too. The post-route ECO holds the
# output ports' buffers, and run 41e kept two egress outputs 7.8 ps short at
# sign-off, where this stage's parasitics read the worst -0.7 ps; here they
# may be resized, with a margin for that difference.
if { [env_var_exists_and_non_empty ECO_LAST_SETUP_MARGIN] } {
  # Sizing only: rebuffering a routed net stopped the repair (RSZ-0074).
  repair_timing -setup -setup_margin $::env(ECO_LAST_SETUP_MARGIN) -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin $::env(ECO_LAST_HOLD_MARGIN)
# The nets that no driver size mends get a buffer half way to their far
# loads. Their new nets are not timed until sign-off, so this comes last.
puts "ECO: [slew_split $::env(ECO_LAST_SLEW_MARGIN) $::env(ECO_LAST_SLEW_BUFFER) eco_last_slew] slew buffers"

source [file join [file dirname [info script]] .. common eco_route.tcl]
eco_legalize $block $before

set changed_nets [dict create]
set changed [eco_changed_cells $block $before changed_nets]
puts "ECO: $changed cells added, moved or resized"
global_route -end_incremental

# The nets around the last violations of the earlier route
eco_ripup $block $last_report $::env(ECO_RIPUP_REACH) $::env(ECO_RIPUP_LIMIT)

set report $::env(REPORTS_DIR)/5_4_eco_last_drc.rpt
set route_args [list -output_drc $report -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter $::env(ECO_ROUTE_PASSES)]
eco_route_rounds $block $route_args $report $::env(ECO_RIPUP_ROUNDS) $::env(ECO_RIPUP_REACH) \
  $::env(ECO_RIPUP_LIMIT)
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_last_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
