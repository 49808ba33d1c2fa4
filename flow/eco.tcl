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
# Clock balance on extracted parasitics
# ----------------------------------------------------------------------------

# The trees are balanced on estimates up to global route, and R22's
# extraction differed from the global routes' estimate by 3.0 ps (one
# standard deviation) from group to group. A threshold swap keeps every
# wire, so the flop groups are balanced once more here, on the extracted
# parasitics: a group early on the latest group by more than half a step
# gets one of its own clock cells one threshold slower, its delay buffers
# first (farthest from its entry first), then its gate or leaf buffer. A
# swap that leaves its group late by more than half a step is undone and
# the group left as it was. The banks keep their offsets untouched.
source flow/clock_groups.tcl

set clock_rungs {SL L R}
set clock_step  3.0

proc clock_cells {group} {
  lassign $group entry sinks offset
  return [concat [lreverse [delay_chain $entry]] [list [$entry getInst]]]
}

proc slower_clock_twin {inst} {
  global clock_rungs
  set name [[$inst getMaster] getName]
  foreach from [lrange $clock_rungs 0 end-1] to [lrange $clock_rungs 1 end] {
    if {[string match *_ASAP7_75t_$from $name]} {
      return [[ord::get_db] findMaster [string map [list _75t_$from _75t_$to] $name]]
    }
  }
  return NULL
}

set flop_groups {}
dict for {name group} [built_clock_groups] {
  if {[lindex $group 2] == 0.0} {
    dict set flop_groups $name $group
  }
}
set clock_target 0.0
dict for {name group} $flop_groups {
  set clock_target [expr {max($clock_target, [mean_arrival [lindex $group 1]])}]
}
report_balance $flop_groups $clock_target "flop groups before clock swaps"

set frozen {}
for {set pass 1} {$pass <= 12} {incr pass} {
  set swapped {}
  dict for {name group} $flop_groups {
    if {[dict exists $frozen $name]} {
      continue
    }
    if {$clock_target - [mean_arrival [lindex $group 1]] <= $clock_step / 2} {
      continue
    }
    foreach inst [clock_cells $group] {
      set master [slower_clock_twin $inst]
      if {$master ne "NULL"} {
        dict set swapped $name [list $inst [$inst getMaster]]
        $inst swapMaster $master
        break
      }
    }
  }
  set undone 0
  dict for {name swap} $swapped {
    if {[mean_arrival [lindex [dict get $flop_groups $name] 1]] - $clock_target > $clock_step / 2} {
      lassign $swap inst master
      $inst swapMaster $master
      dict set frozen $name 1
      incr undone
    }
  }
  puts "clock round $pass: [dict size $swapped] swapped, $undone undone"
  if {![dict size $swapped]} {
    break
  }
}
report_balance $flop_groups $clock_target "flop groups after clock swaps"

# ----------------------------------------------------------------------------
# Mean clock arrival of the 750 ps grade
# ----------------------------------------------------------------------------

