# Clock trunk of mcrs_top along the spine

set block [ord::get_db_block]
set db [ord::get_db]

# Clock wires are estimated on M5, as in the partition
set_wire_rc -clock -layer M5

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# New buffer with its input on one net and its output on a new one
proc trunk_buffer { name master input x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr { $x - $width / 2 }] [expr { $y - $height / 2 }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Spine and columns from the partitions
set upper_bottom ""
set lower_top ""
set column_x {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "mcrs_port"
    || ![regexp {u_port([0-9]+)$} [$inst getName] -> port] } {
    continue
  }
  set box [$inst getBBox]
  if { $port < 4 } {
    if { $upper_bottom == "" || [$box yMin] < $upper_bottom } {
      set upper_bottom [$box yMin]
    }
  } else {
    if { $lower_top == "" || [$box yMax] > $lower_top } {
      set lower_top [$box yMax]
    }
  }
  set clock_pin [$inst findITerm clk]
  if { $clock_pin == "NULL" } {
    utl::error FLW 960 "Partition [$inst getName] has no clk pin."
  }
  dict lappend column_x [expr { $port % 4 }] [lindex [iterm_center $clock_pin] 0]
}
if { [dict size $column_x] != 4 } {
  utl::error FLW 961 "Expected four partition columns, found [dict size $column_x]."
}
set spine_y [expr { ($upper_bottom + $lower_top) / 2 }]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set spine_y [expr { int($spine_y / $row_height) * $row_height + $row_height / 2 }]

# Taps: the west strip, one a column at its partitions' clk pins, the east strip
set core [$block getCoreArea]
set first_column [lindex [lsort -real [dict get $column_x 0]] 0]
set last_column [lindex [lsort -real [dict get $column_x 3]] 0]
set partition_width [[[$block findInst u_port0] getMaster] getWidth]
set west_x [expr { ([$core xMin] + $first_column - $partition_width / 2) / 2 }]
set east_x [expr { ($last_column + $partition_width / 2 + [$core xMax]) / 2 }]
set tap_names {west column0 column1 column2 column3 east}
set tap_x [list $west_x]
foreach column {0 1 2 3} {
  lappend tap_x [lindex [dict get $column_x $column] 0]
}
lappend tap_x $east_x

# Sinks of clk
# Each partition's clk pin gets a buffer of its own at the trunk, so that its
# arrival can be set apart from the registers'. Registers and clock gates go
# on the register tap nearest along the spine.
set clock_net [[$block findBTerm clk] getNet]
if { $clock_net == "NULL" } {
  utl::error FLW 962 "Port clk has no net."
}
set tap_sinks {}
set partition_pins {}
foreach name $tap_names {
  dict set tap_sinks $name {}
}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] == "mcrs_port" } {
    regexp {u_port([0-9]+)$} [$inst getName] -> port
    dict lappend partition_pins column[expr { $port % 4 }] $iterm
    continue
  }
  set x [lindex [inst_center $inst] 0]
  set best 0
  for { set i 1 } { $i < [llength $tap_x] } { incr i } {
    if { abs($x - [lindex $tap_x $i]) < abs($x - [lindex $tap_x $best]) } {
      set best $i
    }
  }
  dict lappend tap_sinks [lindex $tap_names $best] $iterm
}

# Trunk from the west strip to the east strip
# Repeaters stand at most 96 um apart on the spine. At each column the trunk
# feeds a buffer for each partition pin and a register tap, whose local tree
# the tree builder grows.
set buffer [$db findMaster BUFx12_ASAP7_75t_L]
set partition_buffer [$db findMaster BUFx24_ASAP7_75t_L]
set spacing [ord::microns_to_dbu 96.0]
set clock_port_y $spine_y
foreach bterm [$clock_net getBTerms] {
  set box [$bterm getBBox]
  set clock_port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set trunk [trunk_buffer clk_trunk_root $buffer $clock_net [expr { [$core xMin] + $row_height }] $clock_port_y]
set position $west_x
set segment 0
set tap_nets {}
set ::clock_partition_taps {}
foreach name $tap_names x $tap_x {
  while { $x - $position > $spacing } {
    set position [expr { $position + $spacing }]
    set trunk [trunk_buffer clk_trunk_repeater$segment $buffer $trunk $position $spine_y]
    incr segment
  }
  if { $name != "east" } {
    set trunk [trunk_buffer clk_trunk_$name $buffer $trunk $x $spine_y]
  }
  set position $x

  # Clock gates get a tap of their own, balanced apart from the registers,
  # because the tree builder does not balance the gated trees against the
  # free one. On one shared tap the gated registers came about 100 ps late
  # and 13,000 scan paths failed hold.
  set registers {}
  set gates {}
  foreach iterm [dict get $tap_sinks $name] {
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  foreach {kind sinks offset} [list tap $registers 1 gate $gates 2] {
    if { [llength $sinks] == 0 } {
      continue
    }
    set tap [trunk_buffer clk_${kind}_$name $buffer $trunk $x [expr { $spine_y + $offset * $row_height }]]
    foreach iterm $sinks {
      $iterm connect $tap
    }
    lappend tap_nets [$tap getName]
  }

  if { [dict exists $partition_pins $name] } {
    foreach iterm [dict get $partition_pins $name] {
      lassign [iterm_center $iterm] pin_x pin_y
      set buffer_y [expr { $pin_y > $spine_y ? $pin_y - 2 * $row_height : $pin_y + 2 * $row_height }]
      set partition [[$iterm getInst] getName]
      set net [trunk_buffer clk_tap_$partition $partition_buffer $trunk $pin_x $buffer_y]
      $iterm connect $net
      lappend ::clock_partition_taps [$net getName]
    }
  }
  utl::info FLW 963 "Clock tap $name at x [format %.1f [ord::dbu_to_microns $x]] um:\
    [llength $registers] registers, [llength $gates] clock gates."
}
global_connect

# Nets the tree builder grows
# Only the listed nets get a tree, so the gated clocks behind every clock
# gate and axi_clk's own net are listed beside the taps.
set tree_nets $tap_nets
set axi_net [[$block findBTerm axi_clk] getNet]
lappend tree_nets [$axi_net getName]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      lappend tree_nets [$gated getName]
    }
  }
}
# The tree builder splits the names at spaces, so they go in as plain text
# and keep the escapes that the database names carry.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
utl::info FLW 964 "Tree builder runs on [llength $tree_nets] nets: [llength $tap_nets] taps, axi_clk and the gated clocks."
set ::clock_trunk_taps $tap_nets
