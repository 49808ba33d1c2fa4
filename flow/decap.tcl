# ============================================================================
# decap.tcl
# Decap cells where the switched charge is highest
# ============================================================================

source flow/load.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/4_cts.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Hot bins
# ----------------------------------------------------------------------------

# A 5 um bin is hot when SAD array cells are most of its cells, or when
# it lies within 3 um of a bank. A gap is also hot within 1.5 um of a
# clock tree buffer or gate, in its row or the rows next to it.
set bin          5.0
set bank_reach   3.0
set clock_reach  1.5

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc bin_of {x y} {
  global bin
  return [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
}

# Clock gates, tree buffers by name at any level of the hierarchy, and
# every cell that drives a clock net.
proc clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]] ||
      [regexp {^clk(buf|dly|load|inv)} [lindex [split [$inst getName] /] end]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set hot  {}
set clock_boxes {}
set sad  {}
set rest {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    lappend banks [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set key [bin_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[clock_cell $inst]} {
    lappend clock_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[string match u_sad_array/* [$inst getName]]} {
    dict incr sad $key
  } else {
    dict incr rest $key
  }
}
dict for {key count} $sad {
  if {![dict exists $hot $key] && $count > [expr {[dict exists $rest $key] ? [dict get $rest $key] : 0}]} {
    dict set hot $key array
  }
}
foreach bank $banks {
  lassign $bank x0 y0 x1 y1
  for {set x [expr {$x0 - $bank_reach}]} {$x <= $x1 + $bank_reach} {set x [expr {$x + $bin / 2}]} {
    foreach y [list [expr {$y0 - $bank_reach}] [expr {$y1 + $bank_reach}]] {
      if {![dict exists $hot [bin_of $x $y]]} {
        dict set hot [bin_of $x $y] bank
      }
    }
  }
  for {set y [expr {$y0 - $bank_reach}]} {$y <= $y1 + $bank_reach} {set y [expr {$y + $bin / 2}]} {
    foreach x [list [expr {$x0 - $bank_reach}] [expr {$x1 + $bank_reach}]] {
      if {![dict exists $hot [bin_of $x $y]]} {
        dict set hot [bin_of $x $y] bank
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Free sites by row
# ----------------------------------------------------------------------------

# Placed cells and macros, with their halos, are the occupied spans.
set occupied {}
foreach inst [$block getInsts] {
  set box  [$inst getBBox]
  set x0   [$box xMin]
  set x1   [$box xMax]
  set y0   [$box yMin]
  set y1   [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  lappend occupied [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A row that a bank cuts is two segments at the same height, so rows are
# kept by segment and each span is clipped to the segments it meets.
set rows  {}
set at_y  {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key "[$box yMin]:[$box xMin]"
  dict set rows $key [list $row [$box yMin] [$box xMin] [$box xMax] {}]
  dict lappend at_y [$box yMin] $key
}
set row_box    [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set row_base   [lindex [lsort -integer [dict keys $at_y]] 0]
foreach span $occupied {
  lassign $span x0 y0 x1 y1
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last  [expr {($y1 - $row_base - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    set row_y [expr {$row_base + $index * $row_height}]
    if {![dict exists $at_y $row_y]} {
      continue
    }
    foreach key [dict get $at_y $row_y] {
      set entry [dict get $rows $key]
      lassign $entry row y segment_x0 segment_x1 spans
      if {$x0 < $segment_x1 && $x1 > $segment_x0} {
        lappend spans [list [expr {max($x0, $segment_x0)}] [expr {min($x1, $segment_x1)}]]
        dict set rows $key [lreplace $entry 4 4 $spans]
      }
    }
  }
}

set clock_spans {}
set reach [expr {round($clock_reach * $dbu)}]
foreach box $clock_boxes {
  lassign $box x0 y0 x1 y1
  set index [expr {($y0 - $row_base) / $row_height}]
  foreach near [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    dict lappend clock_spans [expr {$row_base + $near * $row_height}] [list [expr {$x0 - $reach}] [expr {$x1 + $reach}]]
  }
}

# ----------------------------------------------------------------------------
# Decap in hot bins
# ----------------------------------------------------------------------------

# Half of every hot gap takes decap, from the gap's middle, and the rest
# stays free for repair buffers and later fixes.
set sizes {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2} {
  set master [$db findMaster ${name}_ASAP7_75t_L]
  lappend sizes [list $master [$master getWidth]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set min_gap    [expr {2 * [lindex $sizes end 1]}]
set share      0.5

proc row_gaps {key} {
  global rows
  lassign [dict get $rows $key] row row_y row_x0 row_x1 spans
  set cursor $row_x0
  set gaps   {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $cursor} {
      lappend gaps [list $cursor $x0]
    }
    set cursor [expr {max($cursor, $x1)}]
  }
  if {$row_x1 > $cursor} {
    lappend gaps [list $cursor $row_x1]
  }
  return $gaps
}

# Room for a repair buffer: distance from each flop to the nearest free
# span that holds a BUFx2, on 2 um bins.
proc buffer_room {} {
  global rows block dbu row_height
  set width [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth]
  set step  [expr {2 * $dbu}]
  set free  {}
  foreach key [dict keys $rows] {
    set row_y [lindex [dict get $rows $key] 1]
    foreach gap [row_gaps $key] {
      lassign $gap x0 x1
      if {$x1 - $x0 >= $width} {
        for {set x $x0} {$x < $x1} {incr x $step} {
          dict set free [list [expr {$x / $step}] [expr {$row_y / $step}]] 1
        }
      }
    }
  }
  set distances {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set bin_x [expr {$x / $step}]
    set bin_y [expr {$y / $step}]
    set found -1
    for {set ring 0} {$ring <= 10 && $found < 0} {incr ring} {
      for {set dx -$ring} {$dx <= $ring && $found < 0} {incr dx} {
        set dy [expr {$ring - abs($dx)}]
        foreach sy [lsort -unique [list $dy [expr {-$dy}]]] {
          if {[dict exists $free [list [expr {$bin_x + $dx}] [expr {$bin_y + $sy}]]]} {
            set found $ring
          }
        }
      }
    }
    lappend distances [expr {$found < 0 ? 22.0 : $found * 2.0}]
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  return [list $count [lindex $distances [expr {int(ceil(0.95 * $count)) - 1}]] [lindex $distances end]]
}

set room_before [buffer_room]

set placed     0
set decap_area 0.0
set by_kind    {clock 0 array 0 bank 0}
set by_size    {}
set segments 0
foreach key [lsort -dictionary [dict keys $rows]] {
  lassign [dict get $rows $key] row row_y
  set orient [$row getOrient]
  incr segments
  foreach gap [row_gaps $key] {
    lassign $gap x0 x1
    if {$x1 - $x0 < $min_gap} {
      continue
    }
    set kind ""
    if {[dict exists $clock_spans $row_y]} {
      foreach span [dict get $clock_spans $row_y] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
          set kind clock
          break
        }
      }
    }
    set bin_key [bin_of [um [expr {($x0 + $x1) / 2}]] [um [expr {$row_y + $row_height / 2}]]]
    if {$kind eq "" && [dict exists $hot $bin_key]} {
      set kind [dict get $hot $bin_key]
    }
    if {$kind eq ""} {
      continue
    }
    set budget [expr {int(($x1 - $x0) * $share)}]
    set x      [expr {$x0 + ((($x1 - $x0 - $budget) / 2) / $site_width) * $site_width}]
    set start  $x
    foreach size $sizes {
      lassign $size master width
      while {$width <= $budget} {
        set inst [odb::dbInst_create $block $master decap_$placed]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        set x      [expr {$x + $width}]
        set budget [expr {$budget - $width}]
        set decap_area [expr {$decap_area + [um $width] * [um $row_height]}]
        dict incr by_kind $kind
        dict incr by_size [$master getName]
        incr placed
      }
    }
    if {$x > $start} {
      set entry [dict get $rows $key]
      dict set rows $key [lreplace $entry 4 4 [concat [lindex $entry 4] [list [list $start $x]]]]
    }
  }
}

set room_after [buffer_room]

global_connect
check_placement -verbose

set report [open $reports/4_2_decap.txt w]
puts $report [format "decap cells %d, area %.2f um2" $placed $decap_area]
puts $report [format "row segments %d, hot bins %d of %.0f um, clock cells %d" $segments [dict size $hot] $bin [llength $clock_boxes]]
dict for {kind count} $by_kind {
  puts $report [format "  %-6s %6d cells" $kind $count]
}
dict for {name count} $by_size {
  puts $report [format "  %-22s %6d" $name $count]
}
puts $report "room for a BUFx2 next to the flops (um, 2 um bins, 22 for none within 20 um):"
puts $report [format "  %-14s %6s %8s %8s" "" flops p95 max]
puts $report [format "  %-14s %6d %8.1f %8.1f" "before decap" {*}$room_before]
puts $report [format "  %-14s %6d %8.1f %8.1f" "after decap" {*}$room_after]
close $report
puts "decap: $placed cells, [format %.2f $decap_area] um2"

write_db $results/4_2_decap.odb
