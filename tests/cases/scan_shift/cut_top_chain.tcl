# Bad input of the top scan shift check: the scan input of the 50th flop of the top chain 33 is
# disconnected, so that chain is cut.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[33]}] getNet]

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

for { set position 1 } { $position <= 50 } { incr position } {
  set flop [next_flop $net]
  if { $flop == "NULL" } {
    utl::error FLW 990 "Chain 33 ends before flop $position."
  }
  set net [[$flop findITerm QN] getNet]
}

puts "cut chain 33 at [$flop getName]"
[$flop findITerm SI] disconnect
