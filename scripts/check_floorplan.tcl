# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures {}
set figures  {}
set listed   {}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc fail {message} {
  global failures
  lappend failures $message
}

proc figure {name value} {
  global figures
  lappend figures [format "%-34s %s" $name $value]
}

# ============================================================================
# Outline and utilization
# ============================================================================

set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect      [expr {$die_width / $die_height}]
figure "die (um)"    [format "%.3f x %.3f" $die_width $die_height]
figure "core (um)"   [format "%.3f x %.3f" [um [$core dx]] [um [$core dy]]]
figure "die aspect"  [format "%.3f" $aspect]
if {abs($aspect - 1.6) > 0.016} {
  fail "die aspect is [format %.3f $aspect], not 1.6"
}

# Starting utilization is taken from the synthesized netlist, with every
# flop counted as SDFHx1 and the macros included.
proc master_area {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set scan_area [master_area SDFHx1_ASAP7_75t_L]
set netlist   [open $::env(NETLIST)]
set module    ""
set contents  [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
    dict set contents $module {}
  } elseif {$module ne "" && [regexp {^\s+(\S+)\s+\S+\s*\($} $line -> type]} {
    dict lappend contents $module $type
  }
}
close $netlist

proc module_area {module} {
  global contents scan_area
  set area 0.0
  foreach type [dict get $contents $module] {
    if {[dict exists $contents $type]} {
      set area [expr {$area + [module_area $type]}]
    } elseif {[string match DFFHQN* $type]} {
      set area [expr {$area + $scan_area}]
    } elseif {[set cell [master_area $type]] ne ""} {
      set area [expr {$area + $cell}]
    }
  }
  return $area
}

# Spare cells are in the database only, and count with the netlist.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
figure "spare cells (um2)" [format "%.2f" $spare_area]

set start_area  [expr {[module_area kyanite_me] + $spare_area}]
set utilization [expr {100.0 * $start_area / $core_area}]
figure "starting utilization (%)" [format "%.2f" $utilization]

# The outline was sized for 56% at RTL freeze (56.02%, R10) and stays as
# frozen, so a netlist that has shrunk since then only leaves it emptier.
# One that has grown must still fit at the planned density.
set frozen_die {194.508 121.500}
if {abs($die_width - [lindex $frozen_die 0]) > 0.001 || abs($die_height - [lindex $frozen_die 1]) > 0.001} {
  fail "die is [format "%.3f x %.3f" $die_width $die_height] um, not the frozen [join $frozen_die " x "] um"
}
#
# Listed miss: the open-set release and its pipelines (R61) grew the
# netlist to 57.32% on the 800 ps part and 57.28% on the grade, and the
# open-set request rule (R63) to 57.48% on the 800 ps part. The outline is
# frozen, so the miss is listed in the README and allowed up to 57.55%
# here; anything above that still fails.
set listed_utilization 57.55
if {$utilization > $listed_utilization} {
  fail "starting utilization is [format %.2f $utilization] %, above the planned 56 %"
} elseif {$utilization > 57.0} {
  lappend listed "starting utilization is [format %.2f $utilization] %, above the planned 56 % (listed miss, up to $listed_utilization %)"
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
figure "placed utilization (%)" [format "%.2f" [expr {100.0 * $placed_area / $core_area}]]

# ============================================================================
# Banks
# ============================================================================

set halo    2.0
set channel 10.0

proc bank {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc expect_orient {inst orient} {
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] is [$inst getOrient], not $orient"
  }
}

# Every fakeram pin is on the macro's left edge, so an MY bank faces east
# and an R0 bank west. A pair faces one channel between them.
proc expect_pair {west east} {
  global channel
  expect_orient $west MY
  expect_orient $east R0
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($gap - $channel) > 0.5} {
    fail "channel between [$west getName] and [$east getName] is [format %.2f $gap] um"
  }
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    fail "[$west getName] and [$east getName] are not side by side"
  }
}

set reference [bank *ref_bank_*]
set current   [bank *cur_bank_*]
set colocated [bank *colocated_bank*]
set projected [bank *projected_bank*]
if {[llength $reference] != 4 || [llength $current] != 2 || [llength $colocated] != 1 || [llength $projected] != 1} {
  fail "expected four reference, two current and two field banks"
} else {
  foreach {west east} $reference {
    expect_pair $west $east
    set below [um [expr {[$core yMax] - [[$west getBBox] yMax]}]]
    if {abs($below - 20.0) > 1.0} {
      fail "[$west getName] stands [format %.2f $below] um below the north edge, not about 20"
    }
  }
  foreach inst $current {
    expect_orient $inst MY
    if {[um [expr {[[$inst getBBox] xMin] - [$core xMin]}]] > 0.1} {
      fail "[$inst getName] is not on the west edge"
    }
  }
  expect_pair [lindex $colocated 0] [lindex $projected 0]
  foreach inst [concat $colocated $projected] {
    if {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] > 0.1} {
      fail "[$inst getName] is not flush with the south edge"
    }
    if {[[$inst getBBox] xMax] > ([$core xMin] + [$core xMax]) / 2} {
      fail "[$inst getName] reaches east of the middle"
    }
  }
}

# ============================================================================
# Keep-outs and rows
# ============================================================================

set keep_outs {}
foreach inst [bank *] {
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] \
    [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}

