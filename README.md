# Kyanite-ME

Kyanite-ME is the temporal-predictor motion search engine of a multi-stream
video encoder: one flat ASAP7 block at 1.25 GHz with about 49,000 standard
cells (LANES 9) and eight SRAM macros. For each 16x16 luma block it projects
previous-frame vectors, selects up to four search windows from eight seed
candidates, fetches them over a 256-bit AXI4 read port, searches 72 integer
positions around each with a nine-lane SAD array, and sends the best vector
and its cost. One engine keeps up with one 2160p60 stream at one block every
640 cycles.

![Layout by unit](runs/kyanite_me_layout.png)

The picture shows the cells of the routed block of run R35
(`runs/r35_release.rst`) coloured by unit, with the spare clusters in
black and the decap in pale yellow, drawn by `make layout-image`.
The four reference banks stand in the upper middle of the block, the two
current banks on the west edge, and the co-located and projected field
banks in the south-west corner. The SAD array fills the north-west and
the strip under the reference banks, with window fetch along the north
edge and in the middle, the result unit to the east, and projection,
selection and the registers to the south.

## Status

Release 1.3 (commit df4cb6d, run R35) is the signed-off design. It adds
59 clusters of spare cells and 6,546 decap cells to the base layers of
release 1.2, with no change of function, so that a late fix can be made
in metal alone (specification, sections 6.5 and 6.6). Its figures equal
release 1.2's within 1.1 ps of slack and 0.01 mW of power: the cells take
22.84 mW at TT on the workload. Releases are named by commit in the table
below.

| Release | Commit | Run | Sign-off | Cell power at TT (workload) |
|---|---|---|---|---|
| 1.0 | d1fdbc5 | R22 | SIGNOFF FAIL (slack, electrical; clock report among own checks) | 92.1 mW with the banks |
| 1.1 | d2f5552 | R27 | SIGNOFF PASS, and with `--release`; own checks 9 of 9 | 30.34 mW (80.44 mW with the banks) |
| 1.2 | a366d35 | R33, R34 | SIGNOFF PASS, and with `--release`; own checks 9 of 9 | 22.84 mW (72.95 mW with the banks) |
| 1.3 | df4cb6d | R35 | SIGNOFF PASS, and with `--release`; own checks 10 of 10 | 22.84 mW (72.94 mW with the banks) |

Run R30 (`runs/r30_power_table.rst`) measured where release 1.1's power
goes, by unit, cell group and clock gate, and the changes of release 1.2
were chosen from it: the SAD array's E3 registers held once for each
group of three lanes, and clock gates on the registers that were clocked
in every cycle and rarely change (RTL freeze, below). R31 took them
through the tree and global route, and R32 tried placement plans for the
lanes and kept none. R33 rebuilt the block from a clean checkout of
cc96ec8 with `build/` empty. Its ECO stage stopped on a fault of its own
hold round, fixed in cb8eab1, and `make signoff` at cb8eab1 then ran the
ECO stage and everything after it on the same build, whose earlier stages'
inputs had not changed. Commit a366d35 records R33's figures in
`runs/signoff.csv`, and `make signoff` at a366d35 on R33's build ran no
flow stage and read the verdict in the table. R34 then ran `make signoff THREADS=8` from a
clean checkout of cb8eab1 with `build/` empty. Its checkout was moved to
a366d35 during detailed routing, which changes only records and documents
after cb8eab1. It repeated R33's router passes and all 91 of sign-off's
figures, and read SIGNOFF PASS with 29 checks passed and the own checks 9
of 9. `signoff run --release` on R33's build at a366d35 also read SIGNOFF
PASS.

R35 rebuilt release 1.3 with `make signoff THREADS=8` from a clean
checkout of d40542d with `build/` empty (`runs/r35_release.rst`). It read
SIGNOFF PASS with 28 checks passed, since the lock is not found from a
checkout outside the project's folder, and the own checks passed 10 of
10. `signoff run --record` on a copy of its build wrote its figures to
`runs/signoff.csv` (commit df4cb6d), and `make signoff` at df4cb6d on that
copy found the inputs of all 22 flow stages unchanged and read SIGNOFF
PASS with 29 checks passed and the own checks 10 of 10. `signoff run
--release` on the same build at df4cb6d also read SIGNOFF PASS.

The flow changes since release 1.1 are listed below, those of release 1.3 last.

