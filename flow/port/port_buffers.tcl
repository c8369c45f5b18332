# Port buffers above the banks
# Spine-side pins at either end of the edge lie under a bank, which blocks
# M1 to M4 up to its top. Their port buffers, left beside the banks, drove
# up to 212 um of wire around them (eg_block[83]: 145 ps and a 436 ps slew
# at SS in run 24). Each such buffer moves straight above its bank at its
# pin's x, so that its wire drops to the pin on M5 over the bank alone.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_256x34" } {
    lappend banks [$inst getBBox]
  }
}

# A pin in the 5.4 um gap between two neighbouring banks is walled in the
# same way: eg_block[83]'s buffer stayed beside its register, 65 um away,
# and drove 38 fF around the banks (140 ps, 421 ps slew at SS, run 25).
# Such a pin counts as under the bank to its west.
set gap [ord::microns_to_dbu 6]
proc bank_over { x banks gap } {
  foreach bank $banks {
    if { $x >= [$bank xMin] && $x <= [$bank xMax] } {
      return $bank
    }
  }
  foreach west $banks {
    foreach east $banks {
      if { $x > [$west xMax] && $x < [$east xMin]
           && [$east xMin] - [$west xMax] <= $gap } {
        return $west
      }
    }
  }
  return ""
}

# The register behind such an output buffer goes with it (run 48 on). Left
# where global placement put it, among the egress logic west of the east
# banks, it stood 50 to 92 um from its pin and drove the way round the banks
# with a drive-1 scan flop: eg_block[77] missed its budget by 95.2 ps with
# 125 ps of slack at its D pin. The cells between the register and the buffer
# (buffers and inverters) go along, and so does the cell that drives the
# register's D pin alone (its hold or enable multiplexer), so that the long
# wire is on the register's input, where the slack is.
proc port_signal_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}
proc port_net_driver { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc port_net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}
# Cells from the buffer's input back to the register, through at most three
# buffers or inverters; empty when the chain ends elsewhere.
proc port_register_cluster { buffer } {
  set cluster {}
  set net [[lindex [port_signal_input $buffer] 0] getNet]
  for { set hop 0 } { $hop < 4 } { incr hop } {
    set driver [port_net_driver $net]
    if { $driver == "NULL" } {
      return {}
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(SDFH|DFFH)} $master] } {
      lappend cluster $driver
      set d_net [[$driver findITerm D] getNet]
      set d_driver [port_net_driver $d_net]
      if { $d_driver != "NULL" && [port_net_loads $d_net] == 1
           && [llength [port_signal_input $d_driver]] <= 3 } {
        lappend cluster $d_driver
      }
      return $cluster
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return {}
    }
    lappend cluster $driver
    set net [[lindex [port_signal_input $driver] 0] getNet]
  }
  return {}
}

set moved 0
set followed 0
set unfollowed {}
set row [ord::microns_to_dbu 1.08]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if { $pin == "NULL" } {
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [$box yMin] > 0 } {
    continue
  }
  set bank [bank_over $x $banks $gap]
  if { $bank == "" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(input|output)[0-9]+$} [$inst getName]] } {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr { $x - $width / 2 }] [expr { [$bank yMax] + 300 }]
      incr moved
      if { [$bterm getIoType] != "OUTPUT" } {
        continue
      }
      set cluster [port_register_cluster $inst]
      if { $cluster == {} } {
        lappend unfollowed [$bterm getName]
        continue
      }
      foreach cell $cluster {
        set cell_width [[$cell getMaster] getWidth]
        $cell setLocation [expr { $x - $cell_width / 2 }] [expr { [$bank yMax] + 300 + $row }]
        incr followed
      }
    }
  }
}
utl::info FLW 953 "Moved $moved port buffers above the banks over their pins."
utl::info FLW 958 "Moved $followed cells of the registers behind those outputs with them;\
  [llength $unfollowed] outputs have no register behind their buffer: $unfollowed"

source $::env(FLOW_SCRIPTS)/supplies.tcl
