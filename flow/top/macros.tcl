# Partitions of mcrs_top
# Ports 0 to 3 form the upper row west to east as drawn (R0), decoder pins on
# the die's north edge. Ports 4 to 7 form the lower row, mirrored about x
# (MX) so that their decoder pins face south, and each faces its stream
# partner across the spine.

set block [ord::get_db_block]
set west_strip 20.304
set channel 10.368
set spine 11.88
set edge 2.16

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mcrs_port" } {
    if { ![regexp {u_port([0-9]+)$} [$inst getName] -> port] } {
      utl::error FLW 940 "Partition [$inst getName] has no port number in its name."
    }
    dict set partitions $port $inst
  }
}
if { [dict size $partitions] != 8 } {
  utl::error FLW 941 "Expected 8 mcrs_port partitions, found [dict size $partitions]."
}

set master [[dict get $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

dict for {port inst} $partitions {
  set column [expr { $port % 4 }]
  set x [expr { $west_strip + $column * ($width + $channel) }]
  if { $port < 4 } {
    set y [expr { $edge + $height + $spine }]
    set orientation R0
  } else {
    set y $edge
    set orientation MX
  }
  # The pin script places the partitions once already, and place_macro
  # counts a placed instance as an overlap with itself.
  $inst setPlacementStatus NONE
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Rows between the partitions and the die edge
# The 1.6 um above and below each partition keep their rows: they hold the
# decoder ports' buffers. The east FIFOs' read logic, which once drifted
# there, is held in its band (add_input_cones below).

# Region of the east FIFOs
# Without timing-driven placement the placer is free to slide a stream's
# east FIFO anywhere along its path, and it put stream 0's at x = 121 um with
# a 700 um wire to its pins. Every east FIFO and output register is held to
# the east strip. The region is inclusive, so other cells may share it. Only
# registers keep their module's name, so the logic between them follows by
# wire length. Regions for the hop registers as well made the placer diverge.
proc pipeline_region { name boxes prefixes } {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  if { $region == "NULL" } {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    odb::dbGroup_create $region $name
  }
  set group [lindex [$region getGroups] 0]

  # The scan swap replaces every flop after the floorplan, so members are
  # added again each time this runs.
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" } {
      continue
    }
    foreach prefix $prefixes {
      if { [string equal -length [string length $prefix] $prefix [$inst getName]] } {
        $group addInst $inst
        break
      }
    }
  }
  set members [llength [$group getInsts]]
  if { $members == 0 } {
    utl::error FLW 942 "Region $name has no cells under $prefixes."
  }
  utl::info FLW 943 "Region $name: $members cells."
}

# Logic ahead of a group's registers
# Only registers keep their module's name, and the east FIFOs' read
# multiplexers, left free, were placed up to 190 um west of their band. The
# logic that feeds the group's registers, up to other registers or a depth
# of eight cells, joins the group.
proc add_input_cones { group depth } {
  set frontier {}
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL"
        && [lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] < 0 } {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set added 0
  for { set level 0 } { $level < $depth && [llength $frontier] > 0 } { incr level } {
    set next {}
    foreach net [lsort -unique $frontier] {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { [$inst getGroup] != "NULL" || [$master isBlock] || [$master findMTerm CLK] != "NULL" } {
        continue
      }
      $group addInst $inst
      incr added
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $added
}

# Each stream's east FIFO in its own band, beside its pins
source $::env(TOP_SCRIPTS)/east_bands.tcl
set core [$block getCoreArea]
set east_edge [[[dict get $partitions 3] getBBox] xMax]
for { set stream 0 } { $stream < 4 } { incr stream } {
  lassign [east_band $stream] low high
  set box [list $east_edge [ord::microns_to_dbu $low] [$core xMax] [ord::microns_to_dbu $high]]
  pipeline_region east_stream$stream [list $box] [list "g_stream\\\[$stream\\\].u_east."]
  set group [lindex [[$block findRegion east_stream$stream] getGroups] 0]
  set added [add_input_cones $group 8]
  utl::info FLW 945 "Region east_stream$stream: $added logic cells added."
}

# Each merge at the corner east of its column
# Ports k and k + 4 have their egress pins at the east end of their
# spine-side edges, so merge k and its receive FIFOs belong at the east end
# of column k's spine and in the channel east of it (the east strip for
# column 3), where stream k then rises to its band. The region takes in the
# spine's east five sixths and the channel's full height (70 um either side
# of the spine in the east strip), so that the merge has room to spread out
# of its corner (merge_screen.tcl). With the east half of the spine and
# 45 um of channel either side, legalization failed there (run 24). Placed
# without a region, the merges scattered over the die and the top's global
# placement did not converge in 5,000 iterations (run 26).
set spine_low [[[dict get $partitions 4] getBBox] yMax]
set spine_high [[[dict get $partitions 0] getBBox] yMin]
set reach [ord::microns_to_dbu 70]
for { set stream 0 } { $stream < 4 } { incr stream } {
  set column_box [[dict get $partitions $stream] getBBox]
  set column_width [expr { [$column_box xMax] - [$column_box xMin] }]
  set region_west [expr { [$column_box xMin] + $column_width / 6 }]
  set channel_left [$column_box xMax]
  if { $stream < 3 } {
    set channel_right [[[dict get $partitions [expr { $stream + 1 }]] getBBox] xMin]
    set channel_low [$core yMin]
    set channel_high [$core yMax]
  } else {
    set channel_right [$core xMax]
    set channel_low [expr { $spine_low - $reach }]
    set channel_high [expr { $spine_high + $reach }]
  }
  set boxes [list \
    [list $region_west $spine_low $channel_left $spine_high] \
    [list $channel_left $channel_low $channel_right $channel_high]]
  pipeline_region merge$stream $boxes [list "g_stream\\\[$stream\\\].u_merge."]
  set group [lindex [[$block findRegion merge$stream] getGroups] 0]
  set added [add_input_cones $group 8]
  utl::info FLW 947 "Region merge$stream: $added logic cells added."
}
