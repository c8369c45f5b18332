# Bad input of the scan shift check: the scan enable of the 300th flop of chain 1 is left open, so
# the chain traces whole but that flop never shifts.
source [file join [file dirname [info script]] chain_flop.tcl]

set flop [chain_flop {scan_in[1]} 300]
puts "scan enable opened on chain 1 at [$flop getName]"
[$flop findITerm SE] disconnect
