# Clock balance after the tree, then timing repair against it

source $::env(TOP_SCRIPTS)/clock_walk.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [sta::find_pin $pin] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc fast_mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [sta::find_pin $pin] arrival_min_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc arrival_range { pins } {
  set values {}
  foreach pin $pins {
    lappend values [get_property [sta::find_pin $pin] arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Delay ahead of a branch
# Stages go in between a net and a branch's first pins, at the first pin.
# They cannot be taken out again, so a branch adds 80% of what is still
# missing at SS, at its own measured step or 20 ps, whichever is larger. A
# short measured step made branches overshoot: the first stage ahead of
# axi_clk's tree sharpens the port's slow edge, and a stage ahead of a tap
# buffer takes 19 ps. All branches share one timing update a round.
proc add_stages { name count } {
  global branches
  set block [ord::get_db_block]
  set loads [dict get $branches $name loads]
  set box [[$block findInst [file dirname [lindex $loads 0]]] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set stage [dict get $branches $name stages]
  for { set i 0 } { $i < $count } { incr i } {
    set pins {}
    foreach load $loads {
      lappend pins [sta::find_pin $load]
    }
    set options [list -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $pins -location $location \
      -buffer_name ${name}_delay$stage -net_name ${name}_delay$stage]
    if { [llength $pins] > 1 } {
      lappend options -net [dict get $branches $name net]
    }
    insert_buffer {*}$options
    set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    set loads [list "[$buffer getName]/A"]
    incr stage
  }
  dict set branches $name loads $loads
  dict set branches $name stages $stage
}

proc balance_branches { names } {
  global branches
  for { set round 0 } { $round < 12 } { incr round } {
    set added 0
    foreach name $names {
      set branch [dict get $branches $name]
      set latency [mean_arrival [dict get $branch registers]]
      set count [dict get $branch count]
      if { $count > 0 } {
        set step [expr { ($latency - [dict get $branch last]) / $count }]
        dict set branches $name step [expr { min(30.0, max(8.0, $step)) }]
      }
      dict set branches $name last $latency
      set step [expr { max(20.0, [dict get $branches $name step]) }]
      set missing [expr { [dict get $branch target] - $latency }]
      if { $missing < 0.6 * $step } {
        set count 0
      } else {
        set count [expr { max(1, int(0.8 * $missing / $step + 0.5)) }]
      }
      dict set branches $name count $count
      if { $count > 0 } {
        add_stages $name $count
        incr added $count
      }
    }
    if { $added == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  set total 0
  foreach name $names {
    incr total [dict get $branches $name stages]
  }
  return $total
}

proc branch { name loads registers target } {
  global branches
  set net [[[ord::get_db_block] findInst [file dirname [lindex $loads 0]]] findITerm [file tail [lindex $loads 0]]]
  dict set branches $name [dict create net [[$net getNet] getName] loads $loads registers $registers \
    target $target stages 0 count 0 last 0.0 step 20.0]
}

# Repeaters from the gate taps to far clock gates, ahead of the balance
source $::env(TOP_SCRIPTS)/gate_feeds.tcl
gate_feeds
detailed_placement
estimate_parasitics -placement

source $::env(TOP_SCRIPTS)/port_insertion.tcl
lassign [port_insertion] insertion fast_insertion insertion_source
set ::branches {}

# Branches
# The partition pins are balanced to the latest one, and the top's
# registers come after them by the partition's insertion delay, so that
# the partitions' registers and the top's are clocked together at SS. At FF
# the top's registers then come up to 30 ps early, since the delay stages
# and local trees speed up more than the partition's tree. Hold from the
# partitions' outputs gains by that, and no path into a partition had less
# than 10 ps of hold slack.
#
# Each register tap, each gate tap and then each clock gate is delayed on
# its own, since the tree builder balances neither gated branches against
# free ones nor the trees below different clock gates (up to 40 ps apart).
set pins {}
set latest 0.0
set latest_pin ""
foreach inst [$block getInsts] {
  if { [regexp {^clk_tap_(.*)$} [$inst getName] -> partition] && [$block findInst $partition] != "NULL" } {
    set pin "$partition/clk"
    dict set pins [$inst getName] $pin
    if { [mean_arrival [list $pin]] > $latest } {
      set latest [mean_arrival [list $pin]]
      set latest_pin $pin
    }
  }
}
dict for {buffer pin} $pins {
  branch $buffer [list $buffer/A] [list $pin] $latest
}
set target [expr { $latest + $insertion }]
set target_source "the partitions"

set taps {}
set gates {}
set latest_tap 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^clk_(tap|gate)_} $name] || [dict exists $pins $name] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set registers [tree_registers $output]
  if { [llength $registers] == 0 } {
    continue
  }
  set arrival [mean_arrival $registers]
  set offset 0.0
  if { [string match clk_gate_* $name] } {
    foreach gate [tree_gates $output] {
      set gate_registers [tree_registers [[[$block findInst $gate] findITerm GCLK] getNet]]
      if { [llength $gate_registers] == 0 } {
        continue
      }
      dict set gates $gate $gate_registers
      set offset [expr { max($offset, [mean_arrival $gate_registers] - $arrival) }]
    }
  }
  dict set taps $name [list $registers $offset]
  if { $arrival + $offset > $latest_tap } {
    set latest_tap [expr { $arrival + $offset }]
    set latest_tap_name $name
  }
}
if { $latest_tap > $target } {
  set target $latest_tap
  set target_source $latest_tap_name
}

set axi_net [[$block findBTerm axi_clk] getNet]
set axi_loads {}
foreach iterm [$axi_net getITerms] {
  lappend axi_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set axi_registers [tree_registers $axi_net]
if { [mean_arrival $axi_registers] > $target } {
  set target [mean_arrival $axi_registers]
  set target_source axi_clk
}
# When a tap, a clock gate or axi_clk sets the target, the partition pins
# follow it, so that the partitions' registers stay with the top's: with the
# pins left at the latest pin, the gate feeds' 36 ps put the top's registers
# about 55 ps after the partitions' on run 32's routed top, against the
# 47.1 ps allowed between port registers.
if { $target_source != "the partitions" } {
  dict for {buffer pin} $pins {
    dict set ::branches $buffer target [expr { $target - $insertion }]
  }
}
utl::info FLW 975 "Partition pins at [format %.1f $latest] ps, insertion [format %.1f $insertion] ps\
  from $insertion_source, register target [format %.1f $target] ps set by $target_source. At FF\
  the partitions' registers come at [format %.1f [expr { [fast_mean_arrival $latest_pin] + $fast_insertion }]] ps."

dict for {name tap} $taps {
  lassign $tap registers offset
  branch $name [list $name/A] $registers [expr { $target - $offset }]
}
branch axi_clk $axi_loads $axi_registers $target

# Taps, then clock gates one by one
set stages [balance_branches [concat [dict keys $pins] [dict keys $taps] axi_clk]]
detailed_placement
estimate_parasitics -placement
dict for {gate registers} $gates {
  branch $gate [list $gate/CLK] $registers $target
}
set names [concat [dict keys $pins] [lsearch -all -inline -not -glob [dict keys $taps] clk_gate_*] \
  axi_clk [dict keys $gates]]
incr stages [balance_branches $names]
detailed_placement
estimate_parasitics -placement
utl::info FLW 972 "Clock balance added $stages delay buffers."
foreach name [concat [dict keys $pins] [dict keys $taps] axi_clk] {
  set branch [dict get $::branches $name]
  lassign [arrival_range [dict get $branch registers]] early late
  utl::info FLW 971 "Clock branch $name: [dict get $branch stages] delay stages,\
    [format %.1f [mean_arrival [dict get $branch registers]]] ps at SS\
    ([format %.1f $early] to [format %.1f $late]),\
    [format %.1f [fast_mean_arrival [dict get $branch registers]]] ps at FF."
}

# Clock network out of the repair's reach
# Repair and its legalization leave every buffer and clock gate of both
# clocks where the balance put them: resized or moved, a delay stage shifts
# its branch by a few ps, and the hold buffers pushed branches 94 ps apart
# in an earlier run.
set clock_cells {}
foreach port {clk axi_clk} {
  lappend clock_cells {*}[tree_cells [[$block findBTerm $port] getNet]]
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}
utl::info FLW 976 "[llength $clock_cells] clock buffers and gates held through the repair."

# Timing repair against the tree
# SDC_FILE is cleared before this step, so the path comes under a name of
# our own.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
# The stock limit of 20% new buffers stopped hold repair (RSZ-0060).
repair_timing_helper -max_buffer_percent 40
detailed_placement
foreach inst $clock_cells {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
