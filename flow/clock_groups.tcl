# ============================================================================
# clock_groups.tcl
# Clock balancing groups and their delay chains
# ============================================================================

# Database names keep the netlist's escaped brackets, so they serve as
# patterns as they are.
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# True when the net reaches the clk port through buffers alone, so a load
# on it is never gated.
proc ungated_clock_net {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Register and bank clock pins below a net, through buffers only.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isBlock] || [string match SDFH* [$master getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}


# Write data into the banks needs about 50 ps of hold, and with the banks
# clocked with their flops the tree's first build missed it by up to 48 ps
# on 466 write data pins (ref banks 32 to 48 ps, current banks 29 to 42,
# projected 14, co-located 32), while the same banks had 57 to 420 ps of
# setup slack at their inputs and over 200 ps on their outputs. Each bank is
# therefore clocked early by the offset below, which clears most of its hold
# buffers and costs only setup slack that it has. The co-located bank's
# address missed setup by 76 ps, so it keeps no offset.
set sram_offsets {
  u_ref_bank_*        50.0
  u_cur_bank_*        40.0
  u_projected_bank    30.0
  u_colocated_bank    0.0
}

proc sram_offset {bank} {
  global sram_offsets
  foreach {pattern offset} $sram_offsets {
    if {[string match $pattern/u_macro $bank]} {
      return $offset
    }
  }
  error "no clock offset given for $bank"
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# A chain of small SLVT buffers delays a group at its entry pin. Each one
# drives only the next, so it holds the slew, and one step is about 15 ps
# at SS, which leaves a group within 8 ps of its target.
set delay_cell BUFx2_ASAP7_75t_SL
set delay_step 15.0

# The chain ahead of an entry pin, nearest buffer first.
proc delay_chain {entry} {
  set chain {}
  set net [$entry getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match *clkdly* [$driver getName]]} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Brings every group's mean arrival within half a step of the target less
# its offset: early groups get buffers at their entry pin, late ones lose
# buffers of their chain. Parasitics are estimated from placement or from
# global routes, and the cells are legalized after each pass.
proc balance {groups target parasitics} {
  global delay_cell delay_step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -$parasitics
    set added   0
    set removed 0
    dict for {name group} $groups {
      lassign $group entry sinks offset
      if {$offset eq ""} {
        set offset 0.0
      }
      set count [expr {int(round(($target - $offset - [mean_arrival $sinks]) / $delay_step))}]
      for {set i 0} {$i < $count} {incr i} {
        lassign [$entry getAvgXY] found x y
        insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $entry] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clkdly -net_name clknet_dly
        incr added
      }
      if {$count < 0} {
        foreach buffer [lrange [delay_chain $entry] 0 [expr {-$count - 1}]] {
          set cell [get_cells [$buffer getName]]
          if {[llength $cell] != 1} {
            error "delay buffer [$buffer getName] not found by the timer"
          }
          remove_buffers $cell
          incr removed
        }
      }
    }
    puts [format "balancing to %.1f ps on %s, pass %d: %d buffers added, %d removed" \
      $target $parasitics $pass $added $removed]
    if {!$added && !$removed} {
      return
    }
    detailed_placement
  }
}

# ----------------------------------------------------------------------------
# Groups of a built tree
# ----------------------------------------------------------------------------

