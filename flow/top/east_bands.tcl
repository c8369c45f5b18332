# Bands of the east strip, stream 0 at the north edge to stream 3 at the south
# A stream's band height follows its FIFO, whose depth is the credit round
# trip (2 x hops + 3 entries), plus its output register: 10, 8, 6 and 4 parts.
# With equal quarters stream 0's multiplexer did not fit its band and spilled
# into the rows above partition 3.
proc east_band { stream } {
  set weights {10 8 6 4}
  set core [[ord::get_db_block] getCoreArea]
  set bottom [ord::dbu_to_microns [$core yMin]]
  set top [ord::dbu_to_microns [$core yMax]]
  set unit [expr { ($top - $bottom) / 28.0 }]
  set above 0
  for { set k 0 } { $k < $stream } { incr k } {
    incr above [lindex $weights $k]
  }
  set high [expr { $top - $above * $unit }]
  set low [expr { $high - [lindex $weights $stream] * $unit }]
  return [list [format %.3f $low] [format %.3f $high]]
}
