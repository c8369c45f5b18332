# scan_en tree of mcrs_top
# Left to the resizer, scan_en became one chain of 80 repeaters along the
# net's Steiner tree (6.6 ns at SS). We split its loads four ways by location
# until each group has at most 24 pins, with a buffer at each group's centre,
# so the tree is about five levels deep.

set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_leaf_size 24
set ::scan_leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set ::scan_node_master [$db findMaster BUFx12f_ASAP7_75t_R]

proc pin_location { iterm } {
  set box [$iterm getBBox]
  return [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc input_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

# Two halves across the longer side of the group's box
proc halves { loads } {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $loads]
  set middle [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $middle - 1 }]] [lrange $sorted $middle end]]
}

proc grow { net loads name } {
  set block [ord::get_db_block]
  if { [llength $loads] <= $::scan_leaf_size } {
    foreach load $loads {
      [lindex $load 0] connect $net
    }
    return
  }
  set groups {}
  foreach half [halves $loads] {
    lappend groups {*}[halves $half]
  }
  set index 0
  foreach group $groups {
    if { [llength $group] == 0 } {
      continue
    }
    set master [expr { [llength $group] <= $::scan_leaf_size ? $::scan_leaf_master : $::scan_node_master }]
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr { $x / [llength $group] - [$master getWidth] / 2 }]
    set y [expr { $y / [llength $group] - [$master getHeight] / 2 }]
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_$index]
    [$buffer findITerm Y] connect $output
    incr ::scan_buffers
    grow $output $group ${name}_$index
    incr index
  }
}

# Root below the port's input buffer, where placement put one
set root [[$block findBTerm scan_en] getNet]
set loads [input_pins $root]
if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
  set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  set loads [input_pins $root]
}

set entries {}
foreach iterm $loads {
  $iterm disconnect
  lappend entries [pin_location $iterm]
}
set ::scan_buffers 0
grow $root $entries scan_enable
global_connect
utl::info FLW 980 "scan_en tree: [llength $entries] pins under $::scan_buffers buffers."
