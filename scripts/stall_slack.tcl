# ============================================================================
# stall_slack.tcl
# Worst setup slack on the stall flag fanout
# ============================================================================

foreach name {CHECK_DB PLATFORM_DIR THREADS} {
  if {![info exists ::env($name)]} {
    puts "STALL SLACK FAIL: $name is not set"
    exit 1
  }
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/kyanite_me_func.sdc"}]
foreach file [list $::env(CHECK_DB) $sdc] {
  if {![file exists $file]} {
    puts "STALL SLACK FAIL: no file $file"
    exit 1
  }
}

source flow/load.tcl

read_db $::env(CHECK_DB)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Clocks and parasitics
# ----------------------------------------------------------------------------

# Once a clock tree is built, the clk port drives buffers and the clocks are
# propagated. Before that they are ideal, and a clock gate's earlier clock
# (about 100 ps) is not seen.
set clock_mode ideal
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set clock_mode propagated
  }
}
if {$clock_mode eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# A routed database is timed on its extracted parasitics.
if {[info exists ::env(CHECK_SPEF)]} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "STALL SLACK FAIL: no file $::env(CHECK_SPEF)"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Stall flags
# ----------------------------------------------------------------------------

# The flags are the replicated registers of the sequencer named for the
# stall, one for each lane and each control group.
set flags {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match u_seq/*stall* $name]} {
    lappend flags [list $name $cell]
  }
}
set flags      [lsort -index 0 $flags]
set flag_cells [lmap entry $flags {lindex $entry 1}]
if {[llength $flags] == 0} {
  puts "STALL SLACK FAIL: no stall flag register found in u_seq"
  exit 1
}

# ----------------------------------------------------------------------------
# Slack by flag
# ----------------------------------------------------------------------------

# A path object lasts only until the next search, so each slack is read at
# once.
set worst      ""
set worst_path ""
foreach entry $flags {
  lassign $entry name flag
  set paths [find_timing_paths -from $flag -path_delay max -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "STALL SLACK FAIL: no timed path from $name"
    exit 1
  }
  set path     [lindex $paths 0]
  set slack    [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set output   [get_pins -of_objects $flag -filter "direction == output"]
  set loads    [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  puts [format "%-40s %4d loads %9.1f ps  %s" $name $loads $slack $endpoint]
  if {$worst eq "" || $slack < $worst} {
    set worst      $slack
    set worst_path $endpoint
  }
}

set gate_enables [get_pins -quiet */ENA]
if {[llength $gate_enables] == 0} {
  puts "STALL SLACK FAIL: no clock gate enable found"
  exit 1
}
set gate_paths [find_timing_paths -from $flag_cells -to $gate_enables -path_delay max -sort_by_slack]
if {[llength $gate_paths] == 0} {
  puts "STALL SLACK FAIL: no stall path ends at a clock gate"
  exit 1
}
puts [format "%-40s %20.1f ps" "worst to a clock gate enable" [get_property [lindex $gate_paths 0] slack]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set summary [format "%.1f ps over %d flags, %s clocks, at %s" $worst [llength $flags] $clock_mode $worst_path]
if {$worst < 0} {
  puts "STALL SLACK FAIL: $summary"
  exit 1
}
puts "STALL SLACK PASS: $summary"