| Commit | Change | Reason |
|---|---|---|
| aaa091a | the global-route balance reads every group after a fresh estimate, before the first swap, undo or edit of a pass | groups that shared a net with a swapped cell read up to 2 ps early (R29) |
| 69ebfc0 | the tree stage finds scan enable leaves at any level of the hierarchy | a leaf named inside a module stopped the stage (R31) |
| d23f19d | ECO margins of 12 ps for setup and 8 ps for hold | release 1.2 must keep release 1.1's +7.9 ps and +4.1 ps |
| cb8eab1 | the ECO stage's hold round lists each path's cells before its first search or swap | the round read freed paths and stopped on a signal 11 (R33) |
| c55e232 | `make check-floorplan` holds the frozen die and fails above 57% starting utilization | the smaller netlist of release 1.2 fills the frozen outline to 53.79% (DR-21) |
| fed98c0, d40542d | a stage places 59 clusters of 16 spare cells after scan stitching (`flow/spares.tcl`), and a stage places decap beside the clock cells, in the SAD array and around the banks after the tree (`flow/decap.tcl`); the tree's sweep of unloaded buffers and the ECO stage's swaps pass over the spares | release 1.3: a late fix in metal alone, and decoupling where the supply current switches hardest (specification 6.5 and 6.6, DR-25 to DR-31) |
| fed98c0, d40542d | the placement, floorplan and scan flush checks accept exactly the unused spare flops, clock tied and off the chains; `make spare-reach` holds every cluster whole and the logic within reach | the spare flops are registers without a clock (DR-25, DR-31) |

Release 1.1 was rebuilt from a clean checkout once more in R30 and repeated
R27 exactly. The commits up to d2f5552 change no input of a flow stage
after R27's build: they give the scan flush's model every clock gate
flavour, give each stimulus source of the testbench its own random
generator (R28), record R27's figures in `runs/signoff.csv` and empty
`signoff/pending`. Every figure on an SRAM path rests on the typical-only
views of the SRAM macros and is an estimate.

Release 1.0 is not signed off. Its misses (hold at FF, slew and
capacitance, and the clock targets) were closed by the reworked clock tree
of R24, in which the clock gates drive their flops without the two buffer
levels that the tree builder hung below them and the flop groups are
balanced again on global routes and in the ECO stage, and by a 20%
capacitance margin at global-route repair.

