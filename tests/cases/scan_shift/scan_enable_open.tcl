# Bad input of the scan shift check: the scan enable of the 300th flop of chain 1 is left open, so
# the chain traces whole but that flop never shifts.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[1]}] getNet]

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

for { set position 1 } { $position <= 300 } { incr position } {
  set flop [next_flop $net]
  if { $flop == "NULL" } {
    utl::error FLW 990 "Chain 1 ends before flop $position."
  }
  set net [[$flop findITerm QN] getNet]
}

puts "scan enable opened on chain 1 at [$flop getName]"
[$flop findITerm SE] disconnect
