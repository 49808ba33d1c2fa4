# ============================================================================
# clock_report.tcl
# Clock insertion and skew at the slow corner
# ============================================================================

source flow/load.tcl

set report_path $::env(CLOCK_REPORT)

read_db $::env(CHECK_DB)
source $platform_dir/setRC.tcl

# A routed database is extracted, a placed one estimated with the clock
# wires on M5, where the trees are routed.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The timer sees extracted parasitics only once they are read back.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $report_path].spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/kyanite_me_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets {
  clk     {insertion 300 skew 30}
  clk_reg {insertion 300 skew 30}
}

# ----------------------------------------------------------------------------
# Arrivals at register clock pins
# ----------------------------------------------------------------------------

# A sink's arrival is the midpoint of its early and late rising arrival,
# so the 5% derates do not count as skew. Clock gates are not sinks.
set report   [open $report_path w]
set failures {}
puts $report [format "%-8s %6s %10s %10s %10s %10s %14s" clock sinks "min ps" "mean ps" "max ps" "skew ps" "banks ps"]

dict for {clock target} $targets {
  set arrivals {}
  set sram_arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      lappend failures "$clock: [get_full_name $pin] has no clock arrival"
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend arrivals $arrival
    if {[string match fakeram* $cell]} {
      lappend sram_arrivals $arrival
    }
  }

  if {![llength $arrivals]} {
    lappend failures "$clock: no register clock pin found"
    continue
  }

  # The banks are clocked early on purpose (flow/cts.tcl gives each its
  # offset), so skew counts the flops alone and the banks are listed.
  set flop_arrivals {}
  foreach arrival $arrivals {
    if {[lsearch -exact -real $sram_arrivals $arrival] < 0} {
      lappend flop_arrivals $arrival
    }
  }
  set low  [tcl::mathfunc::min {*}$flop_arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
  set skew [expr {[tcl::mathfunc::max {*}$flop_arrivals] - $low}]
  set sram [expr {[llength $sram_arrivals] ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]] : "-"}]
  puts $report [format "%-8s %6d %10.1f %10.1f %10.1f %10.1f %14s" \
    $clock [llength $arrivals] $low $mean $high $skew $sram]

  if {$high > [dict get $target insertion]} {
    lappend failures [format "%s: insertion %.1f ps over %d ps" $clock $high [dict get $target insertion]]
  }
  if {$skew > [dict get $target skew]} {
    lappend failures [format "%s: skew %.1f ps over %d ps" $clock $skew [dict get $target skew]]
  }
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
if {![llength $failures]} {
  puts $report "PASS every clock within its insertion and skew targets"
}
close $report
puts [read [open $report_path]]

if {[llength $failures]} {
  exit 1
}
