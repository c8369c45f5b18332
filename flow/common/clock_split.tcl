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

# With mixed = 1 and feeds_buffers = 0, a net that drives buffers as well
# as registers has its register pins judged too: in run 45 the leaf net of
# stream 1's receive FIFO entry 3 drove a split buffer and six registers 45
# to 60 um away, and was left out of both passes (84.7 ps at TT).
proc clock_split_loads { block limit feeds_buffers { mixed 0 } } {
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
    if { $driver == "NULL" || ($has_buffer_load != $feeds_buffers && !($mixed && !$feeds_buffers))
         || ![regexp {^(clkbuf_|clock_split_|clock_last_)} [[$driver getInst] getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load_name [[$iterm getInst] getName]
      if { $mixed && !$feeds_buffers && [regexp {^(clkbuf_|clock_split_|clock_last_)} $load_name] } {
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

proc clock_split_net { block net_name loads reach buffer_cell index_name { prefix clock_split } { sibling 0 } } {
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
    # A sibling stands at the cluster's centre, since its input comes from
    # the level above, beside the net's driver.
    if { $sibling } {
      set location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    } else {
      set location [list [ord::dbu_to_microns [expr { ($dx + $cx) / 2 }]] [ord::dbu_to_microns [expr { ($dy + $cy) / 2 }]]]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    # insert_buffer adds a number to the names it is given, so the new net
    # is found from a load
    set new_net [[lindex $cluster 0 2] getNet]
    if { $new_net == "NULL" || [$new_net getName] == $net_name } {
      utl::error FLW 994 "insert_buffer left the loads of $net_name on their net."
    }
    $new_net setSigType CLOCK
    if { $sibling } {
      set buffer [[$new_net getFirstOutput] getInst]
      if { [clock_split_sibling $block $buffer] == "NULL" } {
        utl::error FLW 801 "The driver of $net_name is not a buffer: no sibling for [$buffer getName]."
      }
    }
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

# A split buffer made a sibling of the buffer it hangs from
# A buffer inserted on a net puts one more stage in front of the loads that
# it takes, so they are clocked later than the loads left behind: in run 45,
# 37 to 41 ps at FF, and the scan paths from unsplit to split registers
# missed hold by up to 20.7 ps. clock_split_sibling moves the input of a
# split buffer from its driver's output net to that driver's own input net,
# so that its loads keep their stage count. Returns the input net, or NULL
# where the driver is not a buffer.
proc clock_split_sibling { block buffer } {
  set input [$buffer findITerm A]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return NULL
  }
  set driver_input [[$driver getInst] findITerm A]
  if { $driver_input == "NULL" || [$driver_input getNet] == "NULL" } {
    return NULL
  }
  set parent [$driver_input getNet]
  $input disconnect
  $input connect $parent
  utl::info FLW 802 "[$buffer getName]: input from [$net getName] to [$parent getName]."
  return $parent
}

# A split taken back: the loads of each split buffer on the net go back to
# it, and the buffer and its net are removed. Returns the number of buffers.
proc clock_unsplit { block net } {
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match clock_split_* [$inst getName]] || [[$iterm getMTerm] getName] != "A" } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads 0
    foreach load [$output getITerms] {
      if { [$load getInst] == $inst } {
        continue
      }
      $load disconnect
      $load connect $net
      incr loads
    }
    utl::info FLW 803 "[$inst getName] removed: $loads loads back on [$net getName]."
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}
