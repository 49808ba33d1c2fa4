# ============================================================================
# clock_arrival.tcl
# Mean clock arrival at the registers, one corner
# ============================================================================

set corner  $::env(CLOCK_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF)] {
  if {![file exists $file]} {
    puts "CLOCK ARRIVAL FAIL: no file $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# One corner, as sign-off loads it
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/seq_liberty.tcl

# LVT is read first, so its units (ps, fF) are the session's and the SDC's.
set tag [string toupper $corner]
foreach vt {LVT SLVT RVT} {
  read_liberty [seq_liberty $lib_dir $vt $tag $::env(CHECK_DIR)/lib_$corner]
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/kyanite_me_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals by clock
# ----------------------------------------------------------------------------

set report [open $::env(ARRIVAL_REPORT) a]
if {[tell $report] == 0} {
  puts $report [format "%-8s %-6s %10s %10s %12s" Clock Corner "Mean ps" Registers "Farthest ps"]
}

# The registers and their arrivals are those that at_mean_arrival averages
# for the port budgets, taken from the helper's own measure so that they
# stay the SDC's. They are every flop of the clock, SRAM macros and clock
# gates aside, and not only the registers on port paths.
set failed 0
foreach clock {clk clk_reg} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    puts "CLOCK ARRIVAL FAIL: $clock reaches no register at $corner"
    set failed 1
    continue
  }
  set mean [mean_clock_arrival $clock]
  set farthest 0.0
  dict for {pin arrivals} $pins {
    set arrival [sta::time_sta_ui [lindex [dict values $arrivals] 0]]
    set farthest [expr {max($farthest, abs($arrival - $mean))}]
  }
  puts $report [format "%-8s %-6s %10.1f %10d %12.1f" $clock $corner $mean [dict size $pins] $farthest]
}
close $report
exit $failed