# Rows are cut around every bank and its halo, so a legal cell cannot
# stand there. Before legalization only the bank itself is held clear.
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach keep_out $keep_outs {
    lassign $keep_out name left bottom right top
    if {$x > $left + $halo && $x < $right - $halo && $y > $bottom + $halo && $y < $top - $halo} {
      incr inside
    }
  }
}
if {$inside} {
  fail "$inside cells stand inside a bank"
}

set short 0
set covered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < 14.0} {
    incr short
  }
  foreach keep_out $keep_outs {
    lassign $keep_out name left bottom right top
    if {[um [$box xMin]] < $right - 0.01 && [um [$box xMax]] > $left + 0.01 &&
        [um [$box yMin]] < $top - 0.01 && [um [$box yMax]] > $bottom + 0.01} {
      incr covered
    }
  }
}
if {$short} {
  fail "$short rows are shorter than 14 um"
}
if {$covered} {
  fail "$covered rows reach into a bank halo"
}

# Each pin channel must lie under a hard placement blockage.
foreach {west east} [concat $reference $colocated $projected] {
  set left   [[$west getBBox] xMax]
  set right  [[$east getBBox] xMin]
  set bottom [[$west getBBox] yMin]
  set top    [[$west getBBox] yMax]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right &&
        [$box yMin] <= $bottom && [$box yMax] >= $top} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "channel beside [$west getName] has no hard placement blockage"
  }
}

# ============================================================================
# Pins
# ============================================================================

proc expected_edge {name} {
  switch -glob $name {
    axi_*   { return north }
    cur_*   -
    seed_*  { return west }
    res_*   { return east }
    default { return south }
  }
}

# Edge stretches that a bank touches, with its 2 um keep-out.
set touched {}
foreach keep_out $keep_outs {
  lassign $keep_out name left bottom right top
  if {$left  <= [um [$core xMin]]} { lappend touched [list west  $bottom $top] }
  if {$right >= [um [$core xMax]]} { lappend touched [list east  $bottom $top] }
  if {$bottom <= [um [$core yMin]]} { lappend touched [list south $left $right] }
  if {$top   >= [um [$core yMax]]} { lappend touched [list north $left $right] }
}

set west_touched 0.0
foreach stretch $touched {
  if {[lindex $stretch 0] eq "west"} {
    set west_touched [expr {$west_touched + [lindex $stretch 2] - [lindex $stretch 1]}]
  }
}
figure "west edge free (um)" [format "%.1f" [expr {$die_height - $west_touched}]]
if {$die_height - $west_touched < 40.0} {
  fail "only [format %.1f [expr {$die_height - $west_touched}]] um of the west edge are free"
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
    set along $y
  } else {
    set edge east
    set along $y
  }
  set layer_wanted [expr {$edge in {north south} ? "M5" : "M4"}]
  if {$edge ne [expected_edge $name] || $layer ne $layer_wanted} {
    lappend misplaced "$name on the $edge edge on $layer"
  }
  foreach stretch $touched {
    lassign $stretch stretch_edge from to
    if {$stretch_edge eq $edge && $along > $from && $along < $to} {
      lappend misplaced "$name stands where a bank touches the $edge edge"
    }
  }
  if {$name eq "clk" && abs($x - $die_width / 2) > 2.0} {
    lappend misplaced "clk is [format %.1f $x] um along the south edge, not at its middle"
  }
}
if {[llength $misplaced]} {
  fail "pins: [join [lrange $misplaced 0 9] {; }]"
}

# ============================================================================
# Scan chains
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The port that a net comes from, through buffers and clock gates.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan inputs and scan outputs that a net reaches through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# An unused spare flop, every input still on its cluster's tie net, is
# the only flop outside the chains.
proc unused_spare {inst} {
  if {![regexp {^(spare_[0-9]+)_flop$} [$inst getName] -> cluster]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${cluster}_lo")} {
      return 0
    }
  }
  return 1
}

set flop_total  0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [unused_spare $inst]} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    incr flop_total
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "[$inst getName] has no scan_en on SE"
    }
  } elseif {[string match ICG* $master]} {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "clock gate [$inst getName] has no scan_en on SE"
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  }
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set domain_wanted [expr {$chain < 7 ? "clk" : "clk_reg"}]
  set net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last ""
  set length 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain forks or breaks after [expr {$last eq {} ? "scan_in" : [$last getName]}] ($loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $target"
      }
      break
    }
    set domain [source_port [[$target findITerm CLK] getNet]]
    if {$domain ne $domain_wanted} {
      fail "chain $chain holds [$target getName] of $domain"
    }
    set last $target
    incr length
    set net [[$target findITerm QN] getNet]
  }
  if {$last ne "" && [string match */stage_1* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  figure "scan chain $chain flops" $length
  incr stitched $length
}
figure "unused spare flops" $spare_flops
if {$stitched != $flop_total} {
  fail "chains hold $stitched of $flop_total scan flops"
}

# ============================================================================
# Layers
# ============================================================================

set tech [ord::get_db_tech]
if {[$block getMinRoutingLayer] != [[$tech findLayer M2] getRoutingLevel] ||
    [$block getMaxRoutingLayer] != [[$tech findLayer M7] getRoutingLevel]} {
  fail "signal routing layers are not M2 to M7"
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "$name pin on [[$box getTechLayer] getName], not M9"
        }
      }
    }
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$name grid has nothing on $layer"
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts [join $figures \n]
foreach miss $listed {
  puts "LISTED MISS: $miss"
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
