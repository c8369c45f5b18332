# Drivers of the stream hops
# A stream register's output crosses a partition to the next hop, 188.8 um
# on M6, which the specification's hop delay takes with a BUFx4 beside the
# register (Floorplan, band hops). Left to the register's SDFHx1 alone, each
# such net failed its slew, design repair cut 1,699 of them into segments
# with 8,939 buffers, and the legalizer put the 1,420 of them that lay over
# the upper partitions into the four rows between those partitions and the
# die's north edge, where global routing overflowed (run 27: 298 of 345
# GCell tracks in round 40). Every hop register and merge output register
# with a load more than 40 um away now drives its far loads through a BUFx4f
# beside it.

set block [ord::get_db_block]
set driver_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set reach [ord::microns_to_dbu 40]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match {g_stream*.u_hop.*} $name] && ![string match {g_stream*.u_merge.out_*} $name] } {
    continue
  }
  set output [$inst findITerm QN]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set net [$output getNet]
  lassign [$inst getLocation] x y
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    if { abs($load_x - $x) + abs($load_y - $y) > $reach } {
      lappend far $iterm
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  set driver [odb::dbInst_create $block $driver_master hop_driver_$added]
  set driven [odb::dbNet_create $block hop_driver_net_$added]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $driven
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $driven
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr added
}
global_connect
utl::info FLW 981 "Added $added hop drivers beside hop and merge output registers with loads over 40 um away."
