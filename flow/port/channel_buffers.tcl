# Buffers at the mouths of the bank channels
# A bank whose pins face a neighbouring bank reaches the rest of the block
# only through the channel between them and the open core above it. The
# global router keeps a net inside its bounding box, so a write bus shared by
# a row of banks, or a read bus to logic level with the banks, is drawn
# straight across them, where no horizontal track is free. Every such pin
# gets its own buffer at the channel's mouth, which puts the way out inside
# each net's box.

set block [ord::get_db_block]
set buffer_cell BUFx2_ASAP7_75t_L
set channel_limit [ord::microns_to_dbu 10.8]
set row [ord::microns_to_dbu 0.54]
set step [ord::microns_to_dbu 0.6]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# The neighbour across the channel on one side of a macro, or nothing
proc neighbour { inst side macros limit } {
  set box [$inst getBBox]
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] } {
      continue
    }
    if { $side == "west" } {
      set distance [expr { [$box xMin] - [$other_box xMax] }]
    } else {
      set distance [expr { [$other_box xMin] - [$box xMax] }]
    }
    if { $distance >= 0 && $distance < $limit } {
      return $other
    }
  }
  return ""
}

set count 0
foreach inst $macros {
  if { [[$inst getMaster] getName] ni $::env(CHANNEL_BUFFERED_MASTERS) } {
    continue
  }
  set box [$inst getBBox]
  set placed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL} } {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin is_clock] } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set side [expr { $pin_x - [$box xMin] < [$box xMax] - $pin_x ? "west" : "east" }]
    set other [neighbour $inst $side $macros $channel_limit]
    if { $other == "" } {
      continue
    }

    # Mouth of the channel, above the taller of the two macros, with the
    # buffers spread over a few rows for the legalizer
    set other_box [$other getBBox]
    if { $side == "west" } {
      set middle [expr { ([$other_box xMax] + [$box xMin]) / 2 }]
    } else {
      set middle [expr { ([$box xMax] + [$other_box xMin]) / 2 }]
    }
    set mouth [expr { max([$box yMax], [$other_box yMax]) + 3 * $row }]
    set x [expr { $middle + ($placed % 8 - 4) * $step }]
    set y [expr { $mouth + ($placed / 8) * $row }]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

    # Repair must neither remove nor move these buffers into the logic.
    if { [$iterm isInputSignal] } {
      insert_buffer -load_pins $pin -buffer_cell $buffer_cell \
        -location $location -buffer_name channel_buffer -net_name channel_net
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
    } else {
      insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $buffer_cell \
        -location $location -buffer_name channel_buffer -net_name channel_net
      set buffer ""
      foreach load [[$iterm getNet] getITerms] {
        if { [$load getInst] != $inst } {
          set buffer [$load getInst]
        }
      }
    }
    $buffer setDoNotTouch 1
    incr placed
    incr count
  }
}
global_connect
utl::info FLW 960 "Inserted $count buffers at the mouths of the bank channels."
