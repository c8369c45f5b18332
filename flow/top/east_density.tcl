# Cell density across the east strip, in columns of EAST_DENSITY_STEP um
# Reads EAST_DENSITY_ODB and prints, for each column from the east edge of
# the partitions to the core's east edge, the share of its area under
# standard cells (taps, fill and decaps left out), in all and split into the
# east FIFOs (u_east), the merges (u_merge) and the rest. A row is printed
# for each band of the east strip (east_bands.tcl) and one for its whole
# height. Usage:
#   EAST_DENSITY_ODB=<db> openroad -no_splash -exit flow/top/east_density.tcl

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/east_bands.tcl
read_db $::env(EAST_DENSITY_ODB)
set block [ord::get_db_block]
set step [expr { [info exists ::env(EAST_DENSITY_STEP)] ? $::env(EAST_DENSITY_STEP) : 3.0 }]

set west 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mcrs_port" } {
    set west [expr { max($west, [ord::dbu_to_microns [[$inst getBBox] xMax]]) }]
  }
}
if { $west == 0 } {
  error "No partition in $::env(EAST_DENSITY_ODB)."
}
set core [$block getCoreArea]
set east [ord::dbu_to_microns [$core xMax]]
set columns [expr { int(ceil(($east - $west) / $step)) }]
set bands {}
for { set stream 0 } { $stream < 4 } { incr stream } {
  lappend bands "band$stream" {*}[east_band $stream]
}
lappend bands strip [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core yMax]]

# Area of each cell split over the columns that it spans, by band and class
set area [dict create]
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [string match TAPCELL* $name] || [string match FILL* $name]
       || [string match DECAP* $name] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if { $x1 <= $west } {
    continue
  }
  set y [expr { ([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0 }]
  set height [expr { [ord::dbu_to_microns [$box yMax]] - [ord::dbu_to_microns [$box yMin]] }]
  set inst_name [$inst getName]
  set class other
  if { [string match *.u_east.* $inst_name] } {
    set class u_east
  } elseif { [string match *.u_merge.* $inst_name] } {
    set class u_merge
  }
  for { set c 0 } { $c < $columns } { incr c } {
    set c0 [expr { $west + $c * $step }]
    set c1 [expr { min($east, $c0 + $step) }]
    set overlap [expr { min($x1, $c1) - max($x0, $c0) }]
    if { $overlap <= 0 } {
      continue
    }
    foreach {band low high} $bands {
      if { $y >= $low && $y < $high } {
        set key "$band $class $c"
        set sum [expr { [dict exists $area $key] ? [dict get $area $key] : 0.0 }]
        dict set area $key [expr { $sum + $overlap * $height }]
      }
    }
  }
  incr counted
}
if { $counted == 0 } {
  error "No standard cell east of the partitions."
}

puts [format "East strip of %s: x %.3f to %.3f um, columns of %.1f um, %d cells" \
  [file tail $::env(EAST_DENSITY_ODB)] $west $east $step $counted]
set header [format "%-8s %-8s" band class]
for { set c 0 } { $c < $columns } { incr c } {
  append header [format " %6.1f" [expr { $west + $c * $step }]]
}
puts $header
foreach {band low high} $bands {
  foreach class {all u_east u_merge other} {
    set line [format "%-8s %-8s" $band $class]
    for { set c 0 } { $c < $columns } { incr c } {
      set c0 [expr { $west + $c * $step }]
      set width [expr { min($east, $c0 + $step) - $c0 }]
      set sum 0.0
      foreach k [expr { $class == "all" ? {u_east u_merge other} : [list $class] }] {
        if { [dict exists $area "$band $k $c"] } {
          set sum [expr { $sum + [dict get $area "$band $k $c"] }]
        }
      }
      append line [format " %6.2f" [expr { $sum / ($width * ($high - $low)) }]]
    }
    puts $line
  }
}
