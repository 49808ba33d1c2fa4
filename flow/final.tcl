# ============================================================================
# final.tcl
# Fill, final database and extracted timing
# ============================================================================

source flow/corners.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/5_2_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc constraints/kyanite_me_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires above them. Each Vt needs its own, since a gap takes the
# implant of the cells beside it.
filler_placement {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
}
check_placement -verbose
global_connect

write_db $results/6_final.odb

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the writes above.
# Each corner reads the parasitics on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef -corner ss $results/6_final.spef
read_spef -corner ff $results/6_final.spef

report_corners $reports/6_final.timing.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/6_final.setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/6_final.hold_paths.txt

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# the chip must match at each corner on the far side of every port.
set report [open $reports/6_final.clock_arrival.txt w]
foreach clock {clk clk_reg} {
  foreach corner {ss ff} {
    puts $report [format "%-8s %-3s %8.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $report
