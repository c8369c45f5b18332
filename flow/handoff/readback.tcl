# Hand-off views of one level read back in OpenSTA at SS, as an integrator reads them

set views $::env(HANDOFF)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

proc fail { message } {
  puts "HANDOFF READBACK FAILED: $message"
  exit 1
}

proc need_file { path } {
  if { ![file isfile $path] } {
    fail "missing file $path"
  }
  return $path
}

# Liberty at SS
source [file join [file dirname [info script]] .. common kit_liberty.tcl]
read_kit_liberty SS $views/work/liberty
if { $level == "mcrs_top" } {
  read_liberty [need_file $views/mcrs_port/mcrs_port_SS.lib]
}

read_verilog [need_file $views/$level/$level.v]
if { ![link_design $level] } {
  fail "$level did not link"
}
read_spef [need_file $views/$level/${level}_SS.spef]
if { [catch { read_sdc [need_file $views/$level/${level}_$mode.sdc] } message] } {
  fail "the SDC does not read: $message"
}

# The reset synchronizers' first stages are bounded by set_max_delay alone,
# which check_setup still lists as unconstrained.
set report $views/work/${level}_${mode}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained 0
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> name] && ![string match "*reset_sync.u_sync.first_stage*" $name] } {
    incr unconstrained
  }
}
close $stream
puts [format "HANDOFF READBACK: %s %s at SS, worst setup %.1f ps, worst hold %.1f ps, %d other unconstrained endpoints" \
  $level $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $unconstrained]
if { $unconstrained > 0 } {
  fail "$unconstrained unconstrained endpoints, see $report"
}
