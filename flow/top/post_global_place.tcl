# Screens of the merge corners and their partition copies (merge_screen.tcl)
source $::env(TOP_SCRIPTS)/merge_screen.tcl
remove_merge_screens

# Fence release after global placement
# The detailed placer keeps every cell outside a group out of a region, while
# the global placer let the east FIFOs' logic in with them. The region has
# done its work once the cells are placed, so it is removed here and the
# later legalizations start from where the global placer left everything.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  utl::info FLW 944 "Region [$region getName] released after global placement."
  odb::dbRegion_destroy $region
}

# Registers that drive the partitions
# Every spine register that drives a partition input, directly or through
# the inverter that its QN output needs (distributor, register bus, column
# reset), belongs beside that partition's pins, so that each
# partition port sees the same short hop. The global placer drew them along
# the spine towards their sources and scan neighbours, up to 500 um away
# from their column (u_port7/grant_length at -245 ps after placement). Each
# one moves to the mean of its partition pins, in the middle of the spine,
# and the legalizer then finds it a site.
set partition_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mcrs_port" } {
    set box [$inst getBBox]
    lappend partition_edges [$box yMin] [$box yMax]
  }
}
set partition_edges [lsort -integer -unique $partition_edges]
set spine_middle [expr { ([lindex $partition_edges 1] + [lindex $partition_edges 2]) / 2 }]
set moved 0
set placed_at [dict create]
foreach inst [$block getInsts] {
  set output [$inst findITerm QN]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set total 0
  set count 0
  set nets [list [$output getNet]]
  set inverters {}
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]] } {
      lappend nets [[$load findITerm Y] getNet]
      lappend inverters $load
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set box [$iterm getBBox]
        incr total [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr count
      }
    }
  }
  if { $count > 0 } {
    set x [expr { $total / $count }]
    foreach cell [concat [list $inst] $inverters] {
      $cell setLocation $x $spine_middle
      dict set placed_at [$cell getName] [list $x $spine_middle]
    }
    incr moved
  }
}

# Rows of registers in a box
# Each register of a group gets a site of its own, row by row from the box's
# lower left corner, so that the legalizer has little left to move.
proc place_in_box { cells box } {
  lassign $box left bottom right top
  set row_height [ord::microns_to_dbu 0.27]
  set x $left
  set y $bottom
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    if { $x + $width > $right } {
      set x $left
      incr y $row_height
    }
    if { $y + $row_height > $top } {
      utl::error FLW 949 "Box [list $box] is too small for [llength $cells] registers."
    }
    $cell setLocation $x $y
    incr x $width
  }
}

proc registers_under { prefix } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string equal -length [string length $prefix] $prefix [$inst getName]]
         && [[$inst getMaster] findMTerm CLK] != "NULL" } {
      lappend found $inst
    }
  }
  return $found
}

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mcrs_port"
       && [regexp {u_port([0-9]+)$} [$inst getName] -> port] } {
    dict set partitions $port $inst
  }
}
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 1.2]

