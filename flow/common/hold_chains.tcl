# Delay chains at register data pins that the hold repair leaves
# The top's eg_ready pins reach each stream's ready_q through the same input
# buffer that feeds the output registers' load enables, whose paths miss
# setup and hold in one window (the specification's design review, T1). The
# hold repair then puts no buffer on that net, and ready_q missed hold by up
# to 84.4 ps at SS (run 39). HOLD_CHAIN_PINS names such data pins (patterns);
# each gets buffers (HOLD_CHAIN_CELL) between its net and the pin, one at a
# time, until its worst hold slack over the corners reaches the stage's hold
# margin. Where setup and hold share a window too narrow for both, the chain
# stops once a buffer (about HOLD_CHAIN_STEP ps) would leave setup below
# hold, or below HOLD_CHAIN_SETUP_FLOOR (ps). At most HOLD_CHAIN_STAGES
# buffers go in front of one pin.

proc worst_path_slack { pin delay } {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc hold_chains { prefix margin { failing 0 } } {
  set block [ord::get_db_block]
  set floor $::env(HOLD_CHAIN_SETUP_FLOOR)
  set stages $::env(HOLD_CHAIN_STAGES)
  set pins [get_pins $::env(HOLD_CHAIN_PINS)]
  if { [llength $pins] == 0 } {
    utl::error FLW 989 "HOLD_CHAIN_PINS ($::env(HOLD_CHAIN_PINS)) matches no pin."
  }
  # With failing = 1 every other endpoint under the margin gets a
  # chain too, on the same terms. The resizer's hold repair inserted no buffer
  # against 457 failing endpoints in run 45's ECO (RSZ-0064), and the clock
  # nets split there left scan paths between split and unsplit registers
  # 20.7 ps short of hold, each with over 750 ps of setup.
  if { $failing } {
    set named [dict create]
    foreach pin $pins {
      dict set named [get_full_name $pin] 1
    }
    set failing 0
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin] {
      set end [get_property $path endpoint]
      if { [get_property $end is_port] || [dict exists $named [get_full_name $end]] } {
        continue
      }
      dict set named [get_full_name $end] 1
      lappend pins $end
      incr failing
    }
    utl::info FLW 993 "$failing more endpoints under the $margin ps hold margin get chains."
  }
  set inserted 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set hold [worst_path_slack $pin min]
    set setup [worst_path_slack $pin max]
    set start $hold
    set count 0
    set step $::env(HOLD_CHAIN_STEP)
    while { $hold != "" && $hold < $margin && $setup - $step > $floor
            && $setup - $hold > 2 * $step && $count < $stages } {
      insert_buffer -buffer_cell $::env(HOLD_CHAIN_CELL) -load_pins $pin -location $location \
        -buffer_name ${prefix}_hold_chain_$inserted -net_name ${prefix}_hold_chain_net_$inserted
      incr inserted
      incr count
      set hold [worst_path_slack $pin min]
      set setup [worst_path_slack $pin max]
    }
    if { $hold == "" } {
      utl::error FLW 990 "No hold path to $name."
    }
    utl::info FLW 991 "$name: $count chain buffers, hold [format %.1f $start] to\
      [format %.1f $hold] ps, setup [format %.1f $setup] ps."
  }
  return $inserted
}
