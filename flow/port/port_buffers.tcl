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

set moved 0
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
    }
  }
}
utl::info FLW 953 "Moved $moved port buffers above the banks over their pins."

source $::env(FLOW_SCRIPTS)/supplies.tcl
