# ============================================================================
# grt.tcl
# Global route and repair on routed estimates
# ============================================================================

source flow/corners.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/4_2_decap.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc constraints/kyanite_me_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* SDF* ICG* DHL* DLL*}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M8 and M9 carry the power grid, so signals stop at M7 and the clock
# trees use M5 to M7.
set_routing_layers -signal M2-M7 -clock M5-M7

# R08 routed globally with 0.25 on M2 and 0.35 on M3, and left M2 and M3
# 41% used against 1% to 27% above. Its detailed route wrote 12,110 of its
# first 21,864 violations on M2 and needed over two hours. Both layers are
# reduced further here, so more wiring climbs to M4 to M7.
set_global_routing_layer_adjustment M2    0.40
set_global_routing_layer_adjustment M3    0.50
set_global_routing_layer_adjustment M4    0.30
set_global_routing_layer_adjustment M5-M7 0.15

# The first delay buffer of the balance below stopped the stage with a
# floating point exception in the legalizer's macro test, which had not
# yet been set up in the session (the grade in R45, the 800 ps part in
# R61). Legalizing once first sets it up.
detailed_placement

pin_access
global_route -verbose -congestion_report_file $reports/5_1_grt.congestion.rpt

# ----------------------------------------------------------------------------
# Clock balance on global routes
# ----------------------------------------------------------------------------

source flow/clock_groups.tcl
set groups [built_clock_groups]
estimate_parasitics -global_routing
set target [routed_target $groups]
report_balance $groups $target "clock groups on global routes"

# The passes stop once no whole buffer moves.
for {set pass 1} {$pass <= 3} {incr pass} {
  global_route -start_incremental
  set moved [balance_coarse $groups $target]
  detailed_placement
  global_route -end_incremental
  estimate_routed
  report_balance $groups $target "clock groups after whole buffers, pass $pass"
  if {!$moved} {
    break
  }
}

balance_fine $groups $target
report_balance $groups $target "clock groups after threshold steps"

estimate_routed
report_corners $reports/5_1_grt.before_repair.txt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Sign-off's extraction read 23.39 fF on a driver limited to 23.04 fF
# where the flow's read less (R20), so repair kept a margin of 5%. R22's
# routed extraction then read 23.26 fF on a net that global routes gave
# 21.64 fF (7.5% more). Over R22's 1,756 nets above 12 fF, extraction read
# 0.97 times the global routes' capacitance on average, with a standard
# deviation of 0.12, so repair keeps a margin of 20% (two deviations) on
# capacitance and 10% on slew.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 20

# The grade's setup repair here made no headway on the projection
# multiplier after 400 moves, and the incremental router's edge usage then
# wrapped below zero, past 560 moves (GRT-0228, R45), and again when the
# setup repair's changes of 400 moves were routed (GRT-0229, R46, R47).
# The grade repairs setup with margin at the tree stage instead, and
# leaves the rest to the threshold swaps on the routed database.
if {![info exists ::env(KME_GRADE)]} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}
source flow/scan_in_hold.tcl
tighten_scan_in_hold 20.0
repair_timing -hold  -hold_margin  10 -verbose
source flow/hold_reach.tcl
pull_macro_hold_buffers 15.0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.repair_congestion.rpt

repair_antennas -iterations 3
check_placement -verbose

estimate_parasitics -global_routing
report_corners $reports/5_1_grt.timing.txt
write_db $results/5_1_grt.odb
