# Procedures shared by the repair at global route (global_route.tcl) and the
# post-route ECO (eco_timing.tcl)

# Memory clock buffers
# post_cts.tcl hangs each memory clock pin on the nearest register leaf,
# which can lie 45 um away across the banks. Three memories on one leaf took
# its flops' clock slew to 97 ps at TT. Each such leaf gets a second buffer
# beside its own, on the same input net, that drives only the memories.
# A leaf already split (buffer named clkbuf_memory_*) is left as it is.
# Returns the new buffers, placed but not legalized.
proc memory_clock_buffers { block } {
  set memory_masters [expr { [env_var_exists_and_non_empty CTS_DETACHED_MASTERS] ? $::env(CTS_DETACHED_MASTERS) : {} }]
  set memory_clock_pins {}
  set existing 0
  foreach inst [$block getInsts] {
    if { [string match clkbuf_memory_* [$inst getName]] } {
      incr existing
    }
    if { [[$inst getMaster] getName] ni $memory_masters } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] != "NULL" } {
        lappend memory_clock_pins $iterm
      }
    }
  }
  set added {}
  foreach clock_pin $memory_clock_pins {
    set leaf [$clock_pin getNet]
    set driver [$leaf getFirstOutput]
    # The tree's buffers (CTS_BUF_LIST, which the flow clears after the
    # tree stage) are all BUFx12.
    if { $driver == "NULL" || ![string match BUFx12* [[[$driver getInst] getMaster] getName]]
         || [string match clkbuf_memory_* [[$driver getInst] getName]] } {
      continue
    }
    set moved {}
    foreach iterm [$leaf getITerms] {
      if { [lsearch -exact $memory_clock_pins $iterm] >= 0 } {
        lappend moved $iterm
      }
    }
    set index [expr { $existing + [llength $added] }]
    set leaf_buffer [$driver getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  global_connect
  return $added
}

# Repeaters for the output ports
# An output port's buffer that lies far from the cell driving it leaves that
# cell, often an INVx1 after a register's QN, to drive the whole wire. At
# the partition's spine-side edge the banks block M1 to M4, so the wire to a
# buffer above a bank runs up to 70 um, and repair_timing could not buffer it
# (RSZ-0075; eg_block[83] -47 ps against its margin, run 25). Each port
# buffer more than 20 um from its driver gets a BUFx6f beside that driver,
# named PREFIX_repeater_N on the net PREFIX_repeater_net_N. The port buffer
# keeps its cell and place. A driver that is already such a repeater is left
# alone. Returns the new repeaters, placed but not legalized.
proc output_repeaters { block prefix } {
  set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set reach [ord::microns_to_dbu 20]
  set repeaters {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
      continue
    }
    set port_driver [[$bterm getNet] getFirstOutput]
    if { $port_driver == "NULL" } {
      continue
    }
    set port_buffer [$port_driver getInst]
    if { ![string match BUF* [[$port_buffer getMaster] getName]] } {
      continue
    }
    set input [$port_buffer findITerm A]
    set wire_net [$input getNet]
    set source [$wire_net getFirstOutput]
    if { $source == "NULL" || [string match *_repeater_* [[$source getInst] getName]] } {
      continue
    }
    lassign [[$source getInst] getLocation] sx sy
    lassign [$port_buffer getLocation] bx by
    if { abs($sx - $bx) + abs($sy - $by) <= $reach } {
      continue
    }
    set index [llength $repeaters]
    set repeater [odb::dbInst_create $block $repeater_master ${prefix}_repeater_$index]
    # A net named like its instance reads back from SPEF as that instance's
    # pins, and the reader drops its parasitics (STA-1652, run 28).
    set net [odb::dbNet_create $block ${prefix}_repeater_net_$index]
    [$repeater findITerm A] connect $wire_net
    $input disconnect
    $input connect $net
    [$repeater findITerm Y] connect $net
    $repeater setLocation $sx $sy
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
  }
  global_connect
  return $repeaters
}

# Port nets held through a repair
# With OUTPUTS = 1, output ports' nets and the cells on them keep the port
# buffers' cells and places: sized down and legalized again after routing,
# those buffers' nets were routed again beside the banks, where the pins are
# 0.24 um apart, and the router stalled there (runs 25, 28 and 30). Before
# the first detailed route they may change: held at global route, the port
# buffers kept 15 egress outputs 2 to 44 ps short (run 41's first global
# route). With INPUTS = 1, input ports' nets (the nets only) take no hold
# buffer between the pin and the port buffer: the legalizer put such buffers
# in the channels between the banks, up to 25 um from the pin, and the
# detour cost up to 161 ps of setup (run 38).
# Returns the objects set dont_touch, for release_held.
proc hold_port_nets { block outputs inputs } {
  set held {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net isDoNotTouch] } {
      continue
    }
    if { $outputs && [$bterm getIoType] == "OUTPUT" } {
      lappend held $net
      foreach iterm [$net getITerms] {
        if { ![[$iterm getInst] isDoNotTouch] } {
          lappend held [$iterm getInst]
        }
      }
    } elseif { $inputs && [$bterm getIoType] == "INPUT" } {
      lappend held $net
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $held
}

proc release_held { held } {
  foreach object $held {
    $object setDoNotTouch 0
  }
}
