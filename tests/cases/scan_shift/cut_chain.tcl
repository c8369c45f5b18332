# Bad input of the scan shift check: the scan input of the 500th flop of chain 2 is disconnected,
# so the chain is cut in the middle.
source [file join [file dirname [info script]] chain_flop.tcl]

set flop [chain_flop {scan_in[2]} 500]
puts "cut chain 2 at [$flop getName]"
[$flop findITerm SI] disconnect
