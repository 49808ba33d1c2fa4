# ============================================================================
# eco.tcl
# Threshold swaps on the routed database
# ============================================================================

source flow/corners.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/6_final.odb
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc constraints/kyanite_me_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

read_spef -corner ss $results/6_final.spef
read_spef -corner ff $results/6_final.spef
report_corners $reports/6_2_eco.before.txt

# ----------------------------------------------------------------------------
# Setup and slew
# ----------------------------------------------------------------------------

# A cell and its twin of another threshold share footprint and pins, so a
# swap leaves every wire in place and needs no new routing. Each round
# takes the cells of every path within margin of setup to SLVT, and the
# driver of every pin within 5% of its slew limit. A flop is swapped only
# as such a driver, where a long scan hop gives it no buffer to swap
# (R22: 339 ps on a 106 um hop from an SDFHx1).
set db     [ord::get_db]
set margin 3.0

proc twin {inst from to} {
  global db
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$from $name] || [string match {ICG*} $name]} {
    return NULL
  }
  return [$db findMaster [string map [list _75t_$from _75t_$to] $name]]
}

proc is_flop {inst} {
  return [string match {*DF*} [[$inst getMaster] getName]]
}

proc swap {inst from to} {
  set master [twin $inst $from $to]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

set_max_transition 304 [current_design]

for {set round 1} {$round <= 4} {incr round} {
  set cells   [dict create]
  set drivers [dict create]

  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin  [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }

  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }

  set swapped 0
  dict for {name cell} $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_flop $inst]} {
      incr swapped [swap $inst L SL]
    }
  }
  dict for {name cell} $drivers {
    incr swapped [swap [sta::sta_to_db_inst $cell] L SL]
  }
  puts "setup round $round: [dict size $cells] cells on paths, [dict size $drivers] slew drivers, $swapped swapped"
  if {!$swapped} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# A path within margin of hold at FF gets one cell of its data path, the
# launching flop included, swapped one threshold slower (SLVT to LVT, LVT
# to RVT). A cell is taken only where setup through its output keeps 60 ps
# at SS and its output slew stays under 150 ps, so that the slower twin
# breaks neither.
set hold_margin 3.0

proc setup_room {cell} {
  set room 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin slew_max] > 150.0} {
      return 0.0
    }
    set path [lindex [find_timing_paths -path_delay max -scenes ss -through $pin] 0]
    if {[llength $path]} {
      set room [expr {min($room, [get_property $path slack])}]
    }
  }
  return $room
}

for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  set paths [find_timing_paths -path_delay min -scenes ff -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin]
  foreach path $paths {
    set endpoint [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    foreach point [lreverse [get_property $path points]] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell] || [get_full_name $cell] eq $endpoint} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set slower [expr {[twin $inst SL L] ne "NULL" ? "SL L" : "L R"}]
      if {[twin $inst {*}$slower] eq "NULL" || [setup_room $cell] < 60.0} {
        continue
      }
      incr swapped [swap $inst {*}$slower]
      break
    }
  }
  puts "hold round $round: [llength $paths] paths within $hold_margin ps, $swapped swapped"
  if {!$swapped} {
    break
  }
}

write_db $results/6_2_eco.odb

set_max_transition 320 [current_design]

report_corners $reports/6_2_eco.timing.txt
report_check_types -max_slew -violators > $reports/6_2_eco.slew.txt
