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
  return [string map {[ \\[ ] \\]} $name]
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

set cells_before [census]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Spare pool
# ----------------------------------------------------------------------------

# A spare is free while no output of it is on a net. The ties feed their
# own cluster and are never taken.
set free {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_\d+_\w+$} [$inst getName]] || [string match TIE* $master]} {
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
  global free
  set best ""
  set best_cost 0.0
  foreach inst [dict get $free $master] {
    set here [inst_location $inst]
    set cost 0.0
    foreach point $points {
      set cost [expr {$cost + [distance $here $point]}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best      $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free spare $master is left"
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

set masters {}
foreach gate $eco_gates {
  lassign $gate name master pins
  if {![dict exists $free $master]} {
    error "gate $name is a $master, which no spare cluster holds"
  }
  dict set masters $name $master
}

set assigned {}
while {[dict size $assigned] < [llength $eco_gates]} {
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

set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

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
  set spare [dict get $assigned $name]
  set here  [inst_location $spare]
  set clock ""
  foreach {pin net_name} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    set kind [expr {[dict exists $port_kinds $net_name] ? [dict get $port_kinds $net_name] : ""}]
    if {$kind eq "clock"} {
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

# The loads of a replaced net move to the net that the delta drives.
dict for {name entry} $replaced {
  lassign $entry net loads
  set target [gate_net $name]
  unguard $net
  foreach iterm $loads {
    unguard [$iterm getInst]
    $iterm disconnect
    $iterm connect $target
  }
  touch $net
  touch $target
}

foreach object $guarded {
  $object setDoNotTouch 1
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

# The router leaves routed nets alone in its first passes and routes the
# nets without wires. On release 1.2's database, with one net rerouted,
# its first pass read 118 spacing markers, every one between a clock net
# and a supply rail and none near that net, its second pass cleared none,
# and each pass over the die took about 15 minutes on four threads. Each
# route therefore stops after two passes, since later ones would spend
# hours on released clock wires.
#
# A detailed route on a routed block can stop with DRT-1231 on a pin of a
# net that the ECO never touched. Such nets lose their wires too, and the
# router runs again.
proc route_pass {} {
  global reports stage touched
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter 1 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"]
    if {![llength $pins]} {
      error "detailed_route failed: $message"
    }
    foreach {match pin} $pins {
      set net [find_pin_net $pin]
      puts "DRT-1231 on $pin: wire of [$net getName] destroyed"
      destroy_wire $net
      if {$net ni $touched} {
        lappend touched $net
      }
    }
  }
  error "detailed_route still fails after three attempts"
}

# ECO nets among the router's markers
proc marked_nets {} {
  global reports stage touched
  set names {}
  foreach net $touched {
    dict set names [$net getName] $net
  }
  set stream [open $reports/$stage.drc.rpt]
  set marked {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    if {[dict exists $names $name] && [dict get $names $name] ni $marked} {
      lappend marked [dict get $names $name]
    }
  }
  close $stream
  return $marked
}

route_pass

# Two passes can leave markers, shorts among them, on ECO nets routed
# against the fixed released wires (two nets in R36's first route). Those
# nets lose their wires and are routed once more on their own.
set marked [marked_nets]
puts "ECO nets with markers: [llength $marked] ([lmap net $marked {$net getName}])"
if {[llength $marked]} {
  foreach net $marked {
    destroy_wire $net
  }
  route_pass
}
set marked [marked_nets]
puts "ECO nets with markers after routing: [llength $marked]"
set rerouted [llength $touched]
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
