# ============================================================================
# route_eco.tcl
# Buffers on the weak long nets of failing setup paths, on the routed database
# ============================================================================

# The grade's global-route stage repairs no setup (grt.tcl), and the
# threshold stage swaps cells without touching a wire. R58's grade came out
# of detailed routing with one endpoint at -27.0 ps at SS, from
# u_sad_array/g_lane[7].e5_quad[11] to g_lane[7].e6_row[11], whose last
# gate, an AOI211x1 at (108, 47.5) um, drives the 82 um (Manhattan) wire
# to the flop at (164, 74) um with 272 ps of slew; the threshold stage
# took it to -6.8 ps and no further, every cell on it being SLVT already.
# R57 read the same path at +14.1 ps, on the same placement, with 1.8 fF
# less on that wire and its capture clock gate one threshold slower.
#
# This stage reads the filled routed database and its parasitics and, for
# each endpoint whose setup at SS is negative, finds the output pin on its
# path with the slowest slew. Where that slew is over $slew_limit ps, a
# buffer next to the driver takes over every load of the net, so that the
# weak gate drives a short wire and the buffer the long one. The fill is
# taken out, the new cells are legalized with every other cell locked, the
# fill is put back, the touched nets are routed again by the incremental
# global and detailed routers, and everything else keeps its wires. The
# database is written before it is extracted, since extraction drops the
# router's patches; a first trial that extracted in the session before
# routing, on the database before fill, left the router with over a
# million markers. With no such endpoint, the database and its parasitics
# pass on as read.

source flow/corners.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage   6_1_route_eco

read_db $results/6_final.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc constraints/kyanite_me_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

read_spef -corner ss $results/6_final.spef
read_spef -corner ff $results/6_final.spef
report_corners $reports/$stage.before.txt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set slew_limit  150.0
set buffer_cell BUFx4f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Nets to buffer
# ----------------------------------------------------------------------------

# Each path's points are read before any edit, since an edit frees the
# paths that find_timing_paths returned (R33).
set plan {}
set report [open $reports/$stage.txt w]
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack    [get_property $path slack]
  set worst      {}
  set worst_slew $slew_limit
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || ![llength [get_cells -quiet -of_objects $pin]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst      [get_full_name $pin]
    }
  }
  if {![llength $worst]} {
    puts $report [format "%-60s %8.1f ps  no output over %.0f ps of slew, left" $endpoint $slack $slew_limit]
    continue
  }
  if {![dict exists $plan $worst]} {
    dict set plan $worst [list $endpoint $slack $worst_slew]
    puts $report [format "%-60s %8.1f ps  %s at %.1f ps of slew gets a buffer" $endpoint $slack $worst $worst_slew]
  }
}
puts "route eco: [dict size $plan] nets to buffer"

if {![dict size $plan]} {
  close $report
  write_db $results/$stage.odb
  file copy -force $results/6_final.spef $results/$stage.spef
  exit
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

set touched {}
set added   {}
set index   0
dict for {driver entry} $plan {
  set pin   [get_pins $driver]
  set net   [get_nets -of_objects $pin]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads $load
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend touched [$iterm getNet]
  # insert_buffer appends a number to the names that it is given, and
  # returns the new instance.
  set buffer [sta::sta_to_db_inst [insert_buffer \
    -buffer_cell $buffer_cell \
    -load_pins   $loads \
    -location    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name route_eco_buf$index \
    -net_name    route_eco_net$index]]
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $buffer_cell} {
    error "route eco: no $buffer_cell was inserted for $driver"
  }
  lappend added $buffer
  lappend touched [[$buffer findITerm Y] getNet]
  puts $report [format "%s (%s) drives the %d loads of %s" [$buffer getName] $buffer_cell [llength $loads] $driver]
  incr index
}
global_connect

# Only the new buffers move: every other cell is locked while the placer
# legalizes them, and gets its status back afterwards.
set statuses {}
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set statuses [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
foreach buffer $added {
  set box [$buffer getBBox]
  puts $report [format "%s placed at (%.2f, %.2f) um" [$buffer getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
filler_placement {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
}
check_placement -verbose
global_connect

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

# The tree's root nets carry a double-spacing rule, which the router reads
# back from the database at their pin accesses and then reroutes those
# clock nets (R38). The rule is lifted for the route, which changes no
# metal, and set again afterwards.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled_nets $net $rule
    $net setNonDefaultRule NULL
  }
}

proc find_pin_net {spec} {
  set inst  [[ord::get_db_block] findInst [file dirname $spec]]
  if {$inst eq "NULL"} {
    error "route eco: no instance [file dirname $spec]"
  }
  set iterm [$inst findITerm [file tail $spec]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "route eco: pin $spec is not on a net"
  }
  return [$iterm getNet]
}

# A detailed route on a routed block can stop with DRT-1231 on a pin of a
# net that the ECO never touched. Such nets lose their wires too, and the
# router runs again.
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"]
  if {![llength $pins] || $attempt == 5} {
    error "route eco: detailed_route failed: $message"
  }
  foreach {match pin} $pins {
    set net [find_pin_net $pin]
    puts "DRT-1231 on $pin: wire of [$net getName] destroyed"
    destroy_wire $net
  }
}
foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}

for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $reports/$stage.antenna.txt]} {
    break
  }
  repair_antennas
  detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
}

close $report
write_db $results/$stage.odb

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$stage.spef
read_spef -corner ss $results/$stage.spef
read_spef -corner ff $results/$stage.spef
report_corners $reports/$stage.timing.txt
