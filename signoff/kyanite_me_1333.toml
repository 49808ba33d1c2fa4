# ============================================================================
# kyanite_me_1333.toml
# Sign-off configuration of the 1.333 GHz grade
# ============================================================================

include = "signoff/kyanite_me_1333.limits.toml"
design  = "signoff/kyanite_me_1333.design.json"

# The grade's netlist is release 1.3's, which flow/grade_1333.mk copies
# into the grade's folder; its layout is the grade's own.
[files]
synth = "build/grade_1333/flow/results/asap7/kyanite_me/base/1_2_yosys.v"
odb   = "build/grade_1333/flow/results/asap7/kyanite_me/base/6_2_eco.odb"
gds   = "build/grade_1333/flow/results/asap7/kyanite_me/base/6_2_eco.gds"

# ----------------------------------------------------------------------------
# Release margins
# ----------------------------------------------------------------------------

# Setup at SS at least 12 ps and hold at FF at least 8 ps in each mode, as
# for release 1.3.

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.012

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.012

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.008

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.008

# Cell power at TT on the workload: release 1.2's 25.8 mW at 1.25 GHz,
# scaled to 1.333 GHz, so that the energy a block stays the same.

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 27.5

# Outline and pins of release 1.3, so that the grade takes its place.

[[goal]]
figure = "die_width_um"
min    = 194.50
max    = 194.51

[[goal]]
figure = "die_height_um"
min    = 121.49
max    = 121.51

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The functional constraints are release 1.3's, read with clk at 750 ps.

[[mode]]
name = "func"
sdc  = ["constraints/kyanite_me_func.sdc"]
vars = { KME_CLK_PERIOD_PS = "750" }

[[mode]]
name = "shift"
sdc  = ["constraints/kyanite_me_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan ports in functional mode, and every port in shift mode, are given
# half the period of their clock.

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["sim/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after floorplan and placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, sampled by a two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
modes  = ["func"]
reason = "asynchronous register port reset, sampled by two-flop synchronizers in clk_reg and clk"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
reason = "request level of the four-phase register port, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge/ack_core*"]
reason = "acknowledge level of the four-phase register port, synchronized into clk_reg"

[[crossing]]
scheme = "qualified"
from   = ["reg_we", "reg_addr", "reg_wdata"]
reason = "held by the protocol while reg_req is high, sampled after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge/read_data_core*"]
reason = "held in clk from before the acknowledge, sampled after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst",
          "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every read is one aligned 32-byte beat: arlen 0, arsize 5, arburst INCR"

[[allow]]
what   = "constant_output"
names  = ["res_data[0]", "res_data[1]", "res_data[16]", "res_data[17]", "res_data[63]"]
reason = "result vectors are whole pixels in quarter-pel units, and bit 63 is reserved as 0"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast", "axi_rresp[0]"]
reason = "every burst is one beat, and only rresp bit 1 marks an error"
