# ============================================================================
# spares.tcl
# Spare cell clusters after global placement
# ============================================================================

source flow/load.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/3_2_scan_stitch.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Three rows of about 2.4 um each, the flop first.
set cluster_rows {
  {flop SDFHx1  nand2_0 NAND2x1  nand2_1 NAND2x1  nor2_0 NOR2x1  nor2_1 NOR2x1}
  {aoi21 AOI21x1  oai21 OAI21x1  aoi22 AOI22x1  oai22 OAI22x1  inv_0 INVx2}
  {xor2 XOR2x1  ao22 AO22x1  inv_1 INVx2  buf BUFx6f  tiehi TIEHIx1  tielo TIELOx1}
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# Control units get clusters on a finer pitch than the SAD array, the
# projection and the intake. A tile takes a cluster where its own class
# fills at least a sixth of it, at the cell of that class nearest to the
# class's centre of area in the tile.
set control_units {u_fetch u_select u_seq u_result u_regs u_reg_bridge}
set pitch         {control 15.0 datapath 21.0}
set tile_share    0.16
set merge_reach   8.0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {![string match */* $name]} {
    continue
  }
  set unit  [lindex [split $name /] 0]
  set class [expr {$unit in $control_units ? "control" : "datapath"}]
  set box   [$inst getBBox]
  set x     [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  set y     [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  set area  [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set step  [dict get $pitch $class]
  set key   [list $class [expr {int(($x - [um [$core xMin]]) / $step)}] [expr {int(($y - [um [$core yMin]]) / $step)}]]
  dict lappend tiles $key [list $x $y $area]
}

set sites {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set class [lindex $key 0]
  set step  [dict get $pitch $class]
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach cell [dict get $tiles $key] {
    lassign $cell x y area
    set total [expr {$total + $area}]
    set sum_x [expr {$sum_x + $x * $area}]
    set sum_y [expr {$sum_y + $y * $area}]
  }
  if {$total < $tile_share * $step * $step} {
    continue
  }
  set centre_x [expr {$sum_x / $total}]
  set centre_y [expr {$sum_y / $total}]
  set best 1e9
  foreach cell [dict get $tiles $key] {
    lassign $cell x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best} {
      set best $distance
      set site [list $class $x $y]
    }
  }
  lappend sites $site
}

# A datapath cluster next to a control cluster adds nothing.
set kept {}
foreach site $sites {
  lassign $site class x y
  set near 0
  if {$class eq "datapath"} {
    foreach other $sites {
      lassign $other other_class other_x other_y
      if {$other_class eq "control" && abs($x - $other_x) + abs($y - $other_y) < $merge_reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    lappend kept $site
  }
}
set sites $kept

# Cells that the tiles leave far from every cluster, mostly where a unit
# straddles tile edges, get clusters of their own: the farthest cell first,
# at the centre of the uncovered cells of its class around it, until every
# group of at least ten such cells is covered. Control cells are covered
# to 12 um, 2 um inside the spare reach check's 14 um, since legalization,
# repair and the tree move cells after this stage: with a cover of 14 um,
# the grade's u_reg_bridge cells along the core's bottom edge came to lie
# 14 to 16 um from a cluster, and its 95th percentile to 14.1 um (R57).
set cover {control 12.0 datapath 22.0}
set cells {}
dict for {key members} $tiles {
  foreach cell $members {
    lappend cells [list [lindex $key 0] {*}$cell]
  }
}
proc nearest_site {x y} {
  global sites
  set best 1e9
  foreach site $sites {
    set best [expr {min($best, abs($x - [lindex $site 1]) + abs($y - [lindex $site 2]))}]
  }
  return $best
}
set distance {}
foreach cell $cells {
  lassign $cell class x y
  lappend distance [nearest_site $x $y]
}
set skipped {}
for {set added 0} {$added < 40} {incr added} {
  set worst -1
  set worst_gap 0.0
  for {set i 0} {$i < [llength $cells]} {incr i} {
    set class [lindex $cells $i 0]
    set gap   [expr {[lindex $distance $i] - [dict get $cover $class]}]
    if {$gap > $worst_gap && $i ni $skipped} {
      set worst_gap $gap
      set worst $i
    }
  }
  if {$worst < 0} {
    break
  }
  lassign [lindex $cells $worst] class far_x far_y
  set reach [dict get $cover $class]
  set group {}
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] other_class x y
    if {$other_class eq $class && [lindex $distance $i] > $reach && abs($x - $far_x) + abs($y - $far_y) <= $reach} {
      lappend group $i
    }
  }
  if {[llength $group] < 10} {
    lappend skipped {*}$group
    incr added -1
    continue
  }
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach i $group {
    lassign [lindex $cells $i] other_class x y area
    set total [expr {$total + $area}]
    set sum_x [expr {$sum_x + $x * $area}]
    set sum_y [expr {$sum_y + $y * $area}]
  }
  set centre_x [expr {$sum_x / $total}]
  set centre_y [expr {$sum_y / $total}]
  set best 1e9
  foreach i $group {
    lassign [lindex $cells $i] other_class x y
    if {abs($x - $centre_x) + abs($y - $centre_y) < $best} {
      set best [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      set site [list $class $x $y]
    }
  }
  lappend sites $site
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] other_class x y
    set gap [expr {abs($x - [lindex $site 1]) + abs($y - [lindex $site 2])}]
    if {$gap < [lindex $distance $i]} {
      lset distance $i $gap
    }
  }
}
set sites [lsort -real -index 1 [lsort -real -index 2 $sites]]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every input, the flop's clock, data and scan pins included, is tied low
# by the cluster's own tie cell. The flop stays off the tree and the
# chains, and has no dont_touch, which stops the tree builder (ODB-0370).
set row_height 0.27
set report [open $reports/3_2_spares.txt w]
puts $report [format "%-8s %-9s %9s %9s" cluster class x y]

set index 0
set spare_area 0.0
foreach site $sites {
  lassign $site class centre_x centre_y
  set cluster [format "spare_%02d" $index]
  set tie_net [odb::dbNet_create $block ${cluster}_lo]
  $tie_net setSigType SIGNAL
  set members {}

  set row 0
  foreach cells $cluster_rows {
    set width 0.0
    foreach {kind cell} $cells {
      set width [expr {$width + [um [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]]}]
    }
    set x [expr {$centre_x - $width / 2.0}]
    set y [expr {$centre_y + ($row - 1) * $row_height}]
    foreach {kind cell} $cells {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst   [odb::dbInst_create $block $master ${cluster}_$kind]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [um [$master getWidth]]}]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      lappend members $kind $inst
    }
    incr row
  }

  foreach {kind inst} $members {
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $tie_net
    } elseif {$kind ne "tiehi"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
  }

  puts $report [format "%-8s %-9s %9.2f %9.2f" $cluster $class $centre_x $centre_y]
  incr index
}

set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts $report [format "clusters %d, spare area %.2f um2, %.2f %% of %.2f um2 of standard cells" \
  $index $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]
close $report
puts "spares: $index clusters, [format %.2f $spare_area] um2"

# Global connection skips dont_touch cells, so it comes first.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

write_db $results/3_2_spares.odb
