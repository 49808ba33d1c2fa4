# ============================================================================
# hold_reach.tcl
# Hold buffers at a macro's pins, within the spare plan's reach
# ============================================================================

# Hold repair puts its buffers at the load pin. On the grade, those on the
# projected bank's write data stood at the bank's pins, 20.3 to 22.5 um from
# a spare cluster, and took the 95th percentile of the banks' group to
# 21.7 um against the plan's 20 um (R51, R52). Each hold buffer that drives
# a macro's input pin is moved in a straight line toward its nearest spare
# cluster until it is $reach um (Manhattan) from the cluster's buffer; the
# caller legalizes. A hold buffer's delay comes from its cell, and the few
# micrometres of wire that it leaves behind at the pin add to that delay.
proc pull_macro_hold_buffers {reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set spares {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_buf$} [$inst getName]]} {
      set box [$inst getBBox]
      lappend spares [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $spares]} {
    error "hold reach: no spare cluster in the database"
  }

  set limit [expr {$reach * $dbu}]
  set seen  0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match hold* [lindex [split [$inst getName] /] end]]} {
      continue
    }
    set drives_macro 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
          set drives_macro 1
        }
      }
    }
    if {!$drives_macro} {
      continue
    }
    incr seen

    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance 1e18
    foreach spare $spares {
      lassign $spare spare_x spare_y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $spare
      }
    }
    if {$best_distance <= $limit} {
      continue
    }
    lassign $best spare_x spare_y
    set share [expr {($best_distance - $limit) / double($best_distance)}]
    set new_x [expr {round($x + ($spare_x - $x) * $share)}]
    set new_y [expr {round($y + ($spare_y - $y) * $share)}]
    $inst setLocation [expr {$new_x - ($x - [$box xMin])}] [expr {$new_y - ($y - [$box yMin])}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "hold reach: %d hold buffers drive a macro pin, %d moved to within %.1f um of a spare cluster" $seen $moved $reach]
}
