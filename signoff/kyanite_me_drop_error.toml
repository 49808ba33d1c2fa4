# ============================================================================
# kyanite_me_drop_error.toml
# Sign-off configuration of release 1.4.1: STATUS.DROP_ERROR as a
# metal-only ECO on release 1.3
#
# Kept for the record of release 1.4.1 and not built here: its folder and
# the copy that it reads are made by eco/eco.mk, which this tree's
# Makefile no longer includes, since the RTL of record has DROP_ERROR. It
# runs at commit 579c6c2 (make signoff there).
# ============================================================================

include = "signoff/kyanite_me.limits.toml"
name    = "kyanite_me_drop_error"

# RTL, bench, model and cases are the patched copy's; equivalence proves
# the ECO's layout against the patched copy's synthesized netlist.
design  = "build/eco/drop_error/design.signoff.json"

# The ECO's folder. eco/eco.mk applies eco/drop_error/drop_error.patch to
# a copy of the project there, synthesizes it and writes the metal-only
# ECO of the frozen database there. The probe of the stage's constants
# (make eco-constant-probe) sets another for [files] alone; the checks
# below name this folder in full.
[vars]
eco = "build/eco/drop_error"

[files]
synth = "$eco/flow/results/asap7/kyanite_me/base/1_2_yosys.v"
odb   = "$eco/flow/results/asap7/kyanite_me/base/6_3_metal_eco.odb"
gds   = "$eco/flow/results/asap7/kyanite_me/base/6_3_metal_eco.gds"

# ----------------------------------------------------------------------------
# Frozen design and the ECO's layout
# ----------------------------------------------------------------------------

# Only metal and via may differ from the frozen design's routed database,
# which make builds from release 1.3's RTL and scripts.
[frozen]
start = "build/flow/results/asap7/kyanite_me/base/6_2_eco.odb"
keep  = ["base_layers", "pins", "outline"]

# The frozen database's base layers equal release 1.3's, whose digest was
# taken from run R35's database.
[[rebuilt]]
committed = "eco/release_1_3_base.digest"
built     = "build/eco/drop_error/base_layers.digest"

# Every layer of the ECO's database equals release 1.4's, whose digest was
# taken from run R40's database.
[[rebuilt]]
committed = "eco/drop_error/release_1_4_layout.digest"
built     = "build/eco/drop_error/layout.digest"

# A frozen database with one cell moved by one site must fail the first
# comparison.
[[fault]]
name  = "base_cell_moved"
build = "env CHECK_DB=build/flow/results/asap7/kyanite_me/base/6_2_eco.odb MOVED_DB=build/flow/results/asap7/kyanite_me/base/6_2_eco.odb openroad -no_init -exit eco/move_cell.tcl && env CHECK_DB=build/flow/results/asap7/kyanite_me/base/6_2_eco.odb DIGEST=build/eco/drop_error/base_layers.digest openroad -no_init -exit -threads 1 eco/layout_digest.tcl"
needs = ["build/flow/results/asap7/kyanite_me/base/6_2_eco.odb"]
fails = "rebuilt"

# An ECO database with one wire moved by one track must fail the second.
[[fault]]
name  = "eco_wire_moved"
build = "env CHECK_DB=build/eco/drop_error/flow/results/asap7/kyanite_me/base/6_3_metal_eco.odb MOVED_DB=build/eco/drop_error/flow/results/asap7/kyanite_me/base/6_3_metal_eco.odb openroad -no_init -exit eco/move_wire.tcl && env LAYERS=all CHECK_DB=build/eco/drop_error/flow/results/asap7/kyanite_me/base/6_3_metal_eco.odb DIGEST=build/eco/drop_error/layout.digest openroad -no_init -exit -threads 1 eco/layout_digest.tcl"
needs = ["build/eco/drop_error/flow/results/asap7/kyanite_me/base/6_3_metal_eco.odb"]
fails = "rebuilt"

# ----------------------------------------------------------------------------
# The ECO's own targets
# ----------------------------------------------------------------------------

# The release margins: setup at SS at least 12 ps and hold at FF at least
# 8 ps in each mode, and no cell added.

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

[[goal]]
figure = "cells_added"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kyanite_me_func.sdc"]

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

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: 1.6:1 at 56.02% starting utilization.

[[goal]]
figure = "die_width_um"
min    = 194.50
max    = 194.51

[[goal]]
figure = "die_height_um"
min    = 121.49
max    = 121.51
