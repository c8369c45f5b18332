# Timing ECO on the routed database

# Extracted parasitics
# flow/common/eco_extract.tcl writes them in a session of its own, since
# extraction here would reorder the wires that this stage keeps.
set eco_odb [expr { [info exists ::env(ECO_INPUT_ODB)] && $::env(ECO_INPUT_ODB) ne "" ? $::env(ECO_INPUT_ODB) : "5_3_fillcell.odb" }]
set eco_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
source [file join [file dirname [info script]] eco_load.tcl]
set block [ord::get_db_block]
# The stage scripts set the cells that the repair may not use; this one must
# too, or repair_design chose HB1xp67 as a wire buffer (a 98 ps stage with a
# 217 ps slew into an egress output, run 25).
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min

# Incremental global route
# The routing layers are not kept in the database. Without them the
# incremental global route spreads over M1 to M9 and the detailed router
# tears up the whole block.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Memory clock buffers and output repeaters (route_prep.tcl)
source [file join [file dirname [info script]] route_prep.tcl]
set memory_buffers [memory_clock_buffers $block]
puts "ECO: [llength $memory_buffers] memory clock buffers"
set memory_masters [expr { [env_var_exists_and_non_empty CTS_DETACHED_MASTERS] ? $::env(CTS_DETACHED_MASTERS) : {} }]

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repeaters for the output ports
# With ECO_OUTPUT_REPEATERS = 1, each output port buffer far from its driver
# gets a repeater beside that driver, unless the repair at global route has
# already given it one.
set repeaters {}
set free [dict create]
foreach buffer $memory_buffers {
  dict set free $buffer 1
}
if { [env_var_equals ECO_OUTPUT_REPEATERS 1] } {
  set repeaters [output_repeaters $block eco]
  foreach repeater $repeaters {
    dict set free $repeater 1
  }
  puts "ECO: [llength $repeaters] output repeaters beside their drivers"
}

# Repair
# Only new and resized cells may move. The rest are locked through
# legalisation so that their routes stay valid.
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $free $inst] } {
    $inst setPlacementStatus LOCKED
  }
}
# With ECO_OUTPUT_REPEATERS the output ports' own nets and buffers are also
# held through the repair (route_prep.tcl). Input ports' nets are not: the
# tree stage's hold repair puts buffers on them, which the legalizer places
# in the channels between the banks up to 25 um from the pin, and with those
# held the repair could not win back their delay (run 38: -114.2 ps at
# in_time_base[7], 33 time-base and grant inputs).
set held {}
if { [env_var_equals ECO_OUTPUT_REPEATERS 1] } {
  set held [hold_port_nets $block 1 0]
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
      if { [$net isDoNotTouch] } {
        continue
      }
      $net setDoNotTouch 1
      lappend held $net
      incr memory_nets
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { $cell != $inst && ![$cell isDoNotTouch] } {
          $cell setDoNotTouch 1
          lappend held $cell
        }
      }
    }
  }
  puts "ECO: $memory_nets memory pin nets and the cells on them held through the repair"
}
# No buffer can go in front of a held cell, and repair_design stops with
# RSZ-3006 on a net that it would split ahead of one (run 49: a net into the
# buffer on a memory input). The nets into held cells are held too.
set into_held 0
foreach object $held {
  if { [catch { $object getMaster }] } {
    continue
  }
  foreach iterm [$object getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net isSpecial]
         || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] } {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
    incr into_held
  }
}
puts "ECO: $into_held nets into held cells held as well"
# Clock nets with a slow edge at their far loads (clock_split.tcl)
# ECO_CLOCK_SPLIT_SLEW: limits (ps at the slow corner) for the nets into
# clock buffers and for the rest; ECO_CLOCK_SPLIT_REACH (um)
if { [env_var_exists_and_non_empty ECO_CLOCK_SPLIT_SLEW] } {
  source [file join [file dirname [info script]] clock_split.tcl]
  lassign $::env(ECO_CLOCK_SPLIT_SLEW) tree_limit leaf_limit
  set split [clock_split $block $tree_limit $leaf_limit $::env(ECO_CLOCK_SPLIT_REACH) $::env(CTS_BUF_LIST)]
  puts "ECO: $split clock split buffers"
}

# Output ports that a register drives without a buffer between
# A port on its register's own net has no buffer of its own (sign-off's
# electrical check); scan_out[33] lost its buffer when the chain was stitched
# again after global placement (run 43). With ECO_PORT_BUFFERS = 1 each such
# port gets ECO_PORT_BUFFER_CELL beside its pin.
if { [env_var_equals ECO_PORT_BUFFERS 1] } {
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || [string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ base
    set port_net [odb::dbNet_create $block "${base}port_buffer_net"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER_CELL)] "${base}port_buffer"]
    set box [$bterm getBBox]
    $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $buffer setPlacementStatus PLACED
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    incr port_buffers
    puts "ECO: port buffer for [$bterm getName], driven by [$driver getName]"
  }
  puts "ECO: $port_buffers port buffers"
}

repair_design -slew_margin 10 -cap_margin 10
# The new detailed route moves slack by up to 20 ps either way (run 25), so
# the repair here aims ECO_SETUP_MARGIN and ECO_HOLD_MARGIN above zero.
# ECO_SETUP_REPAIR = 0 leaves setup alone (make top-eco-hold): behind eg_ready
# a faster path is a shorter one for hold, and the clone that took stream 2's
# worst setup from -1.4 to +0.2 ps by this stage's estimate, where sign-off
# read +1.8 ps, took its east output registers' hold from met to -17.5 ps.
if { ![env_var_equals ECO_SETUP_REPAIR 0] } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
if { [env_var_exists_and_non_empty HOLD_CHAIN_PINS] } {
  source [file join [file dirname [info script]] hold_chains.tcl]
  # ECO_HOLD_CHAIN_FAILING = 1: every endpoint still under the margin too
  puts "ECO: [hold_chains eco $::env(ECO_HOLD_MARGIN) [env_var_equals ECO_HOLD_CHAIN_FAILING 1]] hold chain buffers"
}
release_held $held

source [file join [file dirname [info script]] eco_route.tcl]
eco_legalize $block $before

# Changed cells: added, moved or resized, and the nets on their pins
set changed_nets [dict create]
set changed [eco_changed_cells $block $before changed_nets]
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

set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set rounds [expr { [env_var_exists_and_non_empty ECO_RIPUP_ROUNDS] ? $::env(ECO_RIPUP_ROUNDS) : 0 }]
set reach [expr { [env_var_exists_and_non_empty ECO_RIPUP_REACH] ? $::env(ECO_RIPUP_REACH) : 1.0 }]
set limit [expr { [env_var_exists_and_non_empty ECO_RIPUP_LIMIT] ? $::env(ECO_RIPUP_LIMIT) : 100 }]
eco_route_rounds $block $route_args $report $rounds $reach $limit
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
