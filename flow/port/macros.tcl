# Buffer banks and grant tables of mcrs_port

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macro origins go on a 0.432 um grid in x, which holds both the 0.054 um
# site and the 0.048 um M5 tracks, and on the 0.048 um M4 grid in y, so every
# macro pin lands on a track.
proc snap { value } {
  return [expr { floor($value / 0.432 + 1e-6) * 0.432 }]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Channel of an instance from its path: the bank number of a buffer SRAM
# (banks 0 and 1 are channel 0), or the channel or generate index of a grant
# table. Without either, the sorted order decides.
proc channel_of { name position count } {
  if { [regexp {bank[^0-9]*([0-9]+)} $name -> bank] } {
    return [expr { $bank / 2 }]
  }
  if { [regexp {(?:channel|chan)[^0-9a-z]*([0-9]+)} $name -> channel] } {
    return $channel
  }
  return [expr { $position * 2 / $count }]
}

# Buffer SRAMs
# Four in a row at each outer end, flush with the south (spine) edge. Pins
# are on the macro's west edge, so channel 0 is mirrored to face the centre.
# The 5.4 um between neighbours gives the pins a routing channel and room for
# their hold buffers.
set sram_width 8.93
set sram_gap 5.4
set sram_pitch [snap [expr { $sram_width + $sram_gap }]]
set sram_bottom [expr { ceil($core_bottom / 0.048 - 1e-6) * 0.048 }]
set srams [instances_of fakeram7_256x34]
if { [llength $srams] != 8 } {
  utl::error FLW 901 "Expected 8 fakeram7_256x34 instances, found [llength $srams]"
}
set slot {0 0}
set position 0
foreach name $srams {
  set channel [channel_of $name $position 8]
  set index [lindex $slot $channel]
  if { $channel == 0 } {
    set x [snap [expr { $core_left + $index * $sram_pitch }]]
    set orientation MY
  } else {
    set x [snap [expr { $core_right - $sram_width - $index * $sram_pitch }]]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $sram_bottom] -orientation $orientation
  lset slot $channel [expr { $index + 1 }]
  incr position
}

# Grant tables
# In the north corners above the outer banks, where they wall nothing off.
# Beside the inner banks they cut the core above the banks from the middle,
# and the global router could not take the detour below them. Channel 0 is
# mirrored so that its pins face the middle.
set table_width 8.36
set table_height 33.6
set tables [instances_of fakeregfile_128x64]
if { [llength $tables] != 2 } {
  utl::error FLW 902 "Expected 2 fakeregfile_128x64 instances, found [llength $tables]"
}
set y [expr { floor(($core_top - $table_height) / 0.048) * 0.048 }]
set position 0
foreach name $tables {
  if { [channel_of $name $position 2] == 0 } {
    set x [snap $core_left]
    set orientation MY
  } else {
    set x [snap [expr { $core_right - $table_width }]]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr position
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
