# ============================================================================
# metal_eco.tcl
# Metal-only ECO on the spare cells of a routed database
# ============================================================================

source flow/corners.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage   6_3_metal_eco

file mkdir $results $reports

read_db $::env(ECO_START_DB)
source $platform_dir/setRC.tcl
source flow/clock_groups.tcl
source $::env(ECO_GATES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

# Database names keep the netlist's escaped brackets, and names may come
# either way.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name in the database"
}

proc find_net {name} {
  set net [find_object Net $name]
  if {[net_driver $net] eq "NULL" && ![llength [$net getBTerms]]} {
    error "net $name has no driver"
  }
  return $net
}

proc find_pin_net {spec} {
  set inst  [find_object Inst [file dirname $spec]]
  set iterm [$inst findITerm [file tail $spec]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin $spec is not on a net"
  }
  return [$iterm getNet]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving pin"
}

proc location {object} {
  global dbu
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc inst_location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc census {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return [lsort -stride 2 -index 0 $counts]
}

# ----------------------------------------------------------------------------
# Base layers before the ECO
# ----------------------------------------------------------------------------

# A net's wire is known by its centre-line length on each layer and its
# count of each via, which the router's own splitting of a path leaves
# unchanged and a reroute changes.
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set key  {}
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last  {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        dict incr key $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      dict incr key [[$decoder getVia] getName]
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict incr key [[$decoder getTechVia] getName]
      set layer [[$decoder getLayer] getName]
    }
  }
  return [lsort -stride 2 -index 0 $key]
}

set wires_before {}
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_key $net]
}

set cells_before [census]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Spare pool
# ----------------------------------------------------------------------------

# A spare is free while no output of it is on a net. A cluster's TIELO
# drives its tie net, which a constant zero of the delta may join too, and
# its TIEHI is free while its output is open.
set free     {}
set clusters {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] match cluster kind]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict set clusters [$inst getName] $cluster
  if {$kind eq "tielo"} {
    dict set tie_nets $cluster [[$inst findITerm L] getNet]
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $master $inst
  }
}
dict for {master insts} $free {
  puts [format "free spares %-22s %4d" $master [llength $insts]]
}

# A cluster stays complete for the reach check while it holds a free cell
# of every kind.
proc cluster_free_count {cluster master} {
  global free clusters
  set count 0
  foreach inst [dict get $free $master] {
    if {[dict get $clusters [$inst getName]] eq $cluster} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Reach of the complete clusters
# ----------------------------------------------------------------------------

# A fix that takes the last free cell of a kind from a cluster leaves the
# logic around it to the next complete cluster, and the reach of Table
# 6.5.2 must hold after the fix as before it, as make spare-reach counts
# it. Each logic cell keeps its four nearest clusters, which is enough for
# the few clusters that a fix empties.
set reach_limits  {control {20.0 14.0} datapath {30.0 20.0}}
set control_units {u_fetch u_select u_seq u_result u_regs u_reg_bridge}

set cluster_centres {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_buf$} [$inst getName] match cluster]} {
    dict set cluster_centres $cluster [inst_location $inst]
  }
}

