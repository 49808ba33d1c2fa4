# ============================================================================
# router_markers.tcl
# Router's first-pass markers on a routed database
# ============================================================================

set_thread_count $::env(THREADS)

if {![file exists $::env(MARKER_DB)]} {
  puts "ROUTER MARKERS FAIL: no file $::env(MARKER_DB)"
  exit 1
}

read_db $::env(MARKER_DB)
set block  [ord::get_db_block]
set report $::env(MARKER_RPT)

# ----------------------------------------------------------------------------
# Clock nets and their rule
# ----------------------------------------------------------------------------

set clock_nets {}
set rule_nets  {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets $net
  }
}
puts "clock nets [dict size $clock_nets], with a non-default rule [llength $rule_nets]"

# MARKER_RULE=lift takes the rule off every routed net before the pass.
# The wires stay as they are, so the pass reads them at the LEF's spacing.
if {[info exists ::env(MARKER_RULE)] && $::env(MARKER_RULE) eq "lift"} {
  foreach net $rule_nets {
    $net setNonDefaultRule NULL
  }
  puts "rule lifted from [llength $rule_nets] nets"
}

# ----------------------------------------------------------------------------
# Wires before the pass
# ----------------------------------------------------------------------------

# Every wire and via shape of each net. The router writes the nets with a
# non-default rule back in another encoding even where their metal stays,
# so the shapes are compared rather than the wire's length and count.
proc wire_record {} {
  set record {}
  set iterator [odb::new_dbWirePathItr]
  set path     [odb::new_dbWirePath]
  set shape    [odb::new_dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes {}
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $iterator $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[odb::dbShape_isVia $box]} {
          set via [odb::dbShape_getTechVia $box]
          if {$via eq "NULL"} {
            set via [odb::dbShape_getVia $box]
          }
          set layer [$via getName]
        } else {
          set layer [[odb::dbShape_getTechLayer $box] getName]
        }
        lappend shapes [list $layer [odb::dbShape_xMin $box] [odb::dbShape_yMin $box] \
                                    [odb::dbShape_xMax $box] [odb::dbShape_yMax $box]]
      }
    }
    dict set record [$net getName] [lsort $shapes]
  }
  return $record
}

set before [wire_record]

# ----------------------------------------------------------------------------
# One router pass
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M5-M7

# -droute_end_iter 0 stops after the first pass, the one that the
# metal-only ECO reads its markers from.
set start [clock seconds]
detailed_route -output_drc $report -droute_end_iter 0 -verbose 1
puts "router pass: [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Wires after the pass
# ----------------------------------------------------------------------------

set after   [wire_record]
set changed {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  if {![dict exists $before $name] || ![dict exists $after $name]
      || [dict get $before $name] ne [dict get $after $name]} {
    lappend changed $name
  }
}
puts "nets whose metal changed in the pass: [llength $changed] of [dict size $before]"
foreach name $changed {
  set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
  puts "  changed $kind $name"
}

# ----------------------------------------------------------------------------
# Markers by rule, layer and net kind
# ----------------------------------------------------------------------------

proc source_kind {source} {
  global clock_nets
  lassign [split $source :] kind name
  if {$kind ne "net"} {
    return cell
  }
  if {$name in {VDD VSS}} {
    return rail
  }
  if {[dict exists $clock_nets $name]} {
    return clock
  }
  return signal
}

if {![file exists $report]} {
  puts "ROUTER MARKERS FAIL: the router wrote no report $report"
  exit 1
}
set stream [open $report]
set text   [read $stream]
close $stream

# The report can list a marker twice, so markers are counted once each.
set seen  {}
set tally {}
foreach {match rule sources box layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]+) on Layer (\S+)} $text] {
  set key [list $rule $sources $box $layer]
  if {[dict exists $seen $key]} {
    continue
  }
  dict set seen $key 1
  set kinds [lsort [lmap source $sources {source_kind $source}]]
  dict incr tally [format "%-24s %-6s %-18s" $rule $layer [join $kinds " / "]]
}

puts [format "%-24s %-6s %-18s %6s" rule layer nets count]
foreach key [lsort [dict keys $tally]] {
  puts [format "%s %6d" $key [dict get $tally $key]]
}
puts "markers: [dict size $seen]"