# Every balancing group of the built tree as name -> {entry sinks offset}:
# each clock gate (entered at its clock input), each leaf net of the
# ungated tree (at its driver's input) and each bank (at its own buffer).
proc built_clock_groups {} {
  set block  [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
      if {[llength $sinks]} {
        dict set groups [$inst getName] [list [$inst findITerm CLK] $sinks 0.0]
      }
    } elseif {[string match clkbuf_sram_* [$inst getName]] && ![string match clkbuf_sram_tap* [$inst getName]]} {
      set sinks [clock_sinks [[$inst findITerm Y] getNet]]
      set bank  [[[lindex $sinks 0] getInst] getName]
      dict set groups $bank [list [$inst findITerm A] $sinks [sram_offset $bank]]
    }
  }
  set split [$block findInst clkbuf_regs_0_clk]
  if {$split eq "NULL"} {
    error "no buffer clkbuf_regs_0_clk splits the registers from the clock gates"
  }
  set pending [list [[$split findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $iterm
      } elseif {[string match BUF* $master] && ![string match clkbuf_sram_* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $flops]} {
      set driver [net_driver $net]
      dict set groups [$driver getName] [list [$driver findITerm A] $flops 0.0]
    }
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Balancing on global routes
# ----------------------------------------------------------------------------

# Over R22's 1,439 groups, the placement estimate's arrivals differed from
# the routed extraction by -8.4 ps on average with a spread (one standard
# deviation) of 4.9 ps, and gated and ungated groups by 7.9 ps between
# them; the global routes' differed by -20.7 ps with a spread of 3.0 ps,
# and by 2.9 ps between the two kinds. The trees are therefore balanced
# once more on global routes: whole delay buffers first, and then in small
# steps by swapping chain buffers to a slower threshold, which keeps every
# cell and wire in place. On R22's placement (R24) a whole buffer moved its
# group by 15.3 ps (standard deviation 0.7 ps over 605 groups), and the
# groups left untouched moved by 0.1 ps; a swap from SLVT to LVT adds about
# 3 ps and one from LVT to RVT about 5 ps. A swap only slows a group, so
# the whole buffers leave every group at or before its target, and the
# swaps then bring it up.
set fine_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set fine_step  3.0

# A swap or an edit leaves the nets of the cells that it touched without
# parasitics until the estimator starts afresh; the timer then reads those
# nets as bare and the groups as early, and the next repair stops on them
# (EST-0104). The placement estimate clears them, and the global routes'
# then replace it wherever a route exists.
proc estimate_routed {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# The target is the latest group that has no delay buffer left to remove.
proc routed_target {groups} {
  set target 0.0
  dict for {name group} $groups {
    lassign $group entry sinks offset
    if {![llength [delay_chain $entry]]} {
      set target [expr {max($target, [mean_arrival $sinks] + $offset)}]
    }
  }
  return $target
}

# Whole buffers: run between global_route -start_incremental and
# -end_incremental, so the new and joined nets are routed again.
proc balance_coarse {groups target} {
  global delay_cell delay_step
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set added   0
  set removed 0

  # Every group is read before the first edit, as in balance_fine.
  set lateness {}
  dict for {name group} $groups {
    lassign $group entry sinks offset
    dict set lateness $name [expr {[mean_arrival $sinks] + $offset - $target}]
  }

  dict for {name group} $groups {
    lassign $group entry sinks offset
    set late  [dict get $lateness $name]
    set chain [llength [delay_chain $entry]]
    if {$late > 0} {
      # A group whose whole chain would go is left late by up to half a
      # buffer, since no swap could bring it up again.
      set count [expr {-int(ceil($late / $delay_step))}]
      if {-$count >= $chain} {
        set count [expr {-min($chain, int(round($late / $delay_step)))}]
      }
    } else {
      set count [expr {int(floor(-$late / $delay_step))}]
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [$entry getAvgXY] found x y
      insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $entry] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkdly -net_name clknet_dly
      incr added
    }
    if {$count < 0} {
      foreach buffer [lrange [delay_chain $entry] 0 [expr {-$count - 1}]] {
        remove_buffers [get_cells [$buffer getName]]
        incr removed
      }
    }
  }
  puts [format "balancing to %.1f ps on global routes: %d buffers added, %d removed" \
    $target $added $removed]
  return [expr {$added + $removed}]
}

# Threshold steps: a group early by more than half a step gets one chain
# buffer one threshold slower, SLVT to LVT before any LVT to RVT, the
# buffer farthest from the entry first, since the nearest drives the
# entry pin itself. A swap that leaves its group late by more than half a
# step is undone and the group left as it was: on R22's placement (R24)
# swaps without that rule left groups up to 22.1 ps late.
#
# replace_cell drops the parasitics of the nets on the swapped cell, and
# groups that share such a net read early until the next estimate (R29).
# Every group is therefore read before the first swap or undo of a pass.
proc balance_fine {groups target} {
  global fine_cells fine_step
  set frozen {}
  for {set pass 1} {$pass <= 8} {incr pass} {
    set early {}
    dict for {name group} $groups {
      lassign $group entry sinks offset
      if {![dict exists $frozen $name]} {
        dict set early $name [expr {$target - $offset - [mean_arrival $sinks]}]
      }
    }

    set swapped {}
    dict for {name group} $groups {
      lassign $group entry sinks offset
      if {![dict exists $early $name] || [dict get $early $name] <= $fine_step / 2} {
        continue
      }
      set chain [lreverse [delay_chain $entry]]
      foreach rung [lrange $fine_cells 0 end-1] {
        foreach buffer $chain {
          if {[[$buffer getMaster] getName] eq $rung} {
            set next [lindex $fine_cells [expr {[lsearch -exact $fine_cells $rung] + 1}]]
            replace_cell [get_cells [$buffer getName]] $next
            dict set swapped $name [list $buffer $rung]
            break
          }
        }
        if {[dict exists $swapped $name]} {
          break
        }
      }
    }
    estimate_routed

    set late {}
    dict for {name swap} $swapped {
      lassign [dict get $groups $name] entry sinks offset
      if {[mean_arrival $sinks] + $offset - $target > $fine_step / 2} {
        lappend late $name
      }
    }
    foreach name $late {
      lassign [dict get $swapped $name] buffer rung
      replace_cell [get_cells [$buffer getName]] $rung
      dict set frozen $name 1
    }
    if {[llength $late]} {
      estimate_routed
    }
    puts [format "balancing to %.1f ps on global routes, threshold pass %d: %d swaps, %d undone" \
      $target $pass [dict size $swapped] [llength $late]]
    if {![dict size $swapped]} {
      return
    }
  }
}

# Spread of the group means around the target, for the log.
proc report_balance {groups target label} {
  set low  1e9
  set high -1e9
  dict for {name group} $groups {
    lassign $group entry sinks offset
    set error [expr {[mean_arrival $sinks] + $offset - $target}]
    set low  [expr {min($low, $error)}]
    set high [expr {max($high, $error)}]
  }
  puts [format "%s: %d groups from %.1f to %+.1f ps around %.1f ps" \
    $label [dict size $groups] $low $high $target]
}