# Every port budget counts from the mean arrival of clk at the registers,
# and one chip tree serves both parts, so the grade's mean must stay
# within 5 ps of the 800 ps part's at each corner. The grade's tree,
# balanced to its own latest group, came 7.8 ps earlier at SS (R48). The
# grade takes the buffers of the tree's top levels, on every branch from
# the clk pin, one threshold slower, a level at a time, which moves every
# register and bank alike, until its mean at SS is within 2 ps of the
# 800 ps part's, which that part's run of this stage writes. A step that
# would pass it by more is undone. With release 1.3's 241.0 ps as its
# target, R58's grade came to 238.9 ps and its 800 ps part to 244.3 ps;
# steered to the 800 ps part's, R59's grade came to 245.7 ps.
set mean_file $results/6_2_eco.clk_mean_ss.txt
set reference_file build/flow/results/asap7/kyanite_me/base/6_2_eco.clk_mean_ss.txt
if {[info exists ::env(KME_GRADE)]} {
  if {![file exists $reference_file]} {
    error "no mean arrival of the 800 ps part in $reference_file: build its eco stage first"
  }
  set source [open $reference_file]
  set target_mean_ss [string trim [read $source]]
  close $source
  if {![string is double -strict $target_mean_ss]} {
    error "unreadable mean arrival '$target_mean_ss' in $reference_file"
  }

  set levels {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  for {set depth 1} {$depth <= 3} {incr depth} {
    set level {}
    set next  {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend level $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    lappend levels $level
    set nets $next
  }

  set mean [mean_clock_arrival clk ss]
  puts [format "mean arrival of clk at SS: %.1f ps, 800 ps part %.1f ps" $mean $target_mean_ss]
  foreach rung {{SL L} {L R}} {
    foreach level $levels {
      if {$mean >= $target_mean_ss - 2.0} {
        break
      }
      set swapped {}
      foreach inst $level {
        set master [[ord::get_db] findMaster [string map [list _75t_[lindex $rung 0] _75t_[lindex $rung 1]] [[$inst getMaster] getName]]]
        if {[string match *_75t_[lindex $rung 0] [[$inst getMaster] getName]] && $master ne "NULL"} {
          lappend swapped [list $inst [$inst getMaster]]
          $inst swapMaster $master
        }
      }
      set moved [mean_clock_arrival clk ss]
      if {$moved > $target_mean_ss + 2.0} {
        foreach entry $swapped {
          lassign $entry inst master
          $inst swapMaster $master
        }
        puts [format "%d top buffers to %s would give %.1f ps, undone" [llength $swapped] [lindex $rung 1] $moved]
        continue
      }
      set mean $moved
      puts [format "%d top buffers to %s: mean arrival of clk at SS %.1f ps" [llength $swapped] [lindex $rung 1] $mean]
    }
  }
  puts [format "mean arrival of clk: %.1f ps at SS, %.1f ps at FF" [mean_clock_arrival clk ss] [mean_clock_arrival clk ff]]

  # The port budgets count from the mean arrival, which the swaps above
  # moved, so the constraints are read again on the swapped tree, as
  # sign-off reads them on the final database. R51 read hold at FF +8.0 ps
  # here and +6.9 ps in sign-off, on axi_rdata to the fetch unit's beat
  # data.
  read_sdc constraints/kyanite_me_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Setup and slew
# ----------------------------------------------------------------------------

# A cell and its twin of another threshold share footprint and pins, so a
# swap leaves every wire in place and needs no new routing. Each round
# takes the cells of every path within margin of setup to SLVT, and the
# driver of every pin within 5% of its slew limit. A flop is swapped only
# as such a driver, where a long scan hop gives it no buffer to swap
# (R22: 339 ps on a 106 um hop from an SDFHx1). The margin keeps sign-off's
# setup at SS at or above release 1.1's +7.9 ps (R27), since sign-off read
# the same slack as this stage there.
set db     [ord::get_db]
set margin 12.0

# The grade's sign-off read setup at SS +12.1 ps with this margin (R51),
# on the goal of +12 ps; it takes 3 ps more.
if {[info exists ::env(KME_GRADE)]} {
  set margin 15.0
}

# Spare cells keep their masters.
proc twin {inst from to} {
  global db
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$from $name] || [string match {ICG*} $name] || [string match spare_* [$inst getName]]} {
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

# The 750 ps grade also takes the flops of such paths to SLVT, for their
# shorter clock to output and setup, and runs more rounds. Its AXI
# response counters are held by their own flops' delay once the logic is
# SLVT (R45).
set swap_flops   [info exists ::env(KME_GRADE)]
set setup_rounds [expr {[info exists ::env(KME_GRADE)] ? 8 : 4}]

for {set round 1} {$round <= $setup_rounds} {incr round} {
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
    if {$swap_flops || ![is_flop $inst]} {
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
# breaks neither. Sign-off reads hold at FF up to 1.5 ps below this stage:
# 1.1 ps on the grade's AXI read data ports (R51), 0.3 ps on the 800 ps
# part's register paths and 1.5 ps on its scan_in[6] (R57, at +7.7 ps here
# with a margin of 8 ps). A margin of 10 ps keeps sign-off at or above the
# release margin of 8 ps on both parts.
set hold_margin 10.0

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

# Hold at FF of a data pin of a cell, clock pins aside.
proc input_hold {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -scenes ff -through $pin] 0]
    if {[llength $path]} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# The grade's scan hop from u_sad_array/g_lane[3].e5_quad[20] to the SI pin
# of g_group[0].e3_ref[73] has no cell but its launching SLVT flop, which
# has 40.8 ps of setup room at SS through its output, below the 60 ps that
# the rule above asks for, and the stage left it at +7.2 ps (R54). Both
# parts then try the cells of a path that the rule left in turn, and keep
# a swap only where, timed after the swap, setup at SS through the cell's
# output keeps the stage's setup margin, its output slew stays under
# 150 ps, and hold at FF at its data pins is no worse than before or keeps
# the hold margin.
set measured_hold_swaps 1
set measured_swaps      0

proc measured_hold_swap {cells} {
  global margin hold_margin
  foreach cell $cells {
    set inst   [sta::sta_to_db_inst $cell]
    set slower [expr {[twin $inst SL L] ne "NULL" ? "SL L" : "L R"}]
    if {[twin $inst {*}$slower] eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set before [input_hold $cell]
    swap $inst {*}$slower
    set after  [input_hold $cell]
    if {[setup_room $cell] >= $margin && $after >= min($before, $hold_margin)} {
      puts [format "measured hold swap: %s to %s" [$inst getName] [[$inst getMaster] getName]]
      return 1
    }
    $inst swapMaster $master
  }
  return 0
}

# The cells of every path are listed before the first swap, since a later
# search or swap frees the paths that find_timing_paths returned (R33: the
# stage stopped on a signal 11 in get_property).
for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  set candidates {}
  foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    set endpoint [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    set cells {}
    foreach point [lreverse [get_property $path points]] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] && [get_full_name $cell] ne $endpoint} {
        lappend cells $cell
      }
    }
    lappend candidates $cells
  }
  foreach cells $candidates {
    set taken 0
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      set slower [expr {[twin $inst SL L] ne "NULL" ? "SL L" : "L R"}]
      if {[twin $inst {*}$slower] eq "NULL" || [setup_room $cell] < 60.0} {
        continue
      }
      incr swapped [swap $inst {*}$slower]
      set taken 1
      break
    }
    if {!$taken && $measured_hold_swaps} {
      set measured [measured_hold_swap $cells]
      incr swapped $measured
      incr measured_swaps $measured
    }
  }
  puts "hold round $round: [llength $candidates] paths within $hold_margin ps, $swapped swapped"
  if {!$swapped} {
    break
  }
}

if {$measured_hold_swaps} {
  puts "measured hold swaps: $measured_swaps"
}

write_db $results/6_2_eco.odb

# The mean arrival of clk at SS, which the grade's run of this stage reads
# from the 800 ps part's.
set output [open $mean_file w]
puts $output [format "%.3f" [mean_clock_arrival clk ss]]
close $output

set_max_transition 320 [current_design]

report_corners $reports/6_2_eco.timing.txt
report_check_types -max_slew -violators > $reports/6_2_eco.slew.txt
