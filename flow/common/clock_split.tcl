# Clock nets split where their far loads see a slow edge
# The tree stage builds each tap's tree with BUFx12 levels whose nets reach
# leaf buffers and registers up to 115 um away. On those wires the edge at SS
# reached 205 ps at leaf-buffer inputs and 124 ps at register clock pins
# (run 43e), where sign-off allows 60 ps at TT; the wire, not the load, sets
# it, so TT reads about the same as SS.
#
# clock_split takes every load of a tree-stage clock net whose slew at the slow corner
# is over a limit (ps), groups each net's such loads into clusters of at most
# reach um from their first member, and drives each cluster from a new
# buffer half way between the net's driver and the cluster's centre, which
# quarters the RC of each half. Nets that feed other clock buffers go first,
# against tree_limit, and the rest are timed again after them against
# leaf_limit, since a slow edge into a leaf buffer slows its own loads'
# edges too. The tree's nets from a root buffer to its 16 level buffers
# read 55 to 60 ps at SS from their drive alone, and are left by a
# tree_limit above that. Returns the number of buffers.

proc clock_split_loads { block limit feeds_buffers } {
  set loads [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver NULL
    set has_buffer_load 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [string match clkbuf_* [[$iterm getInst] getName]] || [string match clock_split_* [[$iterm getInst] getName]] } {
        set has_buffer_load 1
      }
    }
    # Only the tree stage's own nets: the trunk and the taps are laid with
    # their own buffers and rule before it (flow/top/clock_trunk.tcl).
    if { $driver == "NULL" || $has_buffer_load != $feeds_buffers
         || ![regexp {^(clkbuf_|clock_split_)} [[$driver getInst] getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin == "" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $limit } {
        dict lappend loads [$net getName] [list $iterm $slew]
      }
    }
  }
  return $loads
}

proc clock_split_net { block net_name loads reach buffer_cell index_name } {
  upvar 1 $index_name index
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] dx dy
    }
  }
  # Clusters, greedily from the west
  set located {}
  foreach load $loads {
    lassign [[[lindex $load 0] getInst] getLocation] x y
    lappend located [list $x $y [lindex $load 0]]
  }
  set clusters {}
  foreach load [lsort -integer -index 0 $located] {
    lassign $load x y iterm
    set placed 0
    for { set i 0 } { $i < [llength $clusters] } { incr i } {
      lassign [lindex [lindex $clusters $i] 0] sx sy
      if { abs($x - $sx) + abs($y - $sy) <= [ord::microns_to_dbu $reach] } {
        lset clusters $i [concat [lindex $clusters $i] [list $load]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend clusters [list $load]
    }
  }
  set inserted 0
  foreach cluster $clusters {
    set sx 0
    set sy 0
    set pins {}
    foreach load $cluster {
      lassign $load x y iterm
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set cx [expr { $sx / [llength $cluster] }]
    set cy [expr { $sy / [llength $cluster] }]
    set location [list [ord::dbu_to_microns [expr { ($dx + $cx) / 2 }]] [ord::dbu_to_microns [expr { ($dy + $cy) / 2 }]]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name clock_split_$index -net_name clock_split_net_$index
    # insert_buffer adds a number to the names it is given, so the new net
    # is found from a load
    set new_net [[lindex $cluster 0 2] getNet]
    if { $new_net == "NULL" || [$new_net getName] == $net_name } {
      utl::error FLW 994 "insert_buffer left the loads of $net_name on their net."
    }
    $new_net setSigType CLOCK
    utl::info FLW 995 "Clock net $net_name: [llength $pins] loads to [$new_net getName] at $location um."
    incr index
    incr inserted
  }
  return $inserted
}

proc clock_split { block tree_limit leaf_limit reach buffer_cell } {
  set index 0
  set inserted 0
  foreach feeds_buffers {1 0} limit [list $tree_limit $leaf_limit] {
    set loads [clock_split_loads $block $limit $feeds_buffers]
    dict for {net_name net_loads} $loads {
      incr inserted [clock_split_net $block $net_name $net_loads $reach $buffer_cell index]
    }
  }
  return $inserted
}
