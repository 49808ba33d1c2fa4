# ============================================================================
# kyanite_me_func.sdc
# Functional mode constraints of kyanite_me
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The 750 ps grade reads these constraints with its own core period,
# which its flow and sign-off configuration give in KME_CLK_PERIOD_PS.
set core_period 800
if {[info exists ::env(KME_CLK_PERIOD_PS)]} {
  set core_period $::env(KME_CLK_PERIOD_PS)
}

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$core_edge -max 440 $axi_inputs
set_input_delay  {*}$core_edge -min 0   $axi_inputs
set_output_delay {*}$core_edge -max 440 $axi_outputs
set_output_delay {*}$core_edge -min 0   $axi_outputs

set stream_inputs  [get_ports -filter "direction == input"  {cur_* seed_* res_*}]
set stream_outputs [get_ports -filter "direction == output" {cur_* seed_* res_*}]
set_input_delay  {*}$core_edge -max 360 $stream_inputs
set_input_delay  {*}$core_edge -min 0   $stream_inputs
set_output_delay {*}$core_edge -max 360 $stream_outputs
set_output_delay {*}$core_edge -min 0   $stream_outputs

# Chains 0 to 6 shift on clk, with half its period on either side. In this
# mode scan_in only reaches unselected scan mux inputs, and scan_out shows
# a functional flop.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max [expr {$core_period / 2}] $core_scan_in
set_input_delay  {*}$core_edge -min 0   $core_scan_in
set_output_delay {*}$core_edge -max [expr {$core_period / 2}] $core_scan_out
set_output_delay {*}$core_edge -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# clk_reg ports
# ----------------------------------------------------------------------------

set port_edge [at_mean_arrival clk_reg]

set reg_inputs  [get_ports -filter "direction == input"  reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay  {*}$port_edge -max 2500 $reg_inputs
set_input_delay  {*}$port_edge -min 0    $reg_inputs
set_output_delay {*}$port_edge -max 2500 $reg_outputs
set_output_delay {*}$port_edge -min 0    $reg_outputs

# Chain 7 shifts on clk_reg, with half its period on either side.
set_input_delay  {*}$port_edge -max 2500 [get_ports {scan_in[7]}]
set_input_delay  {*}$port_edge -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$port_edge -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$port_edge -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is an asynchronous level sampled only by the two-flop core reset
# synchronizer. The bound of one functional core period keeps its wire
# short, and hold has no meaning for an asynchronous input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n reaches only the first synchronizer stage, which tolerates any arrival.
set_false_path -hold -from [get_ports rst_n]

# rst_reg_n is an asynchronous level sampled by two-flop synchronizers in
# both domains, the register port's own and the core half of the handshake.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_reg_n]
# rst_reg_n reaches only first synchronizer stages, which tolerate any arrival.
set_false_path -hold -from [get_ports rst_reg_n]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------

# The clk_reg clock has no phase relation to clk. Each crossing is bounded
# by one functional core period beyond its launch, and its hold check is
# cut.

# reg_req is a level that enters clk through a two-flop synchronizer. Its
# bound adds the port's input delay, since the path starts at the port.
set_max_delay [expr {2500 + $core_period}] -ignore_clock_latency -from [get_ports reg_req] -to [get_clocks clk]
# The synchronizer's first stage may capture reg_req on either side of an edge.
set_false_path -hold -from [get_ports reg_req] -to [get_clocks clk]

# Address, write enable and write data are held by the protocol from before
# reg_req rises until reg_ack, and are sampled in clk only after the
# synchronized request is seen, at least one core period after they settle.
set reg_held [get_ports {reg_we reg_addr* reg_wdata*}]
set_max_delay [expr {2500 + $core_period}] -ignore_clock_latency -from $reg_held -to [get_clocks clk]
# Held data is stable around every edge that captures it.
set_false_path -hold -from $reg_held -to [get_clocks clk]

# The core acknowledge is a level that returns through a two-flop
# synchronizer in clk_reg.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_reg_bridge/ack_core*] -to [get_clocks clk_reg]
# The synchronizer's first stage may capture the acknowledge on either side of an edge.
set_false_path -hold -from [get_cells u_reg_bridge/ack_core*] -to [get_clocks clk_reg]

# Read data is held in a clk register from before the acknowledge rises and
# is sampled in clk_reg after the synchronized acknowledge is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_reg_bridge/read_data_core*] -to [get_clocks clk_reg]
# Held read data is stable around every edge that captures it.
set_false_path -hold -from [get_cells u_reg_bridge/read_data_core*] -to [get_clocks clk_reg]
