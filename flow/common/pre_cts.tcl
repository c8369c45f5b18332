# Clock tree preparation

# Clock wires go on M5, whose resistance is well under the platform's
# average, so the tree is sized with M5 wires.
set_wire_rc -clock -layer M5

# Memory clock pins off the tree
# The tree builder would put the memories on a macro tree of their own and
# clock them well ahead of the registers. We take their clock pins off the
# net here, and post_cts.tcl joins each to the nearest register leaf.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni $::env(CTS_DETACHED_MASTERS) } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin != "" && [get_property $pin is_clock] } {
      lappend ::detached_clock_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 950 "Took [llength $::detached_clock_pins] memory clock pins off the clock net."
