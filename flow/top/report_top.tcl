# Scan enable, clock arrivals and electrical limits of one stage of mcrs_top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_SCRIPTS)/clock_walk.tcl
set stage $::env(REPORT_STAGE)
set sdc [expr { [string match 3_* $stage] ? "3_place.sdc" : "$stage.sdc" }]
load_design $stage.odb $sdc
set block [ord::get_db_block]
set built [string match {[456]_*} $stage]
if { $built } {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
if { [string match 5_1_* $stage] } {
  estimate_parasitics -global_routing
} elseif { [string match {[56]_*} $stage] } {
  # Extracted once and read for each corner: extract_parasitics alone left
  # the slow corner's clock arrivals without their wires (registers at 450 ps
  # on run 32's routed top, against 850 ps with global-route parasitics).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/${stage}_top.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set report_file $::env(REPORTS_DIR)/${stage}_top.rpt
set report [open $report_file w]
puts $report "Stage $stage"

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# scan_en tree
set net [[$block findBTerm scan_en] getNet]
set nets [list [list $net 0]]
set buffers 0
set depth 0
set sinks 0
set partition_pins 0
set worst_slew 0.0
set worst_pin ""
while { [llength $nets] > 0 } {
  set nets [lassign $nets entry]
  lassign $entry current level
  foreach iterm [$current getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      incr buffers
      set depth [expr { max($depth, $level + 1) }]
      lappend nets [list [[$inst findITerm Y] getNet] [expr { $level + 1 }]]
      continue
    }
    if { [[$inst getMaster] getName] == "mcrs_port" } {
      incr partition_pins
    } else {
      incr sinks
    }
    set slew [get_property [sta::find_pin [pin_name $iterm]] slew_max]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [pin_name $iterm]
    }
  }
}
puts $report [format "scan_en: %d buffers in %d levels, %d cell pins and %d partition pins, worst slew %.1f ps at %s" \
  $buffers $depth $sinks $partition_pins $worst_slew $worst_pin]

# Ends of the top's chains
foreach index {32 33 34 35} {
  set ends {}
  foreach port [list scan_in\[$index\] scan_out\[$index\]] {
    set net [[$block findBTerm $port] getNet]
    set far 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set far [expr { max($far, [$box xMin]) }]
    }
    lappend ends [format "%s %d pins, farthest at x %.1f um" $port [llength [$net getITerms]] [ord::dbu_to_microns $far]]
  }
  puts $report "chain $index: [join $ends {; }]"
}

# Clock arrivals by tap
# Each register tap's registers, each partition pin, and axi_clk's registers
proc arrival_figures { pins } {
  set values {}
  foreach pin $pins {
    lappend values [get_property [sta::find_pin $pin] arrival_max_rise]
  }
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  return [format "%5d pins, mean %6.1f, min %6.1f, max %6.1f ps" [llength $values] \
    [expr { $total / [llength $values] }] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if { $built } {
  puts $report "Clock arrivals at SS, [expr { [string match 5_1_* $stage] ? "global-route" : ([string match {[56]_*} $stage] ? "extracted" : "placement") }] parasitics"
  foreach tap {west column0 column1 column2 column3 east} {
    foreach kind {tap gate} {
      set net [$block findNet clk_${kind}_${tap}_out]
      if { $net == "NULL" } {
        continue
      }
      set registers [tree_registers $net]
      if { [llength $registers] > 0 } {
        puts $report "  registers of $kind $tap: [arrival_figures $registers]"
      }
    }
  }
  for { set port 0 } { $port < 8 } { incr port } {
    puts $report "  u_port$port/clk: [arrival_figures [list u_port$port/clk]]"
  }
  set axi_net [[$block findBTerm axi_clk] getNet]
  puts $report "  axi_clk registers: [arrival_figures [tree_registers $axi_net]]"
}
close $report

report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $report_file]
