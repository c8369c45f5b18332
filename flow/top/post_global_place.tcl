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
    foreach cell [concat [list $inst] $inverters] {
      $cell setLocation [expr { $total / $count }] $spine_middle
    }
    incr moved
  }
}
utl::info FLW 946 "Moved $moved registers to the partition pins they drive."

source $::env(FLOW_SCRIPTS)/supplies.tcl
