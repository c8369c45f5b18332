# Nets named like an instance
# The scan_en tree names each buffer and its output net alike, which Verilog
# does not allow in one scope, so simulators reject the written netlist. Such
# nets take a suffix.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 947 "Renamed $renamed nets that shared an instance's name."
