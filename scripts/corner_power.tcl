# ============================================================================
# corner_power.tcl
# Power of the routed block at each corner, workload activity
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corners {ss tt ff}

foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(ACTIVITY)] {
  if {![file exists $file]} {
    puts "CORNER POWER FAIL: no file $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Libraries and parasitics of every corner
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/seq_liberty.tcl

# LVT is read first, so its units (ps, fF) are the session's and the SDC's.
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner [seq_liberty $lib_dir $vt $tag $::env(CHECK_DIR)/lib_$corner]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

read_db $::env(CHECK_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/kyanite_me_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Toggle rates of every pin from sign-off's simulation of the workload,
# as it annotates them for its own power figure at TT.
namespace eval ::so {}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(ACTIVITY)
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Power by corner
# ----------------------------------------------------------------------------

# The macros' figures rest on their typical-only Liberty and are the same
# at every corner.
set summary {}
foreach corner $corners {
  sta::redirect_string_begin
  report_power -scene $corner -digits 4
  set report [sta::redirect_string_end]
  puts "\nCorner $corner\n$report"
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total] ||
      ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macros]} {
    puts "CORNER POWER FAIL: no total in the report of $corner"
    exit 1
  }
  lappend summary [format "%-6s %12.2f %12.2f %12.2f" $corner \
    [expr {($total - $macros) * 1e3}] [expr {$macros * 1e3}] [expr {$total * 1e3}]]
}

puts [format "%-6s %12s %12s %12s" Corner "Cells (mW)" "Banks (mW)" "Total (mW)"]
puts [join $summary "\n"]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Their inputs are tied, so they draw leakage only. The decap cells have no
# Liberty view and are left out here.
set spares [get_cells -quiet spare_*]
if {![llength $spares]} {
  puts "CORNER POWER FAIL: no spare cells"
  exit 1
}
puts [format "\n%-6s %8s %14s %14s" Corner Spares "Leakage (uW)" "Total (uW)"]
foreach corner $corners {
  sta::redirect_string_begin
  report_power -scene $corner -instances $spares -digits 6
  set report [sta::redirect_string_end]
  set leakage 0.0
  set total   0.0
  set rows    0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+spare_\S+$} $line -> internal switching leak sum]} {
      set leakage [expr {$leakage + $leak}]
      set total   [expr {$total + $sum}]
      incr rows
    }
  }
  if {$rows != [llength $spares]} {
    puts "CORNER POWER FAIL: $rows of [llength $spares] spare cells read at $corner"
    exit 1
  }
  puts [format "%-6s %8d %14.3f %14.3f" $corner $rows [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
}
