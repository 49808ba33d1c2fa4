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
# Swaps
# ----------------------------------------------------------------------------

# An LVT cell and its SLVT twin share footprint and pins, so swapping one
# for the other leaves every wire in place and needs no new routing. The
# routed database missed setup by 6.8 ps on 15 endpoints and slew by up to
# 29 ps on 29 pins. Each round swaps the cells of every path within
# margin of setup, and the driver of every pin over its slew limit.
set db     [ord::get_db]
set margin 3.0

proc slvt_twin {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [string match {DFF*} $name] || [string match {SDF*} $name] || [string match {ICG*} $name]} {
    return NULL
  }
  return [$db findMaster [string map {_75t_L _75t_SL} $name]]
}

proc swap {inst} {
  set twin [slvt_twin $inst]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

set block [ord::get_db_block]
for {set round 1} {$round <= 4} {incr round} {
  set cells [dict create]

  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin  [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        dict set cells [get_full_name $cell] 1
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
        dict set cells [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }

  set swapped 0
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      incr swapped [swap $inst]
    }
  }
  puts "round $round: [dict size $cells] cells on failing paths and pins, $swapped swapped"
  if {!$swapped} {
    break
  }
}

write_db $results/6_2_eco.odb

report_corners $reports/6_2_eco.timing.txt
report_check_types -max_slew -violators > $reports/6_2_eco.slew.txt