The table gives the requirements' targets, the power target of release
1.2 and the targets of release 1.3, with R35's measured results unless the
run says otherwise. R35 is the rebuild of release 1.3
(`runs/r35_release.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the reference model | every bench run passes | 16 of 16 bench items pass on the RTL, and 24 of 24 on the synthesized and final netlists (gatesim) | R35 |
| Throughput, `bench_cycles_per_block` | at most 640 | 525, and 634 in the slowest band of a frame without temporal vectors | R35, and R14 for `test=no_temporal` |
| Cell power at TT on the workload (`power_mw` less `macro_power_mw`) | at most 25.8 mW, release 1.2's target, with the spares' and decap's share stated | 22.84 mW (72.94 mW with the banks); spares 1.03 uW of leakage, decap 56 nW (ngspice, no Liberty view) | R35 |
| Workload energy (`workload_energy_nj`) | no target | 1,293.5 nJ over 17,733.6 ns (R33: 1,293.6 nJ) | R35 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 90%; the three survivors are proved equivalent | R35, R16, `scripts/mutant_proof_102.sh` |
| Coverage, lines / branches | 90% / 90% | 100% / 96.87% | R35 |
| Cells | about 48,000, LANES 6 to 10 | 48,905 synthesized at LANES 9, 56,252 placed, 944 of them spares, decap aside | R35 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 800 ps, and at least +12 ps (release 1.2's ECO margin) | +13.0 ps after the ECO | R35 |
| Hold at FF, 8 ps | met, and at least +8 ps (release 1.2's ECO margin) | +8.0 ps after the ECO (+8.025 ps, 91 endpoints within 10 ps) | R35 |
| Outline | 1.6:1, fixed at RTL freeze at 56% starting utilization, 194.508 x 121.500 um | 194.508 x 121.500 um; the netlist of release 1.3 and its spares fill it to 54.28% | R35, R10 for the freeze |
| Stall fanout (requirement 6) | setup at SS and hold at FF not negative | setup +182.2 ps, +184.3 ps to the clock gates, +103.7 ps to the banks; hold +50.4 ps | R35 |
| SLVT share | at most 32% of cells | 2.76% | R35 |
| Routing layers | signals M1 to M7, M8 and M9 for power | no signal net above M7 | R35 |
| Clock insertion / skew at SS | 300 ps / 30 ps | 247.2 ps latest, 18.9 ps skew | R35 |
| Static IR drop | 3% per rail | 1.86% on the worse rail at 72.9 mW (workload, TT) | R35 |
| DRC and LVS | no class of error beyond a stock block's | no judged marker (40,282 markers in rules that stock blocks break too are not judged), LVS passes (metal traced to the cell pins, no devices extracted) | R35 |
| Electrical limits | slew, capacitance and fanout of Liberty and the SDC | no pin over | R35 |
| Spare cells | 1 to 2% of the cell area, every kind of section 6.5 in each cluster, control logic within 20 um and datapath within 30 um of a complete cluster | 59 clusters, 111.8 um2 (1.50%), all whole and unused; farthest control cell 19.0 um, datapath 22.5 um | R35 |
| Decap | beside the tree, in the SAD array and at the banks, room kept for repair | 6,546 cells, 1,012.7 um2, 15.6 pF at TT (ngspice); room for a BUFx2 within 2 um of 95% of the flops before and after | R35 |
| Scan flush, views-check, frozen die | pass | 8 chains of 9,069 flops flush; views-check 6 of 6; die as frozen | R35 |
| Full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (lock not applicable outside the project's folder); own checks 10 of 10 | R35 |

The margins are small: setup +13.0 ps at SS and hold +8.0 ps at FF, the
latter 0.025 ps above release 1.3's target. A top that times the block flat
can read hold a few ps worse than the block alone. The records of R22 to
R35 give the paths and nets, and `runs/r35_signoff_timing.txt` the worst
setup and hold paths of release 1.3.

Release 1.3 leaves these items open:

- The metal-only ECO trial (R36) routed one net of its patch (the D net of
  the spare flop of `drop_error_set`) with two shorts to SAD array nets
  and spacing markers, and one more spacing marker on its read data net,
  so its routing, DRC and LVS checks failed. Its frozen, equiv and rtl
  checks passed, and its setup (+13.2 ps) and hold (+8.0 ps) met. The
  reroute round took the same guides, and a scratch route that began with
  a full global route left the same markers; spares whose nets avoid the
  SAD array rows near y = 51 um were not tried. The trial's two new flops are on no
  scan chain, against the rule of specification section 6.5, which the
  stage does not yet carry out, and the stage does not yet take tie cells
  from the spare pool.
- The spare reach is a figure of the unused plan: a fix that takes the
  only cell of a kind in a cluster leaves the cells around it to the next
  cluster (DR-26).
- The decap's effect is an estimate: no dynamic drop analysis was run.
  Within a 5% droop it holds about 3% of the clock network's charge in a
  cycle (R35).
- Hold at FF is +8.0 ps (+8.025 ps), 0.025 ps above release 1.3's target.

## RTL freeze

The RTL is frozen as of commit 4916742 (its last change is a37714e). Four
changes have been made since, each for a failing test or a report:

| Commits | Change | Reason |
|---|---|---|
| 1a35747, 5e158b1 | a block without co-located or projected windows writes its early windows as they arrive | `test=no_temporal` took 676 cycles a block in a band, against 640 (R14) |
| ac5bbbf | no register holds a constant one in the result and selection units | sign-off's rtl check failed on 348 registers, which synthesis had removed as constants (R12, R15) |
| 445f651, cc96ec8 | the SAD array's E3 registers are held once for each group of three lanes, not once a lane | the E3 copies were 2,304 of 10,557 flops, clocked in two thirds of the cycles, and cost 5.52 mW of release 1.1's 30.34 mW (R30); design review DR-20 and DR-22 |
| d23f19d | clock gates on 1,015 flops of the projection, selection, result, register and fetch units and the sequencer, whose registers were clocked in every cycle and change in under 5% of them | 1,212 such flops cost 1.83 mW in release 1.1 (R30) |

The outline is fixed with the RTL at 1.6:1 and 56% starting utilization:
the die is 194.508 x 121.500 um and the core 192.348 x 119.340 um (22,955
um2), at a starting utilization of 56.02% (run R10,
`scripts/check_floorplan.tcl`). The netlist of the first two changes since
freeze filled it to 56.31% (R27), and that of release 1.2, with 1,488
fewer flops, to 53.79% (R33). The outline stays as frozen, so
`make check-floorplan` holds the frozen die and fails above 57% (DR-21).
The locked limits hold the die area, and
two goals in `signoff/kyanite_me.toml` its sides. A later RTL change needs
a reason from a report, a review or a failing test.

## Building and testing

The project needs these tools on the PATH, as installed on the team's
machines: `signoff` (the sign-off command), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command, which CI runs, is

    make ci

It runs the reference model's tests, checks that the generated cases are up
to date, runs `signoff run signoff/kyanite_me.toml --only
lock,design,bench,mutants,coverage` (coverage must reach 90% of lines and
branches), runs the four-state reset check, and takes the flow through
global placement and scan stitching with its checks (unconstrained
endpoints, SDC names that match nothing, macro legality, supplies, the
floorplan and scan targets) and `signoff run --early` on the placed
database.

`make signoff` rebuilds everything from a clean checkout to the routed
database, GDS and hand-off views, runs `signoff run
signoff/kyanite_me.toml`, and then the project's own checks, listed below.
It took about two hours on 8 threads in R33: about 80 minutes to the
views, 40 of them in detailed routing, and about 35 minutes of sign-off
and checks.
`build/` holds every result and is never committed.

| Own check | Target | Command | Seen to fail on |
|---|---|---|---|
| Scan shift through every chain | each chain flushes its pattern | `make scan-flush` | a chain with one scan input cut |
| Four-state reset | no unknown control output after reset | `make xcheck` | `res_valid` without its reset |
| SLVT share | at most 32% of cells | `make slvt-share` | a database with 42% SLVT |
| Clock insertion and skew at SS | 300 ps, 30 ps | `make clock-report` | the routed database of R11 (332.5 ps, 48.6 ps) |
| Stall fanout slack (requirement 6) | setup at SS and hold at FF not negative, to registers, clock gates and banks | `make stall-slack` | hold uncertainty raised to 60 ps (R17) |
| Spare reach | every cluster whole and unused; logic cells within 20 um (control) or 30 um (datapath) of a complete cluster, 95th percentile within 14 um or 20 um | `make spare-reach` | clusters removed by `SPARE_REMOVE` |
| Outline, starting utilization, pins, chains, grid layers | the frozen 194.508 x 121.500 um at 1.6:1, the netlist within it at no more than 57% | `make check-floorplan` | a netlist with the SAD array counted twice (68.09%, R33) |
| Views read back | LEF, models and netlist agree; netlist, SPEF and SDC give sign-off's slack within 2 ps; GDS matches the LEF | `make views-check` | a LEF without `res_valid` (R18) |

A late fix is made in metal alone on the spare cells by a patch of the
RTL in `eco/` and a scripted stage on the released routed database
(specification, section 6.5, and integration notes, section 7.3):

    make eco-trial
    signoff run signoff/kyanite_me_eco_trial.toml --out build/signoff/eco_trial -j 4

`make eco-trial` applies `eco/trial.patch` to a copy of the RTL,
synthesizes it, maps the delta of `eco/trial_delta.v` onto the spare
kinds (`flow/spare_map.tcl`, `flow/spare_gates.py`), and reconnects and
routes the spares on a copy of `build/flow`'s routed database
(`flow/metal_eco.tcl`) into `build/eco/trial/`. The sign-off configuration
holds the base layers, pins and outline to the released database
(`[frozen]`). The trial patch is never released: R36
(`runs/r36_metal_eco_trial.rst`) made it with 23 spares, kept the base
layers and met setup and hold, and failed routing, DRC and LVS on one
rerouted net, which is listed below.

`make corner-power` gives the power at SS, TT and FF at the workload's
toggle rates. `make clock-arrival` gives the mean clock arrival at the
registers of each clock at SS, TT and FF, from which the port budgets
count. `tb/formal/mutant_proofs.sh` proves the mutants that the
bench cannot show equivalent to the design (R16).

## Hand-off

`make views` writes the views of the routed block to `build/views/`, each
from an OpenROAD session of its own, and `make views-check` reads each back
in the tool that consumes it. How the chip clocks, connects, powers, resets
and tests the block is given in `doc/integration.rst`.

| File | Content |
|---|---|
| `kyanite_me.gds` | layout, the SRAM macros as empty cells |
| `kyanite_me.lef` | abstract: outline, pins on their edges, VDD and VSS on M9, M1 to M8 obstructed |
| `kyanite_me_ss.lib`, `_tt.lib`, `_ff.lib` | timing model at each sign-off corner, from constraints without the input driver |
| `kyanite_me.v` | netlist |
| `kyanite_me.spef` | parasitics |
| `kyanite_me_func.sdc`, `kyanite_me_shift.sdc` | constraints of both modes as signed off |

The design is a single flat level, so flat timing across a hierarchy does
not apply to it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench `kyanite_me_tb` |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated test cases (made by `model/gen_cases.py`) |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `eco/` | trial patch of the RTL, its delta on the released netlist, and its make targets |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification and design review |
| `runs/` | table of runs and their records |
