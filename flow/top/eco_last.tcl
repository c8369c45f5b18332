# Last-violation ECO on the top's final database (make top-eco-last)
# Run 45's routed top missed hold at 78 endpoints at FF, one pin of slew and
# the clock slew limit at 21 register pins. The hold misses have two causes
# (runs/top-grid.rst): the ECO's clock split (clock_split.tcl) put a buffer
# in front of the far loads of a clock net, one stage more than the loads
# left behind it, and T1's window behind eg_ready (the specification's
# design review). This stage works on the final database with its parasitics
# extracted in a session of their own (eco_extract.tcl, ECO_INPUT_ODB =
# 6_final.odb), so that it reads the misses as sign-off does, and:
#   - makes each split buffer whose loads are registers a sibling of the
#     buffer it hangs from (ECO_LAST_CLOCK_SIBLINGS = 1; 2 for every split,
#     those in front of leaf buffers too), so that its loads keep their
#     stage count;
#   - takes back the splits on the nets named by ECO_LAST_UNSPLIT (patterns),
#     where the split put a stage in front of leaf buffers of a gated
#     branch, whose gate cell is too weak to drive a sibling;
#   - splits, as siblings, the clock nets whose register pins still read
#     over ECO_LAST_CLOCK_SLEW ps at the slow corner;
#   - repairs slew and capacitance;
#   - puts delay chains (HOLD_CHAIN_CELL) at the endpoints that miss hold
#     by this stage's first timing, where setup keeps ECO_LAST_CHAIN_SETUP ps
#     and no clock edit of this stage reaches the endpoint's register;
#   - routes only the nets that it changes, and writes 5_route.odb for the
#     GDS stage (make top-gds).

set eco_odb 6_final.odb
# The final report's own SPEF names the ready-select cells through the
# hierarchy that the relinked database (make top-relink) no longer has, and
# its nets there are not read (STA-1648).
set eco_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
if { ![file exists $eco_spef] } {
  puts "Error: no parasitics $eco_spef."
  exit 1
}
source [file join [file dirname [info script]] .. common eco_load.tcl]
source [file join [file dirname [info script]] .. common clock_split.tcl]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

proc plain { name } {
  return [string map {\\ {}} $name]
}

# The misses as this stage first reads them, before any edit
set margin $::env(ECO_LAST_HOLD_MARGIN)
set misses {}
# Each find_timing_paths frees the paths of the one before, so the ends and
# their hold slack are read first and their setup after.
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $margin] {
  set end [get_property $path endpoint]
  if { ![get_property $end is_port] } {
    lappend ends [list $end [get_property $path slack]]
  }
}
foreach item $ends {
  lassign $item end hold
  set setup ""
  foreach setup_path [find_timing_paths -to $end -path_delay max -group_path_count 1] {
    set setup [get_property $setup_path slack]
  }
  lappend misses [list $end $hold $setup]
}
puts "ECO: [llength $misses] endpoints under the $margin ps hold margin"

# Register clock pins over the slew limit, by net, before any edit
set slow_loads [clock_split_loads $block $::env(ECO_LAST_CLOCK_SLEW) 0 1]
dict for {net_name net_loads} $slow_loads {
  set worst 0
  foreach load $net_loads {
    set worst [expr { max($worst, [lindex $load 1]) }]
  }
  puts "ECO: clock net $net_name: [llength $net_loads] register pins over $::env(ECO_LAST_CLOCK_SLEW) ps, worst [format %.1f $worst] ps"
}
puts "ECO: [dict size $slow_loads] clock nets with register pins over $::env(ECO_LAST_CLOCK_SLEW) ps"

# Incremental global route, on the flow's routing layers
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

# Clock edits; every net whose pins they change is routed again
set changed_nets [dict create]
set edited_clock_nets {}
proc note_net { net } {
  upvar 1 changed_nets changed_nets edited_clock_nets edited_clock_nets
  dict set changed_nets [$net getName] 1
  lappend edited_clock_nets $net
}

set unsplit 0
if { [env_var_exists_and_non_empty ECO_LAST_UNSPLIT] } {
  foreach pattern $::env(ECO_LAST_UNSPLIT) {
    set found 0
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" || ![string match $pattern [plain [$net getName]]] } {
        continue
      }
      incr found
      set count [clock_unsplit $block $net]
      if { $count > 0 } {
        note_net $net
        incr unsplit $count
      }
    }
    if { $found == 0 } {
      utl::error FLW 804 "ECO_LAST_UNSPLIT pattern $pattern matches no clock net."
    }
  }
}
puts "ECO: $unsplit split buffers taken back"

