# Removal of the M5 blockages that kept the core grid off the partitions
# (flow/top/pdn.tcl)

foreach blockage $::grid_blockages {
  odb::dbObstruction_destroy $blockage
}
utl::info FLW 978 "Removed [llength $::grid_blockages] M5 blockages of the grid."
