# Placement and detailed-route procedures of the post-route ECOs
# (eco_timing.tcl, flow/port/eco_last.tcl, flow/top/eco_last.tcl)

# Legalisation of an ECO's new and resized cells
# The ECO locks every placed cell before its edits; before holds each cell's
# location and master from then. A resized cell may now overlap its
# neighbours, so it is freed to move too; the rest stay where they were.
proc eco_legalize { block before } {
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
}

# Cells added, moved or resized since before; the signal nets on their pins
# are added to the dict named by nets_name. Returns the number of cells.
proc eco_changed_cells { block before nets_name } {
  upvar 1 $nets_name nets
  set changed 0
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
        dict set nets $net 1
      }
    }
  }
  return $changed
}

# Removes the wires of one net by name; returns 1 if it had any
proc eco_destroy_net_wires { block name } {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net isSpecial] || [$net getWire] == "NULL" } {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# One route, run again while it stops with DRT-1231
# DRT-1231 (a pin without access point) stopped run 32's route on the
# scan-enable pin of a net that the ECO had not touched. As the sign-off
# command's closing notes advise, that net's wires are removed too and the
# route runs again, at most ECO_ACCESS_RETRIES times.
proc eco_route { block route_args } {
  set retries [expr { [env_var_exists_and_non_empty ECO_ACCESS_RETRIES] ? $::env(ECO_ACCESS_RETRIES) : 4 }]
  for { set attempt 0 } { 1 } { incr attempt } {
    set failed [catch { tee -variable route_log [list detailed_route {*}$route_args] } message]
    if { !$failed } {
      return
    }
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if { $message != "DRT-1231" || $pins == {} } {
      error $message
    }
    if { $attempt >= $retries } {
      utl::error FLW 971 "Detailed route still stops with DRT-1231 after $retries retries."
    }
    foreach { line pin } $pins {
      set iterm [$block findITerm $pin]
      if { $iterm == "NULL" } {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        utl::error FLW 972 "DRT-1231 names pin $pin, which is not in the design."
      }
      set name [[$iterm getNet] getName]
      eco_destroy_net_wires $block $name
      puts "ECO: DRT-1231 on $pin; wires of net $name removed, route again"
    }
  }
}

# Violations in a detailed router's report: one list a violation, of its
# sources (net:NAME and inst:NAME), its box in um and its layer.
proc eco_report_violations { report } {
  set violations {}
  set sources {}
  set stream [open $report r]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*srcs:(.*)$} $line -> text] } {
      set sources [regexp -all -inline {\S+} $text]
    } elseif { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)(?: on Layer (\S+))?} \
                $line -> x1 y1 x2 y2 layer] } {
      lappend violations [list $sources $x1 $y1 $x2 $y2 $layer]
      set sources {}
    } elseif { [string match "violation type:*" $line] || [string trim $line] == "" } {
      continue
    } else {
      close $stream
      utl::error FLW 973 "Unparsed line in $report: $line"
    }
  }
  close $stream
  return $violations
}

# Violations left: rip up and route again
# After a route that leaves violations, the wires of every net that a
# violation names, of every net on a standard cell within reach um of it,
# and of every net whose route guide passes within reach um of it, are
# removed, so that the next route may lay them all anew. Returns the number
# of violations in the router's report, or -1 if there were more than limit
# (a route that far from converging is not ripped up).
proc eco_ripup { block report reach limit } {
  set nets [dict create]
  set boxes {}
  foreach violation [eco_report_violations $report] {
    lassign $violation sources x1 y1 x2 y2
    foreach source $sources {
      if { [string match net:* $source] } {
        dict set nets [string range $source 4 end] 1
      }
    }
    lappend boxes [list [ord::microns_to_dbu [expr { $x1 - $reach }]] [ord::microns_to_dbu [expr { $y1 - $reach }]] \
                       [ord::microns_to_dbu [expr { $x2 + $reach }]] [ord::microns_to_dbu [expr { $y2 + $reach }]]]
  }
  set markers [llength $boxes]
  if { $markers > $limit } {
    puts "ECO: $markers violations, more than $limit to rip up"
    return -1
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box lx ly ux uy
      if { [$bbox xMax] < $lx || [$bbox xMin] > $ux || [$bbox yMax] < $ly || [$bbox yMin] > $uy } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      foreach box $boxes {
        lassign $box lx ly ux uy
        if { [$rect xMax] >= $lx && [$rect xMin] <= $ux && [$rect yMax] >= $ly && [$rect yMin] <= $uy } {
          dict set nets [$net getName] 1
          break
        }
      }
    }
  }
  set removed 0
  foreach name [dict keys $nets] {
    incr removed [eco_destroy_net_wires $block $name]
  }
  puts "ECO: $markers violations; wires of $removed of their [dict size $nets] nets removed, route again"
  return $markers
}

# Detailed route, then up to rounds rip-ups of the nets around what it
# leaves (eco_ripup) and a route again; each round's report is kept beside
# report as STEM_roundN.rpt.
proc eco_route_rounds { block route_args report rounds reach limit } {
  set stem [file rootname $report]
  for { set round 0 } { 1 } { incr round } {
    file delete -force $report
    eco_route $block $route_args
    if { ![file exists $report] } {
      utl::error FLW 800 "The detailed router wrote no report $report."
    }
    file copy -force $report ${stem}_round$round.rpt
    if { $round >= $rounds || [eco_ripup $block $report $reach $limit] <= 0 } {
      break
    }
  }
}
