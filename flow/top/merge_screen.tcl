# Screens of the merge corners
# At the flow's density of 0.6 each merge's storage came to lie in the 60 um
# of spine beside the egress pins, and the buffers of the design repair and
# the tree took that part to 90% (run 24), where global routing overflowed
# in both directions (about 69,000 GCell tracks, 99.8% of them at the
# corners). Two causes:
# - The placer of a region sees no fixed cell outside its own group, and it
#   treats the whole bounding box of the merge's T-shaped region (macros.tcl)
#   as free. It laid most of each merge over the column's two partitions,
#   30 um into them, and legalization packed those cells into the spine
#   beside the pins. Before global placement the two partitions' outlines
#   join the merge's region, each covered by a fixed copy of the partition
#   in the merge's group, so that the placer keeps the merge off them.
# - The corner itself fills to the flow's density. Fixed spacer cells cover
#   100 - MERGE_CORNER_DENSITY percent of the free sites of each corner: the
#   east two thirds of the column's spine and 70 um of the channel either
#   side of the spine (of the east strip for merge 3). They join the merge's
#   group too, so the merge spreads into the spine's west part and the
#   channel's full height. Without them in the east strip, merge 3 filled
#   the strip at the spine's height, where stream 1's east FIFO has its
#   band, and neither group's placer saw the other: the 27 x 26 um there held
#   83% of cells against the strip's 47%, and global routing kept 431 GCell
#   tracks of overflow, all in the strip (run 31). The spacers leave the
#   bands every site after global placement, when they go.
# Regions, copies and spacers go after global placement
# (post_global_place.tcl), so that legalization, repair and the tree use
# every site: kept through legalization, the spacers left 324 merge cells
# without a site. Run 26 tried two other ways:
# - A partial placement blockage: with one present, the placer of every
#   region counted the whole die outside it as fixed and diverged.
# - The copies without the outlines in the region: the placer counted them
#   against the region's own area and diverged.
# Placed without a region, the merges scattered over the die and the top's
# global placement did not converge in 5,000 iterations.

source $::env(TOP_SCRIPTS)/east_bands.tcl

proc merge_corner_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set partitions [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "mcrs_port"
         && [regexp {u_port([0-9]+)$} [$inst getName] -> port] } {
      dict set partitions $port [$inst getBBox]
    }
  }
  if { [dict size $partitions] != 8 } {
    utl::error FLW 951 "Expected 8 partitions for the merge screens, found [dict size $partitions]."
  }
  set spine_low [[dict get $partitions 4] yMax]
  set spine_high [[dict get $partitions 0] yMin]
  set reach [ord::microns_to_dbu 70]
  set corners {}
  for { set stream 0 } { $stream < 4 } { incr stream } {
    set column [dict get $partitions $stream]
    set west [expr { [$column xMin] + ([$column xMax] - [$column xMin]) / 3 }]
    set boxes [list [list $west $spine_low [$column xMax] $spine_high]]
    set channel_right [expr { $stream < 3 ? [[dict get $partitions [expr { $stream + 1 }]] xMin] : [$core xMax] }]
    lappend boxes [list [$column xMax] [expr { $spine_low - $reach }] $channel_right \
                     [expr { $spine_high + $reach }]]
    lappend corners $stream $boxes
  }
  return $corners
}

# Fixed spacers over the free sites of box in every row that it covers,
# one every pitch sites, shifted by half a pitch from one row to the next,
# each in group; fixed holds the rows' fixed cells by row. Returns the count.
proc add_screen_rows { group box pitch fixed prefix } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
  set width [$master getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set count 0
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] < $y0 || [$row_box yMax] > $y1
         || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1 } {
      continue
    }
    set row_x [$row_box xMin]
    set shift [expr { (([$row_box yMin] / [$row_box dy]) % 2) * $pitch / 2 }]
    set first [expr { max($x0, $row_x) - $row_x + $shift }]
    set first [expr { $row_x + (($first + $site_width - 1) / $site_width) * $site_width }]
    set taken [expr { [dict exists $fixed [$row_box yMin]] ? [dict get $fixed [$row_box yMin]] : {} }]
    for { set x $first } { $x + $width <= min($x1, [$row_box xMax]) } { incr x $pitch } {
      set free 1
      foreach span $taken {
        if { [lindex $span 0] < $x + $width && [lindex $span 1] > $x } {
          set free 0
          break
        }
      }
      if { !$free } {
        continue
      }
      set inst [odb::dbInst_create $block $master ${prefix}$count]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      $group addInst $inst
      incr count
    }
  }
  return $count
}