set siblings 0
if { [env_var_equals ECO_LAST_CLOCK_SIBLINGS 1] || [env_var_equals ECO_LAST_CLOCK_SIBLINGS 2] } {
  foreach inst [$block getInsts] {
    if { ![string match clock_split_* [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set registers_only 1
    foreach load [$output getITerms] {
      set cell [$load getInst]
      if { $cell != $inst && [string match BUF* [[$cell getMaster] getName]] } {
        set registers_only 0
      }
    }
    # ECO_LAST_CLOCK_SIBLINGS = 2: splits in front of leaf buffers too
    if { !$registers_only && ![env_var_equals ECO_LAST_CLOCK_SIBLINGS 2] } {
      continue
    }
    set old [[$inst findITerm A] getNet]
    set parent [clock_split_sibling $block $inst]
    if { $parent == "NULL" } {
      utl::error FLW 805 "[$inst getName] hangs from a net without a buffer driver."
    }
    note_net $old
    note_net $parent
    incr siblings
  }
}
puts "ECO: $siblings split buffers made siblings"

set index 0
set slew_splits 0
dict for {net_name net_loads} $slow_loads {
  set net [$block findNet $net_name]
  set parent [[[$net getFirstOutput] getInst] findITerm A]
  note_net $net
  note_net [$parent getNet]
  incr slew_splits [clock_split_net $block $net_name $net_loads $::env(ECO_CLOCK_SPLIT_REACH) \
    $::env(CTS_BUF_LIST) index clock_last [expr { $::env(ECO_LAST_CLOCK_SIBLINGS) > 0 }]]
}
puts "ECO: $slew_splits sibling buffers for clock slew"

# Registers that a clock edit reaches: down from each edited net through
# clock buffers
set edited_registers [dict create]
set queue $edited_clock_nets
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set cell [$iterm getInst]
    set output [$cell findITerm Y]
    if { $output != "NULL" && [string match BUF* [[$cell getMaster] getName]] } {
      lappend queue [$output getNet]
    } else {
      dict set edited_registers [plain [$cell getName]] 1
    }
  }
}
puts "ECO: [dict size $edited_registers] registers behind the edited clock nets"

# Slew and capacitance
repair_design -slew_margin $::env(ECO_LAST_SLEW_MARGIN) -cap_margin $::env(ECO_LAST_SLEW_MARGIN)

# Delay chains, sized by the first timing
set chains 0
set chained 0
foreach miss $misses {
  lassign $miss pin hold setup
  set name [get_full_name $pin]
  set cell [plain [file dirname $name]]
  if { [dict exists $edited_registers $cell] } {
    puts "ECO: $name ([format %.1f $hold] ps) is behind an edited clock net: no chain"
    continue
  }
  if { $setup == "" || $setup < $::env(ECO_LAST_CHAIN_SETUP) } {
    puts "ECO: $name ([format %.1f $hold] ps) keeps [expr { $setup == "" ? "no" : [format %.1f $setup] }] ps of setup: no chain"
    continue
  }
  set count [expr { int(ceil(($margin - $hold) / $::env(ECO_LAST_CHAIN_STEP))) }]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -buffer_cell $::env(HOLD_CHAIN_CELL) -load_pins $pin -location $location \
      -buffer_name last_hold_chain_$chains -net_name last_hold_chain_net_$chains
    incr chains
  }
  incr chained
  puts "ECO: $name ([format %.1f $hold] ps, setup [format %.1f $setup] ps): $count chain buffers"
}
puts "ECO: $chains chain buffers at $chained endpoints"

# New and resized cells are placed; the rest stay where they are
source [file join [file dirname [info script]] .. common eco_route.tcl]
eco_legalize $block $before
set cell_nets [dict create]
set changed [eco_changed_cells $block $before cell_nets]
foreach net [dict keys $cell_nets] {
  dict set changed_nets [$net getName] 1
}
puts "ECO: $changed cells added, moved or resized; [dict size $changed_nets] nets to route again"
global_route -end_incremental

set destroyed 0
foreach name [dict keys $changed_nets] {
  incr destroyed [eco_destroy_net_wires $block $name]
}
puts "ECO: wires of $destroyed nets removed"

set report $::env(REPORTS_DIR)/5_6_eco_last_drc.rpt
set route_args [list -output_drc $report -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter $::env(ECO_LAST_ROUTE_PASSES)]
set limit [expr { [env_var_exists_and_non_empty ECO_RIPUP_LIMIT] ? $::env(ECO_RIPUP_LIMIT) : 100 }]
eco_route_rounds $block $route_args $report $::env(ECO_LAST_RIPUP_ROUNDS) $::env(ECO_RIPUP_REACH) $limit
check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_last_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
