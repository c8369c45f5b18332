# Checks on a placed database: constraints, macros and supplies
# Each failure is printed as a CHECK line and the session exits with 1.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb" }]
read_db $database

set failures 0
proc fail { message } {
  global failures
  puts "CHECK FAILED: $message"
  incr failures
}

# Queries in the SDC that match nothing
# Each object query is run again once for every pattern it was given, so a
# pattern that matches nothing is caught even when its neighbours match.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $query sdc_$query
  proc $query { args } [string map [list QUERY $query] {
    set flags {}
    set patterns {}
    set of_objects 0
    for { set i 0 } { $i < [llength $args] } { incr i } {
      set arg [lindex $args $i]
      if { $arg in {-of_objects -filter -hsc} } {
        lappend flags $arg [lindex $args [incr i]]
        set of_objects [expr { $of_objects || $arg == "-of_objects" }]
      } elseif { [string match -* $arg] } {
        if { $arg != "-quiet" } {
          lappend flags $arg
        }
      } else {
        lappend patterns {*}$arg
      }
    }
    set location [dict get [info frame -1] cmd]
    if { !$of_objects } {
      foreach pattern $patterns {
        if { [llength [sdc_QUERY {*}$flags -quiet $pattern]] == 0 } {
          fail "SDC: QUERY '$pattern' matches nothing (in: [string range $location 0 120])"
        }
      }
    }
    set result [sdc_QUERY {*}$flags -quiet $patterns]
    if { $of_objects && [llength $result] == 0 } {
      fail "SDC: QUERY [string range $location 0 120] matches nothing"
    }
    return $result
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $query ""
  rename sdc_$query $query
}

# Unconstrained endpoints and unclocked registers
# An endpoint that only a set_max_delay reaches (the first stage of a reset
# synchronizer behind an asynchronous reset pin) is constrained, though
# check_setup lists it, so each listed endpoint is looked up once more.
set setup_report $::env(REPORTS_DIR)/checks_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set report [open $setup_report]
set lines [split [string trim [read $report]] "\n"]
close $report
set section ""
set bounded 0
set problems {}
foreach line $lines {
  if { $line == "" } {
    continue
  }
  if { [regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> section] } {
    continue
  }
  set name [string trim $line]
  if { [string match "unconstrained endpoint*" $section] } {
    set covered 0
    set endpoint [get_pins -quiet $name]
    if { $endpoint == "" } {
      set endpoint [get_ports -quiet $name]
    }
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
  lappend problems "$section: $name"
}
if { [llength $problems] > 0 } {
  fail "timing: [llength $problems] unconstrained endpoints or unclocked registers, see $setup_report"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}
if { $bounded > 0 } {
  puts "timing: $bounded endpoints bounded by set_max_delay alone"
}

# Macros: placed and fixed, inside the core, on the grid, in an allowed
# orientation, and clear of each other
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name origin ($x, $y) is off the manufacturing grid"
  }
  set orientation [$inst getOrient]
  set allowed {R0}
  if { [$master getSymmetryX] } { lappend allowed MX }
  if { [$master getSymmetryY] } { lappend allowed MY }
  if { [$master getSymmetryX] && [$master getSymmetryY] } { lappend allowed R180 }
  if { [$master getSymmetryR90] } { lappend allowed R90 R270 MXR90 MYR90 }
  if { $orientation ni $allowed } {
    fail "macro $name orientation $orientation is not allowed by its symmetry ($allowed)"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
    if { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 } {
      fail "macros $name_a and $name_b overlap"
    }
  }
}

# Supplies: every supply pin on a net of its kind, and each supply net a
# connected grid with pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif { [$net getSigType] != $type } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
    fail "grid [$net getName]: $message"
  }
}

if { $failures > 0 } {
  puts "CHECKS FAILED: $failures"
  exit 1
}
puts "CHECKS PASSED: constraints, macros and supplies of [file tail $database]"