set reach_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![string match u_*/* $name]} {
    continue
  }
  set unit [lindex [split $name /] 0]
  if {[string match *_bank* $unit] || [string match *_reset_sync $unit]} {
    set unit banks_and_resets
  }
  set here [inst_location $inst]
  set nearest {}
  dict for {cluster centre} $cluster_centres {
    lappend nearest [list $cluster [distance $here $centre]]
  }
  dict lappend reach_cells $unit [lrange [lsort -real -index 1 $nearest] 0 3]
}

# Failures of the reach with the given clusters no longer complete
proc reach_failures {emptied} {
  global reach_cells reach_limits control_units reach_memo
  set key [lsort $emptied]
  if {[info exists reach_memo($key)]} {
    return $reach_memo($key)
  }
  set failures {}
  dict for {unit cells} $reach_cells {
    set class [expr {$unit in $control_units ? "control" : "datapath"}]
    lassign [dict get $reach_limits $class] max_limit p95_limit
    set distances {}
    foreach nearest $cells {
      set found 1e9
      foreach entry $nearest {
        if {[lindex $entry 0] ni $emptied} {
          set found [lindex $entry 1]
          break
        }
      }
      lappend distances $found
    }
    set sorted [lsort -real $distances]
    set count  [llength $sorted]
    if {[lindex $sorted end] > $max_limit} {
      lappend failures "$unit farthest [format %.1f [lindex $sorted end]] um"
    }
    if {$count >= 100 && [lindex $sorted [expr {int(ceil(0.95 * $count)) - 1}]] > $p95_limit} {
      lappend failures "$unit 95th percentile [format %.1f [lindex $sorted [expr {int(ceil(0.95 * $count)) - 1}]]] um"
    }
  }
  set reach_memo($key) $failures
  return $failures
}

set reach_before [reach_failures {}]
if {[llength $reach_before]} {
  error "the released database misses the reach already: $reach_before"
}

# Clusters that no longer hold a free cell of every kind
proc emptied_clusters {} {
  global free clusters
  set counts {}
  dict for {master insts} $free {
    foreach inst $insts {
      dict incr counts [dict get $clusters [$inst getName]],$master
    }
  }
  set emptied {}
  foreach cluster [lsort -unique [dict values $clusters]] {
    dict for {master insts} $free {
      if {![dict exists $counts $cluster,$master]} {
        lappend emptied $cluster
        break
      }
    }
  }
  return $emptied
}

# ----------------------------------------------------------------------------
# Routing usage
# ----------------------------------------------------------------------------

# Released wires on M2 to M5 are summed into bins of four global routing
# cells, by direction, each against the track capacity of that direction.
# A spare is then judged by the usage along the path of each of its nets,
# so that a spare a few um farther is preferred to one whose nets run
# along or across the dense rows of the SAD array.
set bin_size [expr {4 * 570}]
set die      [$block getDieArea]
set bins_x   [expr {[$die xMax] / $bin_size + 1}]
set bins_y   [expr {[$die yMax] / $bin_size + 1}]

set usage_layers {}
set capacity {horizontal 0.0 vertical 0.0}
foreach name {M2 M3 M4 M5} {
  set layer     [[ord::get_db_tech] findLayer $name]
  set direction [string tolower [$layer getDirection]]
  dict set usage_layers $name $direction
  dict set capacity $direction [expr {[dict get $capacity $direction] + double($bin_size) / [$layer getPitch] * $bin_size}]
}

array set used_length {}
proc add_length {key length} {
  global used_length
  set used_length($key) [expr {[info exists used_length($key)] ? $used_length($key) + $length : $length}]
}

proc add_segment {x1 y1 x2 y2} {
  global bin_size
  if {$x1 > $x2} { lassign [list $x2 $x1] x1 x2 }
  if {$y1 > $y2} { lassign [list $y2 $y1] y1 y2 }
  if {$y1 == $y2} {
    set row [expr {$y1 / $bin_size}]
    for {set column [expr {$x1 / $bin_size}]} {$column <= $x2 / $bin_size} {incr column} {
      set low  [expr {max($x1, $column * $bin_size)}]
      set high [expr {min($x2, ($column + 1) * $bin_size)}]
      if {$high > $low} {
        add_length horizontal,$column,$row [expr {$high - $low}]
      }
    }
  } else {
    set column [expr {$x1 / $bin_size}]
    for {set row [expr {$y1 / $bin_size}]} {$row <= $y2 / $bin_size} {incr row} {
      set low  [expr {max($y1, $row * $bin_size)}]
      set high [expr {min($y2, ($row + 1) * $bin_size)}]
      if {$high > $low} {
        add_length vertical,$column,$row [expr {$high - $low}]
      }
    }
  }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set layer ""
  set last  {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last  {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && [dict exists $usage_layers $layer]} {
        add_segment {*}$last {*}$point
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
}

proc bin_usage {direction column row} {
  global used_length capacity
  set key $direction,$column,$row
  return [expr {[info exists used_length($key)] ? $used_length($key) / [dict get $capacity $direction] : 0.0}]
}

# The cost of a path is its length in um, with each bin of a leg whose
# usage in the leg's direction is above 30% counted up to eight times over.
proc leg_cost {x1 y1 x2 y2} {
  global bin_size dbu
  set cost 0.0
  if {$y1 == $y2} {
    set row  [expr {int($y1 * $dbu) / $bin_size}]
    set low  [expr {int(min($x1, $x2) * $dbu) / $bin_size}]
    set high [expr {int(max($x1, $x2) * $dbu) / $bin_size}]
    for {set column $low} {$column <= $high} {incr column} {
      set cost [expr {$cost + 10.0 * max(0.0, [bin_usage horizontal $column $row] - 0.3)}]
    }
  } else {
    set column [expr {int($x1 * $dbu) / $bin_size}]
    set low    [expr {int(min($y1, $y2) * $dbu) / $bin_size}]
    set high   [expr {int(max($y1, $y2) * $dbu) / $bin_size}]
    for {set row $low} {$row <= $high} {incr row} {
      set cost [expr {$cost + 10.0 * max(0.0, [bin_usage vertical $column $row] - 0.3)}]
    }
  }
  return [expr {$cost * $bin_size / $dbu + abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc path_cost {a b} {
  lassign $a x1 y1
  lassign $b x2 y2
  set horizontal_first [expr {[leg_cost $x1 $y1 $x2 $y1] + [leg_cost $x2 $y1 $x2 $y2]}]
  set vertical_first   [expr {[leg_cost $x1 $y1 $x1 $y2] + [leg_cost $x1 $y2 $x2 $y2]}]
  return [expr {min($horizontal_first, $vertical_first)}]
}

set map [open $reports/$stage.usage.txt w]
puts $map "# usage of M2 to M5 tracks in bins of [expr {$bin_size / double($dbu)}] um, horizontal and vertical, row by row from the south"
for {set row 0} {$row < $bins_y} {incr row} {
  set line {}
  for {set column 0} {$column < $bins_x} {incr column} {
    lappend line [format %.2f/%.2f [bin_usage horizontal $column $row] [bin_usage vertical $column $row]]
  }
  puts $map [join $line " "]
}
close $map

# ----------------------------------------------------------------------------
# Delta ports
# ----------------------------------------------------------------------------

# A tree port takes its net or any copy of it behind buffers, whichever
# driver is nearest to the spare pin, since a buffered copy carries the
# same value.
proc buffer_copies {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set copy [[$inst findITerm Y] getNet]
        if {$copy ne "NULL" && $copy ni $nets} {
          lappend nets $copy
          lappend pending $copy
        }
      }
    }
  }
  return $nets
}

set port_kinds {}
set port_nets  {}
set anchors    {}
set replaced   {}
foreach port $eco_ports {
  lassign $port name direction kind target
  dict set port_kinds $name $kind
  switch $kind {
    pin {
      set net [find_pin_net $target]
      dict set port_nets $name [list $net]
      dict set anchors $name [list [location [driver_pin $net]]]
    }
    net {
      set net [find_net $target]
      dict set port_nets $name [list $net]
      dict set anchors $name [list [location [driver_pin $net]]]
    }
    tree {
      dict set port_nets $name [buffer_copies [find_net $target]]
      dict set anchors $name {}
    }
    replaces {
      set net   [find_net $target]
      set loads {}
      set points {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
          lappend points [location $iterm]
        }
      }
      if {[llength [$net getBTerms]]} {
        error "net $target reaches a port, and its loads cannot move"
      }
      dict set replaced $name [list $net $loads]
      dict set anchors $name $points
    }
    clock {
      if {$target ne "ungated"} {
        error "port $name asks for the $target leaf, and only ungated leaves of clk are carried out"
      }
      dict set anchors $name {}
    }
    default {
      error "port $name has an unknown kind $kind"
    }
  }
  puts [format "port %-18s %-8s %s" $name $kind $target]
}

# ----------------------------------------------------------------------------
# Spare assignment
# ----------------------------------------------------------------------------

# Each gate takes the free spare of its kind with the least distance to
# the pins that it joins: drivers of the nets it reads, loads of a net it
# replaces, and gates placed before it. Gates with the most known pins go
# first, and a second pass places every gate again against all the others.
set gate_nets {}
foreach gate $eco_gates {
  lassign $gate name master pins
  dict set gate_nets $name [dict values $pins]
}

proc gate_anchors {name {with_gates 1}} {
  global gate_nets anchors assigned
  set points {}
  foreach net [dict get $gate_nets $name] {
    if {[dict exists $anchors $net]} {
      lappend points {*}[dict get $anchors $net]
    }
    if {!$with_gates} {
      continue
    }
    dict for {other spare} $assigned {
      if {$other ne $name && $net in [dict get $gate_nets $other]} {
        lappend points [inst_location $spare]
      }
    }
  }
  return $points
}

proc best_spare {master points} {
  global free clusters
  set best ""
  set best_cost 0.0
  set emptied [emptied_clusters]
  foreach inst [dict get $free $master] {
    set here [inst_location $inst]
    set cost 0.0
    foreach point $points {
      set cost [expr {$cost + [path_cost $here $point]}]
    }

    # A spare that empties its cluster is taken only while the reach
    # holds without that cluster, and costs as much as 30 um of route, so
    # a fix gathers in few clusters.
    set cluster [dict get $clusters [$inst getName]]
    if {$cluster ni $emptied && [cluster_free_count $cluster $master] == 1} {
      if {[llength [reach_failures [concat $emptied $cluster]]]} {
        continue
      }
      set cost [expr {$cost + 30.0}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best      $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free spare $master is left that keeps the reach"
  }
  return $best
}

proc take_spare {name master} {
  global free assigned
  set spare [best_spare $master [gate_anchors $name]]
  set pool  [dict get $free $master]
  dict set free $master [lreplace $pool [lsearch $pool $spare] [lsearch $pool $spare]]
  dict set assigned $name $spare
}

# A constant zero of the delta joins the tie net of the cluster of each
# spare that reads it, so it takes no cell.
set masters   {}
set zero_nets {}
foreach gate $eco_gates {
  lassign $gate name master pins
  if {[string match TIELO* $master]} {
    lappend zero_nets [dict get $pins L]
    continue
  }
  if {![dict exists $free $master]} {
    error "gate $name is a $master, which no spare cluster holds"
  }
  dict set masters $name $master
}

set assigned {}
while {[dict size $assigned] < [dict size $masters]} {
  set next  ""
  set known 0
  dict for {name master} $masters {
    if {[dict exists $assigned $name]} {
      continue
    }
    set count [llength [gate_anchors $name]]
    if {$count > $known} {
      set next  $name
      set known $count
    }
  }
  if {$next eq ""} {
    error "gates [dict keys $masters] reach no pin of the database"
  }
  take_spare $next [dict get $masters $next]
}

dict for {name master} $masters {
  dict lappend free $master [dict get $assigned $name]
  dict unset assigned $name
  take_spare $name $master
}

set emptied [emptied_clusters]
set reach_after [reach_failures $emptied]
puts "clusters emptied by the fix: [llength $emptied] ([lsort $emptied]), reach misses: [llength $reach_after]"
if {[llength $reach_after]} {
  error "the fix leaves the reach missed: $reach_after"
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Ungated leaf nets of the register tree, each at the centre of its flops.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated_clock_net $net]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend points [location $iterm]
    }
  }
  if {[llength $points]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend leaves [list $net [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
if {![llength $leaves]} {
  error "no ungated leaf net found on the clk tree"
}

proc nearest_leaf {point} {
  global leaves
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set gap [distance $point [list $x $y]]
    if {$best eq "" || $gap < $best_gap} {
      set best     $net
      set best_gap $gap
    }
  }
  return $best
}

proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    if {[catch {driver_pin $net}]} {
      continue
    }
    set gap [distance $point [location [driver_pin $net]]]
    if {$best eq "" || $gap < $best_gap} {
      set best     $net
      set best_gap $gap
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

# ECO_PLAN_ONLY stops the stage once the spares are chosen and stitched,
# before any routing, to judge a choice in a minute.
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]
set_routing_layers -signal M2-M7 -clock M5-M7
if {!$plan_only} {
  global_route -start_incremental
}

# Spares and their tie nets are dont_touch, which bars every edit. The mark
# is lifted for the edits and set again on each of them afterwards.
set guarded {}
proc unguard {object} {
  global guarded
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend guarded $object
  }
}

set touched  {}
set new_nets {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ni $touched} {
    lappend touched $net
  }
}

proc gate_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    set net_name [expr {[string match eco_* $name] ? $name : "eco_$name"}]
    dict set new_nets $name [odb::dbNet_create $block [escaped $net_name]]
  }
  return [dict get $new_nets $name]
}

# Reach is the distance from a spare to the nearest and the farthest pin
# of the database that it joins, where it joins any.
set report [open $reports/$stage.spares.txt w]
puts $report [format "%-18s %-20s %-20s %8s %8s %8s %8s  %s" gate spare kind x y nearest farthest clock]

foreach gate $eco_gates {
  lassign $gate name master pins
  if {![dict exists $assigned $name]} {
    continue
  }
  set spare [dict get $assigned $name]
  set here  [inst_location $spare]
  set clock ""
  foreach {pin net_name} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    set kind [expr {[dict exists $port_kinds $net_name] ? [dict get $port_kinds $net_name] : ""}]
    if {$net_name in $zero_nets} {
      set target [dict get $tie_nets [dict get $clusters [$spare getName]]]
    } elseif {$kind eq "clock"} {
      set target [nearest_leaf $here]
      set clock  [$target getName]
    } elseif {[dict exists $port_nets $net_name]} {
      set target [nearest_net [dict get $port_nets $net_name] $here]
    } else {
      set target [gate_net $net_name]
    }
    unguard $spare
    unguard [$iterm getNet]
    unguard $target
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
    touch $target
  }

  set nearest  ""
  set farthest ""
  foreach point [gate_anchors $name 0] {
    set gap [distance $here $point]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
    if {$farthest eq "" || $gap > $farthest} {
      set farthest $gap
    }
  }
  if {$nearest ne ""} {
    set nearest  [format %.2f $nearest]
    set farthest [format %.2f $farthest]
  }
  puts $report [format "%-18s %-20s %-20s %8.2f %8.2f %8s %8s  %s" $name [$spare getName] $master {*}$here \
    $nearest $farthest $clock]
}
close $report
puts [read [open $reports/$stage.spares.txt]]

# The loads of a replaced net move to the net that the delta drives, or
# to the tie net of the cluster nearest to them where the delta drives a
# constant zero.
dict for {name entry} $replaced {
  lassign $entry net loads
  if {$name in $zero_nets} {
    set best ""
    dict for {cluster centre} $cluster_centres {
      set gap 0.0
      foreach iterm $loads {
        set gap [expr {$gap + [distance [location $iterm] $centre]}]
      }
      if {$best eq "" || $gap < $best_gap} {
        set best     $cluster
        set best_gap $gap
      }
    }
    set target [dict get $tie_nets $best]
  } else {
    set target [gate_net $name]
  }
  unguard $target
  unguard $net
  foreach iterm $loads {
    unguard [$iterm getInst]
    $iterm disconnect
    $iterm connect $target
  }
  touch $net
  touch $target
}

# ----------------------------------------------------------------------------
# Scan stitching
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
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {[string match SDFH* $kind] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      } elseif {[string match BUF* $kind]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

proc chain_lengths {} {
  set block [ord::get_db_block]
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      incr count
      set net [[[[lindex $loads 0] getInst] findITerm QN] getNet]
      if {$count > 20000} {
        error "scan chain $chain loops"
      }
    }
    set ends {}
    foreach copy [buffer_copies $net] {
      foreach bterm [$copy getBTerms] {
        lappend ends [$bterm getName]
      }
    }
    if {"scan_out\[$chain\]" ni $ends} {
      error "scan chain $chain does not reach its scan output after $count flops"
    }
    lappend lengths $count
  }
  return $lengths
}

set chains_before [chain_lengths]

# A used spare flop goes into the chain just ahead of the chained flop of
# its own clock leaf that stands nearest to it, so both links of the new
# flop stay between flops of one leaf, as section 5.3's ordering wants, and
# need no hold buffer.
set scan_enables [buffer_copies [find_net scan_en]]
set stitch_report {}
dict for {name spare} $assigned {
  if {![string match SDFH* [[$spare getMaster] getName]]} {
    continue
  }
  set here [inst_location $spare]
  set leaf [[$spare findITerm CLK] getNet]
  set next ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $spare || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in eq "NULL" || [string match spare_*_lo [$scan_in getName]]} {
      continue
    }
    set gap [distance $here [inst_location $inst]]
    if {$next eq "" || $gap < $next_gap} {
      set next     $inst
      set next_gap $gap
    }
  }
  if {$next eq ""} {
    error "no chained flop on [$leaf getName] for $name"
  }

  set chain_net [[$next findITerm SI] getNet]
  set output    [[$spare findITerm QN] getNet]
  set enable    [nearest_net $scan_enables $here]
  foreach object [list $spare $chain_net $output $enable [[$spare findITerm SI] getNet] [[$spare findITerm SE] getNet]] {
    unguard $object
  }
  foreach pin {SI SE} {
    touch [[$spare findITerm $pin] getNet]
    [$spare findITerm $pin] disconnect
  }
  [$spare findITerm SI] connect $chain_net
  [$spare findITerm SE] connect $enable
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  foreach net [list $chain_net $output $enable] {
    touch $net
  }
  lappend stitch_report [format "%-18s %-20s ahead of %-40s %6.2f um  SI from %s, SE from %s" \
    $name [$spare getName] [$next getName] $next_gap [$chain_net getName] [$enable getName]]
}

set chains_after [chain_lengths]
set report [open $reports/$stage.scan.txt w]
puts $report [format "%-6s %8s %8s" chain before after]
foreach chain {0 1 2 3 4 5 6 7} before $chains_before after $chains_after {
  puts $report [format "%-6s %8d %8d" $chain $before $after]
}
puts $report [format "%-6s %8d %8d" total [tcl::mathop::+ {*}$chains_before] [tcl::mathop::+ {*}$chains_after]]
puts $report ""
puts $report [join $stitch_report "\n"]
close $report
puts [read [open $reports/$stage.scan.txt]]

foreach object $guarded {
  $object setDoNotTouch 1
}

if {$plan_only} {
  exit
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

foreach net $touched {
  destroy_wire $net
}
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt

# The tree's root nets carry a double-spacing rule. Read back from the
# database, the router holds each of their pin accesses to it, and reads
# about 120 markers on M1 to M3 where a via or pin of such a net stands
# 18 to 36 nm from a rail (R38). It then reroutes those clock nets, which
# moved the bank clocks and took 1.2 ps of hold at FF in the first trial
# of this stage. The rule is lifted for the route, which changes no metal,
# and set again afterwards.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "double-spacing rule lifted from [expr {[llength $ruled_nets] / 2}] nets for the route"

# The rewired nets keep double spacing on M4 to M7 for the route instead,
# where the clock trunks run. R39's first route, with the rule lifted
# alone, laid two fetch nets 32 nm from an M6 trunk of clknet_1_1_0_clk.
# Its second, with the whole rule on the rewired nets, crowded M1 to M3 at
# their pins and rerouted 234 released nets, clock leaves among them.
create_ndr -name ECO_SPACING \
  -width   {M1 *1 M2 *1 M3 *1 M4 *1 M5 *1 M6 *1 M7 *1 M8 *1 M9 *1 Pad *1} \
  -spacing {M1 *1 M2 *1 M3 *1 M4 *2 M5 *2 M6 *2 M7 *2 M8 *1 M9 *1 Pad *1}
set eco_spacing [$block findNonDefaultRule ECO_SPACING]
foreach net $touched {
  $net setNonDefaultRule $eco_spacing
}

# A detailed route on a routed block can stop with DRT-1231 on a pin of a
# net that the ECO never touched. Such nets lose their wires too, and the
# router runs again. The router runs to its own end, and its passes are
# kept for the run record.
set route_log  $reports/$stage.passes.txt
set route_time [clock seconds]
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"]
  if {![llength $pins] || $attempt == 3} {
    error "detailed_route failed: $message"
  }
  foreach {match pin} $pins {
    set net [find_pin_net $pin]
    puts "DRT-1231 on $pin: wire of [$net getName] destroyed"
    destroy_wire $net
    touch $net
  }
}
set route_time [expr {[clock seconds] - $route_time}]
foreach net $touched {
  $net setNonDefaultRule NULL
}
foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}

set stream [open $route_log w]
puts $stream "detailed route: $route_time s on [ord::thread_count] threads"
foreach line [split $log "\n"] {
  if {[regexp {Start (\d+)(st|nd|rd|th) optimization iteration|Number of violations = \d+|DRT-0267|Complete \d+ unique inst patterns\.$} $line]} {
    puts $stream [string trim $line]
  }
}
close $stream
puts [read [open $route_log]]

# The stage ends with no marker of the router on any net.
set stream  [open $reports/$stage.drc.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  error "the router ended with $markers markers, listed in $reports/$stage.drc.rpt"
}
puts "router markers: 0"

# Every net whose wire changed is held to the rule's double spacing from
# the ruled nets, so lifting the rule hides no marker of the ECO's nets or
# of the neighbours that the router moved.
set rerouted_nets {}
foreach net [$block getNets] {
  if {![dict exists $wires_before [$net getName]] || [dict get $wires_before [$net getName]] ne [wire_key $net]} {
    lappend rerouted_nets $net
  }
}

# Metal rectangles of a wire: segments with their end extension, and the
# boxes of each via at its point
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last  {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set last  {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $last x1 y1
        lassign $point x2 y2
        lappend rects [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                                             [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING"} {
          lappend rects [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set layer [$decoder getLayer]
    }
  }
  return $rects
}

set ruled_bins {}
set ruled_names {}
foreach {net rule} $ruled_nets {
  lappend ruled_names [$net getName]
  foreach rect [wire_rects $net] {
    lassign $rect layer x1 y1 x2 y2
    for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
      for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
        dict lappend ruled_bins $layer,$bx,$by [list [$net getName] $x1 $y1 $x2 $y2]
      }
    }
  }
}

set close_pairs {}
foreach net $rerouted_nets {
  if {[$net getName] in $ruled_names} {
    lappend close_pairs "[$net getName] is a ruled net and was rerouted"
    continue
  }
  foreach rect [wire_rects $net] {
    lassign $rect layer x1 y1 x2 y2
    set spacing [expr {2 * [[[ord::get_db_tech] findLayer $layer] getSpacing]}]
    for {set bx [expr {($x1 - $spacing) / 1000}]} {$bx <= ($x2 + $spacing) / 1000} {incr bx} {
      for {set by [expr {($y1 - $spacing) / 1000}]} {$by <= ($y2 + $spacing) / 1000} {incr by} {
        if {![dict exists $ruled_bins $layer,$bx,$by]} {
          continue
        }
        foreach other [dict get $ruled_bins $layer,$bx,$by] {
          lassign $other name ox1 oy1 ox2 oy2
          set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
          set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
          if {hypot($dx, $dy) < $spacing} {
            lappend close_pairs [format "%s and %s on %s, %.0f nm apart near (%.2f, %.2f)" [$net getName] $name $layer \
              [expr {hypot($dx, $dy)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
          }
        }
      }
    }
  }
}
foreach net $rerouted_nets {
  if {[$net getSigType] eq "CLOCK" && $net ni $touched} {
    lappend close_pairs "[$net getName] is a clock net that the ECO did not rewire, and was rerouted"
  }
}
set close_pairs [lsort -unique $close_pairs]
set stream [open $reports/$stage.ruled_spacing.txt w]
puts $stream "rerouted nets: [llength $rerouted_nets], ruled nets: [llength $ruled_names]"
puts $stream "pairs within the double spacing of a ruled net: [llength $close_pairs]"
puts $stream [join $close_pairs "\n"]
close $stream
puts [read [open $reports/$stage.ruled_spacing.txt]]
if {[llength $close_pairs]} {
  write_db $results/$stage.failed.odb
  error "[llength $close_pairs] rerouted shapes stand within the double spacing of a ruled clock net"
}

set rerouted [llength $rerouted_nets]
check_antennas -report_file $reports/$stage.antenna.txt

# ----------------------------------------------------------------------------
# Base layers after the ECO
# ----------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] ||
      [dict get $placed_before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set cells_after [census]
if {$cells_after ne $cells_before || $moved} {
  error "base layers changed: [llength [$block getInsts]] instances, $moved moved or new"
}
puts "base layers unchanged: [llength [$block getInsts]] instances of [expr {[llength $cells_after] / 2}] masters"
puts "nets rerouted: $rerouted"

write_db $results/$stage.odb
write_verilog $results/$stage.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$stage.spef

set ::clock_tree_built 1
read_sdc constraints/kyanite_me_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef -corner ss $results/$stage.spef
read_spef -corner ff $results/$stage.spef

report_corners $reports/$stage.timing.txt

set eco_pins {}
dict for {name spare} $assigned {
  lappend eco_pins {*}[get_pins -of_objects [get_cells [escaped [$spare getName]]] -filter "direction == output"]
}
report_checks -path_delay max -scenes ss -through $eco_pins -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/$stage.setup_paths.txt
report_checks -path_delay min -scenes ff -through $eco_pins -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/$stage.hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/$stage.electrical.txt

# Setup at SS and hold at FF of each used spare flop, on its data input
# and on the scan input of the flop after it. The paths are written out
# with their clock paths, which give the flop's clock arrival.
proc worst_slack {side corner pins} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -to $pins]
  if {![llength $paths]} {
    error "no timed path ends at $pins"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set table [open $reports/$stage.flops.txt w]
puts $table [format "%-18s %-20s %10s %10s %10s %12s" gate spare "setup ss" "hold ff" "SI ff" "next SI ff"]
set paths $reports/$stage.flop_paths.txt
file delete $paths
dict for {name spare} $assigned {
  if {![string match SDFH* [[$spare getMaster] getName]]} {
    continue
  }
  set cell [escaped [$spare getName]]
  set data [get_pins $cell/D]
  set next {}
  foreach iterm [[[$spare findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next [get_pins [escaped [[$iterm getInst] getName]]/SI]
    }
  }
  puts $table [format "%-18s %-20s %10s %10s %10s %12s" $name [$spare getName] \
    [worst_slack max ss $data] [worst_slack min ff $data] [worst_slack min ff [get_pins $cell/SI]] [worst_slack min ff $next]]
  report_checks -path_delay max -scenes ss -to $data -format full_clock_expanded -digits 1 >> $paths
  report_checks -path_delay min -scenes ff -to $data -format full_clock_expanded -digits 1 >> $paths
  report_checks -path_delay min -scenes ff -to [get_pins $cell/SI] -format full_clock_expanded -digits 1 >> $paths
  report_checks -path_delay min -scenes ff -to $next -format full_clock_expanded -digits 1 >> $paths
}
close $table
puts [read [open $reports/$stage.flops.txt]]