# Stream hops in the channels
# Hop h of stream k sits in the channel east of column k + h (the east strip
# for the last), at the height of the stream's band, so that the stream runs
# east on M6 over the partitions and only its register rows stand in the
# channels.
# Band 1 takes in the spine's height, and its middle lies in the spine, so
# stream 1 ran along the spine through channel 2 and into the east strip,
# where global routing overflowed at the corner of column 3 (run 26). A band
# that takes in the spine puts its hops in its larger part beside it.
source $::env(TOP_SCRIPTS)/east_bands.tcl
set spine_low [lindex $partition_edges 1]
set spine_high [lindex $partition_edges 2]
set hops 0
for { set stream 0 } { $stream < 3 } { incr stream } {
  lassign [east_band $stream] low high
  set low [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  set band_middle [expr { ($low + $high) / 2 }]
  if { $low < $spine_high && $high > $spine_low } {
    if { $high - $spine_high >= $spine_low - $low } {
      set band_middle [expr { ($spine_high + $high) / 2 }]
    } else {
      set band_middle [expr { ($low + $spine_low) / 2 }]
    }
  }
  for { set hop 1 } { $hop <= 3 - $stream } { incr hop } {
    set column [expr { $stream + $hop }]
    set left [expr { [[[dict get $partitions $column] getBBox] xMax] + $margin }]
    if { $column < 3 } {
      set right [expr { [[[dict get $partitions [expr { $column + 1 }]] getBBox] xMin] - $margin }]
    } else {
      set right [expr { $left + [ord::microns_to_dbu 8.0] }]
    }
    set cells [registers_under "g_stream\\\[$stream\\\].g_hop\\\[$hop\\\].u_hop."]
    if { [llength $cells] == 0 } {
      utl::error FLW 950 "Stream $stream has no registers in hop $hop."
    }
    set total 0
    foreach cell $cells {
      incr total [[$cell getMaster] getWidth]
    }
    set rows [expr { $total / ($right - $left - 1000) + 2 }]
    set bottom [expr { $band_middle - $rows * 270 / 2 }]
    place_in_box $cells [list $left $bottom $right [expr { $bottom + ($rows + 2) * 270 }]]
    foreach cell $cells {
      dict set placed_at [$cell getName] [$cell getLocation]
    }
    incr hops [llength $cells]
  }
}

# Distributor west registers in the west strip
# Each bit then leaves the west strip on one net along the spine, with each
# column's register as a load, instead of a star of one branch a column.
set west_right [expr { [[[dict get $partitions 0] getBBox] xMin] - $margin }]
set cells [registers_under "u_distributor.west_"]
place_in_box $cells [list [expr { [$core xMin] + $margin }] [expr { $spine_middle - 4 * 270 }] $west_right \
  [expr { $spine_middle + 20 * 270 }]]
foreach cell $cells {
  dict set placed_at [$cell getName] [$cell getLocation]
}
utl::info FLW 951 "Placed $hops hop registers in the channels and [llength $cells] distributor registers in the west strip."

# Logic that feeds only moved cells
# Left where the placer put it, near the registers' old places in the west
# strip, it drew the column reset from the column to the west and back
# (u_axi_regs.reg_valid[7] at -358 ps after placement). A gate moves to the
# mean of its loads when every load has moved and they lie within 20 um, up
# to three gates deep.
set spread [ord::microns_to_dbu 20]
set gates 0
for { set depth 0 } { $depth < 3 } { incr depth } {
  set candidates {}
  foreach name [dict keys $placed_at] {
    foreach iterm [[$block findInst $name] getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set gate [$driver getInst]
      set master [$gate getMaster]
      if { [$master isBlock] || [$master findMTerm CLK] != "NULL"
           || [dict exists $placed_at [$gate getName]] } {
        continue
      }
      dict set candidates [$gate getName] 1
    }
  }
  set added 0
  foreach name [dict keys $candidates] {
    set gate [$block findInst $name]
    set positions {}
    set eligible 1
    foreach output [$gate getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      if { [llength [[$output getNet] getBTerms]] > 0 } {
        set eligible 0
      }
      foreach load [[$output getNet] getITerms] {
        if { $load == $output } {
          continue
        }
        set load_name [[$load getInst] getName]
        if { ![dict exists $placed_at $load_name] } {
          set eligible 0
          break
        }
        lappend positions [dict get $placed_at $load_name]
      }
    }
    if { !$eligible || [llength $positions] == 0 } {
      continue
    }
    set xs [lsort -integer [lmap position $positions { lindex $position 0 }]]
    set ys [lsort -integer [lmap position $positions { lindex $position 1 }]]
    if { [lindex $xs end] - [lindex $xs 0] > $spread || [lindex $ys end] - [lindex $ys 0] > $spread } {
      continue
    }
    set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
    set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
    $gate setLocation $x $y
    dict set placed_at $name [list $x $y]
    incr added
  }
  incr gates $added
}
utl::info FLW 946 "Moved $moved registers to the partition pins they drive, and $gates gates that feed only them."

# Scan chains on the registers' final places
# The chains of the first global placement jumped between the old and new
# places of the registers moved above: 938 links over 50 um, 312 mm of chain
# in all (run 27). They are stitched again here. The global placement still
# needs the first chains: without them, the placers of merges 0 and 1 ran to
# their 500-step limit and spread the merges over their columns (run 29).
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

source $::env(TOP_SCRIPTS)/hop_drivers.tcl

source $::env(FLOW_SCRIPTS)/supplies.tcl
