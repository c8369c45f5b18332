# Flat timing of mcrs_top with its eight partitions, one mode and corner a session

set out $::env(FLAT_OUT)
file mkdir $out

proc fail { message } {
  puts "FLAT FAILED: $message"
  exit 1
}

proc need_file { path } {
  if { ![file isfile $path] } {
    fail "missing file $path"
  }
  return $path
}

# Liberty of one corner
set corner $::env(FLAT_CORNER)
if { $corner ni {SS FF TT} } {
  fail "FLAT_CORNER is '$corner', not SS, FF or TT"
}
source [file join [file dirname [info script]] .. common kit_liberty.tcl]
read_kit_liberty $corner $out/liberty
set memories {fakeram7_256x34 fakeregfile_128x64}

# Views of one level
# Run in openroad on a level's database, this step writes its netlist and its
# parasitics, extracted from the wires or estimated from placement.
if { $::env(FLAT_STEP) == "views" } {
  set level $::env(FLAT_LEVEL)
  read_db [need_file $::env(FLAT_ODB)]
  set block [ord::get_db_block]
  if { [$block getName] != $level } {
    fail "$::env(FLAT_ODB) holds [$block getName], not $level"
  }
  write_verilog $out/$level.v
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if { $::env(FLAT_PARASITICS) == "extracted" } {
    set routed 0
    foreach net [$block getNets] {
      if { [$net getWire] != "NULL" } {
        set routed 1
        break
      }
    }
    if { !$routed } {
      fail "$::env(FLAT_ODB) has no signal wires to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $out/$level.spef
  } elseif { $::env(FLAT_PARASITICS) == "estimated" } {
    estimate_parasitics -placement -spef_file $out/$level.spef
  } else {
    fail "FLAT_PARASITICS is '$::env(FLAT_PARASITICS)', not extracted or estimated"
  }
  puts "FLAT VIEWS: $level from [file tail $::env(FLAT_ODB)], $::env(FLAT_PARASITICS) parasitics"
  exit 0
}

# Flat netlist
# The partition's netlist defines mcrs_port, so the top links its eight
# instances as modules, not as black boxes.
set mode $::env(FLAT_MODE)
if { $mode ni {func shift} } {
  fail "FLAT_MODE is '$mode', not func or shift"
}
read_verilog [need_file $::env(FLAT_PORT_NETLIST)]
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
if { ![link_design mcrs_top] } {
  fail "mcrs_top did not link"
}
set instances {}
for { set k 0 } { $k < 8 } { incr k } {
  set cell [get_cells -quiet u_port$k]
  if { $cell == "" } {
    fail "the top netlist has no u_port$k"
  }
  if { [get_property $cell ref_name] != "mcrs_port" || ![get_property $cell is_hierarchical] } {
    fail "u_port$k is a [get_property $cell ref_name] leaf, not the mcrs_port module"
  }
  lappend instances u_port$k
}
set extra [get_cells -quiet -filter "ref_name == mcrs_port" *]
if { [llength $extra] != 8 } {
  fail "the top holds [llength $extra] mcrs_port instances, not 8"
}

# Parasitics
# The top is read first. A partition's SPEF then joins each boundary net to
# the top's part of it, whereas a later top SPEF would replace the joined nets.
proc spef_design { path } {
  set spef [open $path]
  set design ""
  while { [gets $spef line] >= 0 } {
    if { [regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design] } {
      break
    }
    if { [string match "\*PORTS*" $line] || [string match "\*D_NET*" $line] } {
      break
    }
  }
  close $spef
  return $design
}
foreach {level path} [list mcrs_top $::env(FLAT_TOP_SPEF) mcrs_port $::env(FLAT_PORT_SPEF)] {
  set design [spef_design [need_file $path]]
  if { $design != $level } {
    fail "$path is the SPEF of '$design', not $level"
  }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_PORT_SPEF)
}
set parasitics $::env(FLAT_PARASITICS)

# Mode and corner
# The variables are the ones sign-off gives the SDC for each of its modes.
set ::env(SIGNOFF_MODE) $mode
if { $mode == "shift" } {
  set ::env(SCAN_ENABLE) 1
}
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast TT typical} $corner]