# Spacer pitch, in DBU, that leaves kept percent of a row's sites free
proc screen_pitch { kept variable } {
  set block [ord::get_db_block]
  set width [[[ord::get_db] findMaster DECAPx10_ASAP7_75t_R] getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set share [expr { $kept / 100.0 }]
  if { $share <= 0 || $share >= 1 } {
    utl::error FLW 952 "$variable must lie between 0 and 100."
  }
  return [expr { int(ceil($width / (1.0 - $share) / $site_width)) * $site_width }]
}

proc add_merge_screens {} {
  set block [ord::get_db_block]
  set pitch [screen_pitch $::env(MERGE_CORNER_DENSITY) MERGE_CORNER_DENSITY]
  # Fixed cells already in the rows (taps), by row
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set count 0
  foreach {stream boxes} [merge_corner_boxes] {
    set group [$block findGroup merge$stream]
    if { $group == "NULL" } {
      utl::error FLW 953 "Region merge$stream is missing for its screen."
    }
    # The column's two partitions join the region, each under a fixed copy
    # of itself in the merge's group
    set region [$group getRegion]
    foreach port [list $stream [expr { $stream + 4 }]] {
      set partition [$block findInst u_port$port]
      set box [$partition getBBox]
      odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      set copy [odb::dbInst_create $block [$partition getMaster] merge_screen_u_port$port]
      $copy setOrient [$partition getOrient]
      $copy setLocation {*}[$partition getLocation]
      $copy setPlacementStatus FIRM
      $group addInst $copy
    }
    set index 0
    foreach box $boxes {
      incr count [add_screen_rows $group $box $pitch $fixed merge_screen_${stream}_${index}_]
      incr index
    }
  }
  if { $count == 0 } {
    utl::error FLW 954 "No merge screen cell was placed."
  }
  utl::info FLW 955 "Merge corners: $count spacer cells hold the placer to $::env(MERGE_CORNER_DENSITY)% of their sites, and 8 partition copies keep it off the partitions."

  # The east FIFOs' bands where merge 3's corner covers them
  # Each east FIFO's placer sees neither merge 3 nor the top's own cells in
  # the strip, and at the flow's density it needs only part of its band:
  # it kept to the band's west part, where the others stacked on it, and
  # bands 1 and 2 stood 86% to 99% full from x 768 to 789 um at global
  # route, with the east 12 um almost empty (run 50, east_density.tcl).
  # Spacers on 100 - EAST_BAND_DENSITY percent of the sites where the corner
  # covers a band make that band's placer use nearly all of its width.
  set pitch [screen_pitch $::env(EAST_BAND_DENSITY) EAST_BAND_DENSITY]
  lassign [lindex [dict get [merge_corner_boxes] 3] 1] x0 y0 x1 y1
  set east 0
  for { set stream 0 } { $stream < 4 } { incr stream } {
    set group [$block findGroup east_stream$stream]
    if { $group == "NULL" } {
      utl::error FLW 959 "Region east_stream$stream is missing for its screen."
    }
    lassign [east_band $stream] low high
    set low [expr { max($y0, [ord::microns_to_dbu $low]) }]
    set high [expr { min($y1, [ord::microns_to_dbu $high]) }]
    if { $high > $low } {
      incr east [add_screen_rows $group [list $x0 $low $x1 $high] $pitch $fixed \
        merge_screen_east${stream}_]
    }
  }
  if { $east == 0 } {
    utl::error FLW 966 "No east band screen cell was placed."
  }
  utl::info FLW 965 "East bands: $east spacer cells hold their placers to $::env(EAST_BAND_DENSITY)% of the sites in merge 3's corner."
}

proc remove_merge_screens {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match merge_screen_* [$inst getName]] } {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 956 "No merge screen cell found to remove after global placement."
  }
  utl::info FLW 957 "Merge corners: $count spacer cells and partition copies removed after global placement."
}
