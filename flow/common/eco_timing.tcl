# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# The stage scripts set the cells that the repair may not use; this one must
# too, or repair_design chose HB1xp67 as a wire buffer (a 98 ps stage with a
# 217 ps slew into an egress output, run 25).
set_dont_use $::env(DONT_USE_CELLS)

# Both sign-off modes hold scan_en constant, so its setup is timed only here.
# Left in, its paths held the repair's worst slack at -11 ps (run 24).
set_false_path -setup -from [get_ports -quiet scan_en]

# Extracted parasitics, read for each corner
# flow/common/eco_extract.tcl writes them in a session of its own, since
# extraction here would reorder the wires that this stage keeps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_input.spef
}
report_worst_slack -max
report_worst_slack -min

# Incremental global route
# The routing layers are not kept in the database. Without them the
# incremental global route spreads over M1 to M9 and the detailed router
# tears up the whole block.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Memory clock buffers
# post_cts.tcl hangs each memory clock pin on the nearest register leaf,
# which can lie 45 um away across the banks. Three memories on one leaf took
# its flops' clock slew to 97 ps at TT. Each such leaf gets a second buffer
# beside its own, on the same input net, that drives only the memories.
set memory_buffers 0
# The top has no memories.
set memory_masters [expr { [env_var_exists_and_non_empty CTS_DETACHED_MASTERS] ? $::env(CTS_DETACHED_MASTERS) : {} }]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $memory_masters } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] != "NULL" } {
      lappend memory_clock_pins $iterm
    }
  }
}
foreach clock_pin $memory_clock_pins {
  set leaf [$clock_pin getNet]
  set driver [$leaf getFirstOutput]
  if { $driver == "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)
       || [string match clkbuf_memory_* [[$driver getInst] getName]] } {
    continue
  }
  set moved {}
  foreach iterm [$leaf getITerms] {
    if { [lsearch -exact $memory_clock_pins $iterm] >= 0 } {
      lappend moved $iterm
    }
  }
  set leaf_buffer [$driver getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$memory_buffers]
  set net [odb::dbNet_create $block clknet_memory_$memory_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr memory_buffers
}
puts "ECO: $memory_buffers memory clock buffers"
global_connect

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repeaters for the output ports
# An output port's buffer that lies far from the cell driving it leaves that
# cell, often an INVx1 after a register's QN, to drive the whole wire. At
# the partition's spine-side edge the banks block M1 to M4, so the wire to a
# buffer above a bank runs up to 70 um, and repair_timing could not buffer it
# (RSZ-0075; eg_block[83] -47 ps against its margin, run 25). With
# ECO_OUTPUT_REPEATERS = 1, each port buffer more than 20 um from its driver
# gets a BUFx6f beside that driver. The port buffer keeps its cell and place,
# so that the port's own net keeps the wiring of the first route: sized down
# and legalized again, the port buffers' nets were routed again beside the
# banks, where the pins are 0.24 um apart, and the router stalled there
# (runs 25, 28 and 30).
set repeaters {}
set free [dict create]
if { [env_var_equals ECO_OUTPUT_REPEATERS 1] } {
  set db [ord::get_db]
  set repeater_master [$db findMaster BUFx6f_ASAP7_75t_L]
  set reach [ord::microns_to_dbu 20]
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
      continue
    }
    set port_driver [[$bterm getNet] getFirstOutput]
    if { $port_driver == "NULL" } {
      continue
    }
    set port_buffer [$port_driver getInst]
    if { ![string match BUF* [[$port_buffer getMaster] getName]] } {
      continue
    }
    set input [$port_buffer findITerm A]
    set wire_net [$input getNet]
    set source [$wire_net getFirstOutput]
    if { $source == "NULL" } {
      continue
    }
    lassign [[$source getInst] getLocation] sx sy
    lassign [$port_buffer getLocation] bx by
    if { abs($sx - $bx) + abs($sy - $by) <= $reach } {
      continue
    }
    set index [llength $repeaters]
    set repeater [odb::dbInst_create $block $repeater_master eco_repeater_$index]
    # A net named like its instance reads back from SPEF as that instance's
    # pins, and the reader drops its parasitics (STA-1652, run 28).
    set net [odb::dbNet_create $block eco_repeater_net_$index]
    [$repeater findITerm A] connect $wire_net
    $input disconnect
    $input connect $net
    [$repeater findITerm Y] connect $net
    $repeater setLocation $sx $sy
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    dict set free $repeater 1
  }
  global_connect
  puts "ECO: [llength $repeaters] output repeaters beside their drivers"
}

