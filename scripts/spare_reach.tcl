# ============================================================================
# spare_reach.tcl
# Distance from logic cells to complete spare clusters
# ============================================================================

# Fails when a cluster lost a cell or changed one, or when the farthest or
# the 95th-percentile logic cell of a unit lies beyond the plan's reach of
# a complete cluster.
# SPARE_REMOVE lists clusters to leave out, to see the check fail.

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cluster_kinds {
  flop SDFHx1  nand2_0 NAND2x1  nand2_1 NAND2x1  nor2_0 NOR2x1  nor2_1 NOR2x1
  aoi21 AOI21x1  oai21 OAI21x1  aoi22 AOI22x1  oai22 OAI22x1  inv_0 INVx2
  xor2 XOR2x1  ao22 AO22x1  inv_1 INVx2  buf BUFx6f  tiehi TIEHIx1  tielo TIELOx1
}

# Reach in um (Manhattan): farthest cell, and 95th percentile of units of
# 100 cells or more. Repair buffers beside the banks and the reset
# synchronizers form one group.
set control_units {u_fetch u_select u_seq u_result u_regs u_reg_bridge}
set reach         {control {20.0 14.0} datapath {30.0 20.0}}

set removed  [expr {[info exists ::env(SPARE_REMOVE)] ? $::env(SPARE_REMOVE) : ""}]
set failures {}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Complete clusters
# ----------------------------------------------------------------------------

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_(.+)$} [$inst getName] -> cluster kind]} {
    dict set clusters $cluster $kind $inst
  }
}
if {![dict size $clusters]} {
  puts "spare reach: no spare cells in $::env(CHECK_DB)"
  exit 1
}

# A cluster is intact while every cell of the plan is there with its
# master, and complete while it still holds an unused cell of every kind,
# one whose inputs are all on the cluster's tie net. A fix that uses one of
# two inverters leaves its cluster complete.
set complete {}
set unused_inputs 0
dict for {cluster members} $clusters {
  set unused {}
  foreach {kind cell} $cluster_kinds {
    if {![dict exists $members $kind]} {
      lappend failures "$cluster has lost its $kind"
      continue
    }
    set inst   [dict get $members $kind]
    set master [[$inst getMaster] getName]
    if {$master ne "${cell}_ASAP7_75t_L"} {
      lappend failures "$cluster $kind is $master, not ${cell}_ASAP7_75t_L"
      continue
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
      lappend failures "$cluster $kind has lost its dont_touch"
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "${cluster}_lo"} {
          set tied 0
        } else {
          incr unused_inputs
        }
      }
    }
    if {$tied} {
      dict set unused $cell 1
    }
  }
  set whole 1
  foreach {kind cell} $cluster_kinds {
    if {![dict exists $unused $cell]} {
      set whole 0
    }
  }
  if {$whole && $cluster ni $removed} {
    lappend complete [list $cluster {*}[centre [dict get $members buf]]]
  }
}
puts [format "clusters %d, complete %d, left out by SPARE_REMOVE %d, tied inputs %d" \
  [dict size $clusters] [llength $complete] [llength $removed] $unused_inputs]

# ----------------------------------------------------------------------------
# Reach by unit
# ----------------------------------------------------------------------------

set distances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![string match u_*/* $name]} {
    continue
  }
  lassign [centre $inst] x y
  set best 1e9
  foreach entry $complete {
    lassign $entry cluster spare_x spare_y
    set best [expr {min($best, abs($x - $spare_x) + abs($y - $spare_y))}]
  }
  set unit [lindex [split $name /] 0]
  if {[string match *_bank* $unit] || [string match *_reset_sync $unit]} {
    set unit banks_and_resets
  }
  dict lappend distances $unit $best
}

puts [format "%-20s %-9s %7s %9s %9s %9s %9s" unit class cells "max um" "limit" "p95 um" "limit"]
foreach unit [lsort [dict keys $distances]] {
  set class  [expr {$unit in $control_units ? "control" : "datapath"}]
  lassign [dict get $reach $class] max_limit p95_limit
  set sorted [lsort -real [dict get $distances $unit]]
  set count  [llength $sorted]
  set max    [lindex $sorted end]
  set p95    [lindex $sorted [expr {int(ceil(0.95 * $count)) - 1}]]
  puts [format "%-20s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $unit $class $count $max $max_limit $p95 $p95_limit]
  if {$max > $max_limit} {
    lappend failures "$unit: farthest cell [format %.1f $max] um from a complete cluster, limit $max_limit um"
  }
  if {$count >= 100 && $p95 > $p95_limit} {
    lappend failures "$unit: 95th percentile [format %.1f $p95] um, limit $p95_limit um"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "spare reach: [expr {[llength $failures] ? "failed, [llength $failures] items" : "passed"}]"
exit [expr {[llength $failures] ? 1 : 0}]
