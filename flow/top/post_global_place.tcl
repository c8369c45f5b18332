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

source $::env(FLOW_SCRIPTS)/supplies.tcl