# Repair
# Only new and resized cells may move. The rest are locked through
# legalisation so that their routes stay valid.
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![string match clkbuf_memory_* [$inst getName]]
       && ![dict exists $free $inst] } {
    $inst setPlacementStatus LOCKED
  }
}
# With ECO_OUTPUT_REPEATERS the output ports' own nets and buffers are also
# held through the repair, for the same reason as above. Input ports' nets
# are not: the tree stage's hold repair puts buffers on them, which the
# legalizer places in the channels between the banks up to 25 um from the
# pin, and with those held the repair could not win back their delay
# (run 38: -114.2 ps at in_time_base[7], 33 time-base and grant inputs).
set held {}
if { [env_var_equals ECO_OUTPUT_REPEATERS 1] } {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    lappend held $net
    foreach iterm [$net getITerms] {
      lappend held [$iterm getInst]
    }
  }
  puts "ECO: [llength $held] output port nets and port buffers held through the repair"
}
# With ECO_HOLD_MEMORY_NETS = 1 the signal nets on the memories' pins, and
# the cells on them, are held as well. Those wires reach the pins in the
# 1.2 um between the banks and the edge, or in the channels between banks,
# and the ECO routes that laid them again stalled there (run 36: 7 and then
# 15 violations at the pins of banks 1 and 3).
if { [env_var_equals ECO_HOLD_MEMORY_NETS 1] } {
  set memory_nets 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $memory_masters } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      lappend held $net
      incr memory_nets
      foreach other [$net getITerms] {
        if { [$other getInst] != $inst } {
          lappend held [$other getInst]
        }
      }
    }
  }
  puts "ECO: $memory_nets memory pin nets and the cells on them held through the repair"
}
foreach object $held {
  $object setDoNotTouch 1
}
repair_design -slew_margin 10 -cap_margin 10
# The new detailed route moves slack by up to 20 ps either way (run 25), so
# the repair here aims ECO_SETUP_MARGIN and ECO_HOLD_MARGIN above zero.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach object $held {
  $object setDoNotTouch 0
}

# A resized cell may now overlap its neighbours, so it is freed to move too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "LOCKED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 1] != [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Changed cells: added, moved or resized, and the nets on their pins
set changed 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed_nets $net 1
    }
  }
}
puts "ECO: $changed cells added, moved or resized, on [dict size $changed_nets] nets"
global_route -end_incremental

# Wires that the detailed router lays again
# ECO_REROUTE = changed: only the nets on changed cells are routed again;
# the incremental global route has already removed their wires.
# ECO_REROUTE = all: every signal wire is removed and the block is routed
# again along the updated guides, which took 2.5 hours on the partition and
# stalled at a few violations beside its banks (runs 25 and 28).
set reroute [expr { [env_var_exists_and_non_empty ECO_REROUTE] ? $::env(ECO_REROUTE) : "all" }]
if { $reroute ni {all changed} } {
  utl::error FLW 970 "ECO_REROUTE is $reroute, not all or changed."
}
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  if { $reroute == "all" || [dict exists $changed_nets $net] } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "ECO: wires of $destroyed nets removed here; $unrouted nets to route ($reroute)"

# Detailed route
# ECO_ROUTE_PASSES bounds each route's passes (unset: the router's own 64).
# The router reports the places of its violations only at its end, and the
# partition's ECO routes stalled at 5 to 22 of them for 20 to 40 passes
# (runs 30 and 34), so every fifth pass's report is written as well.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
if { [env_var_exists_and_non_empty ECO_ROUTE_PASSES] } {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_PASSES)
}
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}

source [file join [file dirname [info script]] eco_route.tcl]

set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set rounds [expr { [env_var_exists_and_non_empty ECO_RIPUP_ROUNDS] ? $::env(ECO_RIPUP_ROUNDS) : 0 }]
set reach [expr { [env_var_exists_and_non_empty ECO_RIPUP_REACH] ? $::env(ECO_RIPUP_REACH) : 1.0 }]
set limit [expr { [env_var_exists_and_non_empty ECO_RIPUP_LIMIT] ? $::env(ECO_RIPUP_LIMIT) : 100 }]
for { set round 0 } { 1 } { incr round } {
  file delete -force $report
  eco_route $block $route_args
  if { ![file exists $report] } {
    utl::error FLW 974 "The detailed router wrote no report $report."
  }
  file copy -force $report $::env(REPORTS_DIR)/5_4_eco_drc_round$round.rpt
  if { $round >= $rounds || [eco_ripup $block $report $reach $limit] <= 0 } {
    break
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
