# Clock balance after the tree, then timing repair against it

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pins below a net, through buffers, inverters and clock gates
proc tree_registers { net } {
  set registers {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^(BUF|INV|CKINV)} [$master getName]] } {
        set output [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* [$master getName]] && $pin == "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        if { $pin == "CLK" && [$master findMTerm SI] != "NULL" } {
          lappend registers "[$inst getName]/CLK"
        }
        continue
      }
      if { $output != "NULL" } {
        lappend nets $output
      }
    }
  }
  return $registers
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [sta::find_pin $pin] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Delay ahead of a branch
# BUFx2 stages go in between a net and a branch's first pins. Stages cannot
# be taken out again, so the first round adds one to learn its delay, and
# each later round adds 80% of what is still missing. All branches share one
# timing update a round.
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
    set options [list -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -location $location \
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

proc balance_branches { } {
  global branches
  for { set round 0 } { $round < 12 } { incr round } {
    set added 0
    dict for {name branch} $branches {
      set latency [mean_arrival [dict get $branch registers]]
      set count [dict get $branch count]
      if { $count > 0 && $latency > [dict get $branch last] } {
        dict set branches $name step [expr { ($latency - [dict get $branch last]) / $count }]
      }
      dict set branches $name last $latency
      set missing [expr { [dict get $branch target] - $latency }]
      if { $missing <= 5.0 } {
        set count 0
      } elseif { ![dict exists $branches $name step] } {
        set count 1
      } else {
        set count [expr { max(1, int(0.8 * $missing / [dict get $branches $name step])) }]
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
  dict for {name branch} $branches {
    set latency [mean_arrival [dict get $branch registers]]
    utl::info FLW 971 "Clock branch $name: [dict get $branch stages] delay stages,\
      arrival [format %.1f $latency] ps against [format %.1f [dict get $branch target]] ps."
    incr total [dict get $branch stages]
  }
  return $total
}

proc branch { name net loads registers target } {
  global branches
  dict set branches $name [dict create net [$net getName] loads $loads registers $registers \
    target $target stages 0 count 0 last 0.0]
}

source $::env(TOP_SCRIPTS)/port_insertion.tcl
lassign [port_insertion] insertion insertion_source

# Partition pins to the latest one, registers after them by the partition's
# insertion delay, and axi_clk to the same latency in the west strip
set branches {}
set pins {}
foreach tap $::clock_partition_taps {
  foreach iterm [[$block findNet $tap] getITerms] {
    if { [$iterm isInputSignal] } {
      dict set pins $tap "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set latest 0.0
dict for {tap pin} $pins {
  set latest [expr { max($latest, [mean_arrival [list $pin]]) }]
}
dict for {tap pin} $pins {
  set buffer [[[$block findNet $tap] getFirstOutput] getInst]
  branch $tap [[$buffer findITerm A] getNet] [list "[$buffer getName]/A"] [list $pin] $latest
}

# The tree builder's clock net repair clones a tap buffer with many loads
# and feeds the clones from the trunk through a repeater of its own, which
# put 40 clock gates 300 ps early. The clones are moved onto their tap's own
# input, so that the tap's delay stages drive them too.
set tap_latency {}
foreach tap $::clock_trunk_taps {
  set buffer [[[$block findNet $tap] getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  set loads [list "[$buffer getName]/A"]
  set registers [tree_registers [$block findNet $tap]]
  foreach inst [$block getInsts] {
    if { [regexp "^clone_\[0-9\]+_[$buffer getName]\$" [$inst getName]] } {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $input
      lappend loads "[$inst getName]/A"
      lappend registers {*}[tree_registers [[$inst findITerm Y] getNet]]
      utl::info FLW 978 "Clone [$inst getName] moved behind the delay stages of $tap."
    }
  }
  if { [llength $registers] > 0 } {
    dict set tap_loads $tap $loads
    dict set tap_registers $tap $registers
    dict set tap_latency $tap [mean_arrival $registers]
  }
}
set target [expr { max($latest + $insertion, [tcl::mathfunc::max {*}[dict values $tap_latency]]) }]
utl::info FLW 975 "Partition pins at [format %.1f $latest] ps, insertion [format %.1f $insertion] ps\
  from $insertion_source, register target [format %.1f $target] ps."
dict for {tap latency} $tap_latency {
  set buffer [[[$block findNet $tap] getFirstOutput] getInst]
  branch $tap [[$buffer findITerm A] getNet] [dict get $tap_loads $tap] [dict get $tap_registers $tap] $target
}

set axi_net [[$block findBTerm axi_clk] getNet]
set axi_loads {}
foreach iterm [$axi_net getITerms] {
  lappend axi_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
branch axi_clk $axi_net $axi_loads [tree_registers $axi_net] $target

set stages [balance_branches]
utl::info FLW 972 "Clock balance added $stages delay buffers."
detailed_placement

# Clock network out of the repair's reach
# Setup repair cloned a gate tap buffer onto the trunk ahead of its delay
# stages, which clocked those gates 200 ps early, so every buffer of the
# trunk, the taps and the delay stages is held as it is.
foreach inst [$block getInsts] {
  if { [regexp {^clk_(trunk|tap|gate)_|_delay[0-9]+$} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# Timing repair against the tree
# SDC_FILE is cleared before this step, so the path comes under a name of
# our own.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(TOP_SCRIPTS)/flow_exceptions.tcl
estimate_parasitics -placement
# The stock limit of 20% new buffers stopped hold repair (RSZ-0060).
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
