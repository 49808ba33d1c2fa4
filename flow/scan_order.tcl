# ============================================================================
# scan_order.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================================

# Sourced by cts.tcl once the trees are balanced. Chains were stitched by
# location before the tree existed, so neighbours in a chain often sit on
# different clock gates, whose arrivals differ by up to 20 ps after
# balancing. Each such shift path needed hold buffers. Each chain keeps its
# flops and its two end flops, and its inner flops are regrouped so that
# flops on one clock leaf net follow each other.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# Scan input pins reached from a net through buffers.
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "scan chain $index forks after [llength $flops] flops"
    }
    set inst [[lindex $loads 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

proc clock_leaf {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "[$inst getName] has no clock driver"
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------

# Leaves follow the mean position of their flops in the old order, so a
# chain keeps its course over the die. Inside a leaf the next flop is the
# nearest one to the last.
set leaf_changes 0
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [trace_chain $chain]
  set count [llength $flops]
  if {$count < 3} {
    error "scan chain $chain has $count flops"
  }
  set head [lindex $flops 0]
  set tail [lindex $flops end]

  set leaves {}
  set index 0
  foreach inst [lrange $flops 1 end-1] {
    incr index
    dict lappend leaves [clock_leaf $inst] [list $inst $index]
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend ranked [list $leaf [expr {$sum / double([llength $members])}]]
  }

  set order [list $head]
  foreach entry [lsort -real -index 1 $ranked] {
    set pending {}
    foreach member [dict get $leaves [lindex $entry 0]] {
      lappend pending [lindex $member 0]
    }
    while {[llength $pending]} {
      lassign [[lindex $order end] getLocation] last_x last_y
      set best 0
      set best_dist -1
      for {set i 0} {$i < [llength $pending]} {incr i} {
        lassign [[lindex $pending $i] getLocation] x y
        set dist [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_dist < 0 || $dist < $best_dist} {
          set best $i
          set best_dist $dist
        }
      }
      lappend order [lindex $pending $best]
      set pending [lreplace $pending $best $best]
    }
  }
  lappend order $tail

  set before 0
  set after  0
  for {set i 1} {$i < $count} {incr i} {
    if {[clock_leaf [lindex $flops $i]] ne [clock_leaf [lindex $flops [expr {$i - 1}]]]} {
      incr before
    }
    if {[clock_leaf [lindex $order $i]] ne [clock_leaf [lindex $order [expr {$i - 1}]]]} {
      incr after
    }
  }

  # Every inner link is cut before any is made, since a flop's output net
  # may still hold the scan input that its new successor had.
  foreach inst [lrange $flops 1 end] {
    [$inst findITerm SI] disconnect
  }
  for {set i 1} {$i < $count} {incr i} {
    [[lindex $order $i] findITerm SI] connect [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
  }
  if {[llength [trace_chain $chain]] != $count} {
    error "scan chain $chain lost flops in reordering"
  }
  puts [format "scan chain %d: %5d flops, leaf changes %5d before, %4d after" $chain $count $before $after]
  incr leaf_changes $after
}

# ----------------------------------------------------------------------------
# Unloaded buffers
# ----------------------------------------------------------------------------

# Buffers that only fed a scan input before the reorder drive nothing now.
# Spare buffers drive nothing either, and keep their dont_touch.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}