# Memory derates
# The top's SDC sets only the 5% derates, since the top holds no memory of its
# own. The memories inside the partitions have a typical view only, so their
# delays take 10% each way here, as in the partition's SDC.
foreach memory $memories {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# Constraints and clocks
# Until both levels have a clock tree the clocks stay ideal, because an
# unbuffered clock net would be timed as one huge wire.
set clocks $::env(FLAT_CLOCKS)
if { $clocks == "propagated" } {
  set ::clock_tree_built 1
} elseif { $clocks != "ideal" } {
  fail "FLAT_CLOCKS is '$clocks', not propagated or ideal"
}
read_sdc [need_file $::env(FLAT_SDC)]
if { $clocks == "propagated" } {
  set_propagated_clock [all_clocks]
}

set failures {}
set tag "${mode}_$corner"

# Parasitic annotation
# A driver without loads has no wire to annotate: the unused low AXI address
# bits, an unused memory output, and the dummy loads of the partition's clock
# tree. Those are counted apart. A SPEF of the wrong design, or a missing
# one, leaves thousands of the others.
set annotation_file $out/${tag}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [open $annotation_file]
set annotation_lines [split [read $annotation] "\n"]
close $annotation
if { ![regexp {Found (\d+) unannotated drivers} [lindex $annotation_lines 0]] } {
  fail "no driver count in $annotation_file"
}
set drivers 0
foreach net [get_nets -hierarchical *] {
  incr drivers
}
set unannotated_max [expr { int(0.001 * $drivers) }]

proc has_loads { name } {
  set driver [get_pins -quiet $name]
  if { $driver != "" } {
    set net [get_nets -quiet -of_objects $driver]
  } elseif { [get_ports -quiet $name] != "" } {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if { $net == "" || $net == "NULL" } {
    return 0
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return [expr { [llength $loads] > 0 }]
}

set unannotated 0
set partial 0
set floating 0
set section ""
foreach line $annotation_lines {
  if { [regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section] } {
    continue
  }
  if { ![regexp {^ (\S.*)$} $line -> name] } {
    continue
  }
  if { $section == "partially unannotated" } {
    incr partial
  } elseif { $unannotated + $partial > $unannotated_max } {
    incr unannotated
  } elseif { [has_loads $name] } {
    incr unannotated
  } else {
    incr floating
  }
}
if { $unannotated + $partial > $unannotated_max } {
  lappend failures "$unannotated unannotated and $partial partly annotated drivers with loads, more than $unannotated_max (0.1% of $drivers nets)"
}

# Unconstrained endpoints
# An endpoint that only a set_max_delay reaches (the first stage of a reset
# synchronizer) is bounded, though check_setup lists it.
set setup_file $out/${tag}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_file
set report [open $setup_file]
set section ""
set unconstrained {}
set bounded 0
foreach line [split [read $report] "\n"] {
  if { [string trim $line] == "" } {
    continue
  }
  if { [regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> section] } {
    continue
  }
  set name [string trim $line]
  if { [string match "unconstrained endpoint*" $section] } {
    set endpoint [get_pins -quiet $name]
    if { $endpoint == "" } {
      set endpoint [get_ports -quiet $name]
    }
    set covered 0
    if { $endpoint != "" } {
      foreach path_end [find_timing_paths -to $endpoint -path_delay max -unconstrained] {
        if { [sta::PathEnd_is_path_delay $path_end] } {
          set covered 1
        }
      }
    }
    if { $covered } {
      incr bounded
      continue
    }
  }
  lappend unconstrained "$section: $name"
}
close $report
if { [llength $unconstrained] > 0 } {
  lappend failures "[llength $unconstrained] unconstrained endpoints or unclocked registers ([lrange $unconstrained 0 2])"
}

# Worst slack of every endpoint
# Each endpoint counts once, with its worst path. An endpoint inside a
# partition belongs to that instance, and a top endpoint to the instance
# where its worst path starts, or else to the top alone.
proc owner { name } {
  if { [regexp {^(u_port[0-7])/} $name -> instance] } {
    return $instance
  }
  return top
}

# The timer finds required times lazily, and a vertex's worst path is only
# right once they are known. A slack query on an input, which sits at the
# first level, makes it find them for the whole graph.
foreach side {max min} {
  get_property [lindex [all_inputs] 0] slack_$side
}

# A clock pin's own paths carry clock tags, and their slack means nothing.
proc worst_data_path { pin side } {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
  if { $path == "NULL" || [string match "*(clock *" [$path tag]] } {
    return ""
  }
  if { [$path slack] > 1e-3 } {
    return ""
  }
  return $path
}

foreach check {setup hold} side {max min} {
  foreach scope [concat $instances top] {
    foreach key [list $check,$scope $check,$scope,internal] {
      set worst($key) ""
      set where($key) ""
      set failing($key) 0
    }
  }
  foreach endpoint [sta::endpoints] {
    set path [worst_data_path $endpoint $side]
    if { $path == "" } {
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    set name [get_full_name $endpoint]
    set scope [owner $name]
    set start [owner [get_full_name [[$path start_path] pin]]]
    set keys [list $check,[expr { $scope == "top" ? $start : $scope }]]
    if { $scope != "top" && $start == $scope } {
      lappend keys $check,$scope,internal
    }
    foreach key $keys {
      if { $worst($key) == "" || $slack < $worst($key) } {
        set worst($key) $slack
        set where($key) $name
      }
      if { $slack < 0 } {
        incr failing($key)
      }
    }
  }
}

# The tables must agree with the timer's own worst slack.
foreach check {setup hold} side {max min} {
  set timer [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tables ""
  foreach scope [concat $instances top] {
    if { $worst($check,$scope) != "" && ($tables == "" || $worst($check,$scope) < $tables) } {
      set tables $worst($check,$scope)
    }
  }
  set timer_worst($check) $timer
  if { $tables == "" || abs($tables - $timer) > 0.05 } {
    lappend failures "worst $check slack of the tables ($tables ps) is not the timer's ($timer ps)"
  }
}

# Worst slack through each port group of each instance
# A path crosses a partition input where it reaches a load inside the
# instance on that port's net, and an output where it reaches a load outside.
# The groups are the partition constraints' budget groups, so that the
# rebudget record can set each budget against its own flat slack.
set groups {
  decoder_in {dec_*}
  time_base_in {time_base*}
  grant_in {grant_*}
  egress_out {eg_valid* eg_block* eg_llid* eg_first eg_last* eg_error* eg_complete}
  credit_in {eg_credit}
  register_in {reg_valid reg_write reg_addr* reg_wdata* reg_strb*}
  register_out {reg_ack reg_rdata*}
  scan {scan_*}
  reset_in {rst_n}
}
foreach instance $instances {
  foreach {group patterns} $groups {
    set loads {}
    foreach pattern $patterns {
      foreach pin [get_pins $instance/$pattern] {
        if { [get_property $pin direction] == "input" } {
          set inside [string range [get_full_name $pin] [string length $instance/] end]
          set net [get_nets -quiet "$instance/$inside"]
          set far [get_pins -quiet -of_objects $net -filter "direction == input"]
        } else {
          set net [get_nets -quiet -of_objects $pin]
          set far [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        foreach load $far {
          if { ![get_property $load is_hierarchical] } {
            lappend loads $load
          }
        }
      }
    }
    foreach check {setup hold} side {max min} {
      set key $check,$instance,$group
      set worst($key) ""
      set where($key) ""
      set failing($key) 0
      foreach load $loads {
        set path [worst_data_path $load $side]
        if { $path == "" } {
          continue
        }
        set slack [sta::time_sta_ui [$path slack]]
        if { $worst($key) == "" || $slack < $worst($key) } {
          set worst($key) $slack
          set where($key) [get_full_name $load]
        }
        if { $slack < 0 } {
          incr failing($key)
        }
      }
    }
  }
}

# scan_en
# In func its tree is timed from the top's pin to every scan-enable pin and
# clock-gate test enable of both levels (SE), in the SDC's scan_cycles clk
# cycles. The worst of those paths is listed on its own, since they end at
# registers all over the die, with the setup slack that one cycle would
# leave. The few paths through the west strip's gates to the chains and to
# scan_out come first and are passed over.
set scan_enable_text "held at 1 by case analysis"
if { $mode != "shift" } {
  set scan_enable_text ""
  foreach check {setup hold} side {max min} {
    set enable_end ""
    foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $side \
      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [get_property $path_end endpoint]
      if { ![get_property $endpoint is_port] && [get_property $endpoint lib_pin_name] == "SE" } {
        set enable_end $path_end
        break
      }
    }
    if { $enable_end == "" } {
      lappend failures "scan_en reaches no scan-enable pin in its worst $check paths"
      continue
    }
    set slack [get_property $enable_end slack]
    lappend scan_enable_text [format "%s %.1f ps at %s" $check $slack \
      [get_full_name [get_property $enable_end endpoint]]]
    if { $check == "setup" } {
      set one_cycle [expr { $slack - ($::scan_cycles - 1) * $::clk_period }]
      lappend scan_enable_text [format "setup in one cycle %.1f ps" $one_cycle]
    }
  }
  set scan_enable_text [join $scan_enable_text ", "]
}

# Clock arrival at the port registers
# For each instance we take the registers that its ports other than clk and
# scan_en meet on both sides: inside, the first registers behind an input and
# the last ones ahead of an output, and in the top, the registers at the
# other end of the same paths. Skew is the difference of their mean late
# arrivals, and the insertion delay runs from the instance's clk pin to its
# own port registers. With ideal clocks the timer still adds up the delays of
# the unbuffered clock nets at the clock pins, so nothing is measured then.
source [file join [file dirname [info script]] .. common port_registers.tcl]

set clock_csv [open $out/${tag}_clock.csv w]
puts $clock_csv "mode,corner,parasitics,clocks,instance,port_registers,port_arrival_ps,top_registers,top_arrival_ps,skew_ps,clk_pin_arrival_ps,insertion_ps"
foreach instance $instances {
  if { $clocks == "ideal" } {
    puts $clock_csv [join [list $mode $corner $parasitics $clocks $instance {} {} {} {} {} {} {}] ,]
    continue
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if { $port in {clk scan_en} } {
      continue
    }
    if { [get_property $pin direction] == "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set inside [clock_pins [concat \
    [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat]]]
  set outside [clock_pins [concat \
    [get_fanin -to $inputs -startpoints_only -flat] \
    [get_fanout -from $outputs -endpoints_only -flat]]]
  set inside [lsearch -all -inline -glob -index 0 [lmap pin $inside { list [get_full_name $pin] $pin }] "$instance/*"]
  set outside [lsearch -all -inline -not -glob -index 0 [lmap pin $outside { list [get_full_name $pin] $pin }] "u_port*/*"]
  lassign [mean_arrival [lmap item $inside { lindex $item 1 }]] port_count port_arrival
  lassign [mean_arrival [lmap item $outside { lindex $item 1 }]] top_count top_arrival
  set clock_net [get_nets $instance/clk]
  set clock_loads [get_pins -quiet -of_objects $clock_net -filter "direction == input"]
  set pin_arrival [late_arrival [lindex $clock_loads 0]]
  if { $port_count == 0 || $top_count == 0 || $pin_arrival == "" } {
    lappend failures "$instance: no clock arrival at its port registers ($port_count inside, $top_count in the top)"
    continue
  }
  set skew [expr { $port_arrival - $top_arrival }]
  set insertion [expr { $port_arrival - $pin_arrival }]
  set clock_row($instance) [list $port_count $port_arrival $top_count $top_arrival $skew $pin_arrival $insertion]
  puts $clock_csv [join [list $mode $corner $parasitics $clocks $instance $port_count [format %.1f $port_arrival] \
    $top_count [format %.1f $top_arrival] [format %.1f $skew] [format %.1f $pin_arrival] [format %.1f $insertion]] ,]
}
close $clock_csv

# Tables
proc slack_text { value } {
  return [expr { $value == "" ? "none" : [format %.1f $value] }]
}

set csv [open $out/$tag.csv w]
puts $csv "mode,corner,parasitics,clocks,check,instance,group,slack_ps,failing_points,worst_point"
foreach check {setup hold} {
  foreach scope [concat $instances top] {
    set group [expr { $scope == "top" ? "top only" : "all" }]
    puts $csv [join [list $mode $corner $parasitics $clocks $check $scope $group \
      [slack_text $worst($check,$scope)] $failing($check,$scope) $where($check,$scope)] ,]
    if { $worst($check,$scope) != "" && $worst($check,$scope) < 0 } {
      lappend failures "$check [slack_text $worst($check,$scope)] ps in $scope ($group) at $where($check,$scope)"
    }
  }
  foreach instance $instances {
    foreach {group patterns} [concat internal {{}} $groups] {
      set key $check,$instance,$group
      puts $csv [join [list $mode $corner $parasitics $clocks $check $instance $group \
        [slack_text $worst($key)] $failing($key) $where($key)] ,]
    }
  }
}
close $csv

set text [open $out/$tag.txt w]
puts $text "Flat timing of mcrs_top, mode $mode, corner $corner"
puts $text "parasitics $parasitics, clocks $clocks, memories derated 10%, the rest 5%"
if { $parasitics != "extracted" || $clocks != "propagated" } {
  puts $text "ESTIMATE: not sign-off timing, which needs extracted parasitics and built clock trees"
}
puts $text [format "annotation: %d unannotated and %d partly annotated drivers with loads of %d nets (at most %d), %d without loads" \
  $unannotated $partial $drivers $unannotated_max $floating]
puts $text [format "constraints: %d unconstrained endpoints, %d bounded by set_max_delay alone" \
  [llength $unconstrained] $bounded]
puts $text [format "timer: worst setup %.1f ps, worst hold %.1f ps" $timer_worst(setup) $timer_worst(hold)]
puts $text ""
puts $text "Worst slack of the endpoints in each instance, and of the top endpoints whose worst path starts there"
puts $text "(internal: paths that start and end in the instance)"
puts $text [format "%-8s %10s %8s %10s %8s %12s %12s" instance "setup" failing "hold" failing "internal" "internal"]
puts $text [format "%-8s %10s %8s %10s %8s %12s %12s" "" "(ps)" "" "(ps)" "" "setup (ps)" "hold (ps)"]
foreach scope [concat $instances top] {
  set inside [expr { $scope == "top" ? {"" ""} : [list [slack_text $worst(setup,$scope,internal)] [slack_text $worst(hold,$scope,internal)]] }]
  puts $text [format "%-8s %10s %8d %10s %8d %12s %12s" $scope [slack_text $worst(setup,$scope)] $failing(setup,$scope) \
    [slack_text $worst(hold,$scope)] $failing(hold,$scope) {*}$inside]
}
puts $text ""
puts $text "Worst slack through each port group, at the loads across the boundary, setup / hold (ps)"
set header [format "%-8s" instance]
foreach {group patterns} $groups {
  append header [format " %17s" $group]
}
puts $text $header
foreach instance $instances {
  set line [format "%-8s" $instance]
  foreach {group patterns} $groups {
    set key $instance,$group
    append line [format " %17s" "[slack_text $worst(setup,$key)] / [slack_text $worst(hold,$key)]"]
  }
  puts $text $line
}
puts $text ""
puts $text "scan_en from the top's pin to the scan-enable pins, input budget $::budget(scan_in) ps[expr { $mode == "shift" ? "" : " and $::scan_cycles cycles" }]: $scan_enable_text"
puts $text ""
puts $text "Late clock arrival at the port registers and at the spine registers they meet (ps)"
if { $clocks == "ideal" } {
  puts $text "not measured with ideal clocks"
}
puts $text [format "%-8s %10s %10s %10s %10s %10s" instance partition top skew "clk pin" insertion]
foreach instance $instances {
  if { [info exists clock_row($instance)] } {
    lassign $clock_row($instance) port_count port_arrival top_count top_arrival skew pin_arrival insertion
    puts $text [format "%-8s %10.1f %10.1f %10.1f %10.1f %10.1f" $instance $port_arrival $top_arrival $skew $pin_arrival $insertion]
  }
}
puts $text ""
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts $text "FAIL: $failure"
  }
  puts $text "FLAT TIMING FAIL $mode $corner"
} else {
  puts $text "FLAT TIMING PASS $mode $corner[expr { $parasitics != "extracted" || $clocks != "propagated" ? " (estimate)" : "" }]"
}
close $text

# Worst paths for diagnosis
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/${tag}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/${tag}_hold_paths.rpt

set summary [open $out/$tag.txt]
puts [read $summary]
close $summary
exit [expr { [llength $failures] > 0 ? 1 : 0 }]
