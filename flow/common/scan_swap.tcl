# Scan flops
# Every DFFHQN flop becomes the SDFH of the same drive, keeping its clock, D
# and QN nets, with SE on scan_en. swapMaster needs equal pin lists, so each
# flop is replaced by a new instance of the same name. SI stays open until
# the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 920 "Port scan_en has no net."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if { $scan_master == "NULL" } {
    utl::error FLW 921 "No scan twin for $master_name."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    utl::warn FLW 922 "Flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin."
    incr remaining
  }
}
utl::info FLW 923 "Swapped $swapped flops to scan flops, $remaining left without scan."
