# ============================================================================
# far_flops.tcl
# Flops placed far from the driver of their D pin
# ============================================================================

if {![info exists ::env(CHECK_DB)]} {
  puts "FAR FLOPS FAIL: no database given in CHECK_DB"
  exit 1
}
if {![file exists $::env(CHECK_DB)]} {
  puts "FAR FLOPS FAIL: no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set far_limit  60.0
set near_limit 30.0

# ----------------------------------------------------------------------------
# Register group of a flop
# ----------------------------------------------------------------------------

# The SAD array is one module, so its lanes and stages are known only from
# the register names. Other units are grouped by register name.
proc register_group {name} {
  set name [string map {\\ ""} $name]
  set unit [lindex [split $name /] 0]
  set register [join [lrange [split $name /] 1 end] /]
  if {$unit eq $name} {
    set unit top
    set register $name
  }
  regsub {\$_.*$} $register "" register
  if {$unit eq "u_sad_array"} {
    if {[regexp {^g_lane\[(\d+)\]\.(e\d)_} $register -> lane stage]} {
      return [list $unit "lane $lane $stage"]
    }
    if {[regexp {^g_lane\[(\d+)\]\.} $register -> lane]} {
      return [list $unit "lane $lane control"]
    }
    if {[regexp {^g_group\[(\d+)\]\.(e\d)_} $register -> group stage]} {
      return [list $unit "group $group $stage"]
    }
    if {[regexp {^(e\d|skid)_} $register -> stage]} {
      return [list $unit $stage]
    }
    return [list $unit control]
  }
  regsub {\[\d+\]$} $register "" register
  regsub -all {\[\d+\]} $register {[*]} register
  return [list $unit $register]
}

# ----------------------------------------------------------------------------
# Distance from each D pin's driver
# ----------------------------------------------------------------------------

# Manhattan distance from the driving output pin, or port, to the D pin
set distances {}
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [$data getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$data getAvgXY] found flop_x flop_y

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
      set driver [[$iterm getInst] getName]
      set driver_master [[[$iterm getInst] getMaster] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver_x [$box xCenter]
    set driver_y [$box yCenter]
    set driver [$bterm getName]
    set driver_master port
  }
  if {$driver eq ""} {
    continue
  }

  set distance [expr {(abs($flop_x - $driver_x) + abs($flop_y - $driver_y)) / double($dbu)}]
  lappend distances [list $distance [$inst getName] \
    [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}] \
    $driver $driver_master [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
}

if {[llength $distances] == 0} {
  puts "FAR FLOPS FAIL: no flop with a driven D pin in $::env(CHECK_DB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Counts by unit and register group
# ----------------------------------------------------------------------------

set units  [dict create]
set groups [dict create]
set far  0
set near 0
foreach entry $distances {
  lassign $entry distance name
  lassign [register_group $name] unit group
  foreach table {units groups} key [list [list $unit] [list $unit $group]] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [list 0 0 0]
    }
    lassign [dict get [set $table] $key] flops far_count near_count
    incr flops
    if {$distance >= $far_limit} {
      incr far_count
    } elseif {$distance >= $near_limit} {
      incr near_count
    }
    dict set $table $key [list $flops $far_count $near_count]
  }
  if {$distance >= $far_limit} {
    incr far
  } elseif {$distance >= $near_limit} {
    incr near
  }
}

puts [format "%-36s %8d" "flops" [llength $distances]]
puts [format "%-36s %8d" "at 60 um or more" $far]
puts [format "%-36s %8d" "at 30 to 60 um" $near]

puts ""
puts [format "%-36s %8s %8s %8s" unit flops ">=60" "30-60"]
foreach key [lsort -dictionary [dict keys $units]] {
  puts [format "%-36s %8d %8d %8d" {*}$key {*}[dict get $units $key]]
}

# Groups without a far or near flop are left out, except in the SAD array.
puts ""
puts [format "%-36s %8s %8s %8s" group flops ">=60" "30-60"]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $key] flops far_count near_count
  if {[lindex $key 0] eq "u_sad_array" || $far_count + $near_count > 0} {
    puts [format "%-36s %8d %8d %8d" [join $key " "] $flops $far_count $near_count]
  }
}

# ----------------------------------------------------------------------------
# Worst flops
# ----------------------------------------------------------------------------

puts ""
puts [format "%8s  %-44s %15s  %-28s %15s" um flop at driver at]
foreach entry [lrange [lsort -real -decreasing -index 0 $distances] 0 19] {
  lassign $entry distance name flop_x flop_y driver driver_master driver_x driver_y
  regsub {_ASAP7.*$} $driver_master "" driver_master
  puts [format "%8.1f  %-44s (%5.1f, %5.1f)  %-28s (%5.1f, %5.1f)" $distance \
    [string map {\\ ""} $name] $flop_x $flop_y "$driver_master [string map {\\ ""} $driver]" $driver_x $driver_y]
}
