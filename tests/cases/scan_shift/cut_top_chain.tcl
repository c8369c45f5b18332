# Bad input of the top scan shift check: the scan input of the 50th flop of the top chain 33 is
# disconnected, so that chain is cut.
source [file join [file dirname [info script]] chain_flop.tcl]

set flop [chain_flop {scan_in[33]} 50]
puts "cut chain 33 at [$flop getName]"
[$flop findITerm SI] disconnect
