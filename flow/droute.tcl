# ============================================================================
# droute.tcl
# Detailed route
# ============================================================================

source flow/corners.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/5_1_grt.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc constraints/kyanite_me_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M5-M7

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports/5_2_route.drc.rpt \
  -output_maze $results/5_2_route.maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# Antenna diodes need another pass of the router.
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $reports/5_2_route.antenna.txt]} {
    break
  }
  repair_antennas
  detailed_route -output_drc $reports/5_2_route.drc.rpt -verbose 1
}

write_db $results/5_2_route.odb
