# Flop at a given position of the chain that starts at a scan input pin, for the bad inputs

# The flop whose SI is reached from a net through buffers and inverters
proc next_flop { net } {
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set frontier [lassign $frontier current]
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" } {
        return [$iterm getInst]
      }
      if { $pin == "A" && [regexp {^(BUF|HB|INV)} [$master getName]] } {
        lappend frontier [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

proc chain_flop { scan_in position } {
  set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
  for { set count 1 } { $count <= $position } { incr count } {
    set flop [next_flop $net]
    if { $flop == "NULL" } {
      utl::error FLW 990 "The chain from $scan_in ends before flop $count."
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}
