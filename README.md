# Kyanite-ME

Kyanite-ME is the temporal-predictor motion search engine of a multi-stream
video encoder: one flat ASAP7 block at 1.25 GHz with about 50,000 standard
cells (LANES 9) and eight SRAM macros. For each 16x16 luma block it projects
previous-frame vectors, selects up to four search windows from eight seed
candidates, fetches them over a 256-bit AXI4 read port, searches 72 integer
positions around each with a nine-lane SAD array, and sends the best vector
and its cost. One engine keeps up with one 2160p60 stream at one block every
640 cycles.

![Layout by unit](runs/kyanite_me_layout.png)

The picture shows the cells of the routed block of run R22
(`runs/r22_release.rst`) coloured by unit, drawn by `make layout-image`.
The four reference banks stand in the upper middle of the block, the two
current banks on the west edge, and the co-located and projected field
banks in the south-west corner. The SAD array fills most of the north
half, with window fetch and the result unit to the east, and projection,
selection and the registers to the south.

## Status

Release 1.0 (tag v1.0, commit d1fdbc5) is not signed off. Its `make
signoff` from a clean checkout, run R22, ended in SIGNOFF FAIL on two
checks, slack and electrical, with 27 checks passed, and the project's
clock report missed the clock targets. The ECO stage of the current commit
closes R22's hold and slew misses with threshold swaps on the routed
database (R23, on R22's database, not a clean rebuild): sign-off then
reads SIGNOFF OPEN, with one capacitance miss and the clock targets open.
Each open item is listed with its figure in `signoff/pending` and below.
The table gives the requirements' targets against R22's measured results
unless the run says otherwise.

Since then the clock tree has been reworked (R24, `runs/r24_clock_rework.rst`):
the clock gates drive their flops without the two buffer levels that the
tree builder hung below them, the groups are balanced again on global
routes and, by threshold swaps, in the ECO stage on extracted parasitics,
and global-route repair keeps a 20% capacitance margin. On R22's placement
the tree stage's estimate reads 277.8 ps and 22.6 ps, and the ECO stage's
balance on R22's routed database took its skew from 36.8 ps to 9.6 ps.
The rebuild with these changes (R25, `runs/r25_rebuild.rst`) was stopped in
detailed routing with 23 spacing violations at flop clock pins, on gate
output nets that still carried the tree builder's non-default rule. The
tree stage now clears that rule, and the next rebuild has not been run, so
no figure in the table comes from the reworked tree.

| Target | Required | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the reference model | every bench run passes | 16 of 16 bench items pass on the RTL, and on the synthesized and final netlists (gatesim) | R22 |
| Throughput, `bench_cycles_per_block` | at most 640 | 525, and 634 in the slowest band of a frame without temporal vectors | R22 and R14, `test=workload` and `test=no_temporal` |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95%; the two survivors are proved equivalent | R22, R16 |
| Coverage, lines / branches | 90% / 90% | 100% / 99.57% | R22 |
| Cells | about 48,000, LANES 6 to 10 | 51,070 synthesized at LANES 9, 63,187 placed | R22 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 800 ps | +3.9 ps after the ECO (-3.3 ps routed) | R22 |
| Hold at FF, 8 ps | met | +2.2 ps after the new ECO stage (R22: -1.4 ps on one scan path) | R23 |
| Outline | 1.6:1 at 56% starting utilization, 194.508 x 121.500 um frozen | 194.508 x 121.500 um at 56.31% | R22 |
| Stall fanout (requirement 6) | setup at SS and hold at FF not negative | setup +146.0 ps, +223.0 ps to the clock gates, +65.6 ps to the banks; hold +37.9 ps | R22 |
| SLVT share | at most 32% of cells | 10.79% | R22 |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, none above M7 | R22 |
| Clock insertion / skew at SS | 300 ps / 30 ps | 310.5 ps latest, 36.8 ps skew (missed; R20 met them with 288.7 ps and 29.7 ps) | R22 |
| Static IR drop | 3% per rail | 1.89% on the worse rail at 92.1 mW (workload, TT) | R22 |
| DRC and LVS | no class of error beyond a stock block's | no marker, LVS passes | R22 |
| Electrical limits | slew, capacitance and fanout of Liberty and the SDC | 1 pin at 23.26 fF against 23.04 fF (missed); R22's 4 pins at 339 ps of slew closed | R23 |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL for release 1.0, with slack and electrical failed (R22); SIGNOFF OPEN with electrical open after the new ECO stage (R23) | R22, R23 |

R22's misses were these. One scan path from a flop on the ungated register
tree to one behind a clock gate missed hold at FF by 1.4 ps, and a scan hop
of 106 um driven by an SDFHx1 reached 339 ps of slew. The ECO stage then
swapped only combinational cells for setup and slew. It now also swaps a
flop that drives a slew miss to SLVT and one cell of a path near hold one
threshold slower, which closed both in R23. An AOI21x1 driving both
current banks' address pins reached 23.26 fF after detailed routing, past
global-route repair's 5% margin. No threshold twin has a higher limit, and
a buffer with new wires on the routed database was tried in R23 and
stopped, so it stays open. The clock tree came out 10.5 ps later than the
target at its latest sink, and routing took only 3 ps off the tree
stage's estimate, where R20's took 15 to 20 ps. The records of R22 and R23
give the paths and nets.

## RTL freeze

The RTL is frozen as of commit 4916742 (its last change is a37714e). Two
changes have been made since, each for a failing test or report:

| Commits | Change | Reason |
|---|---|---|
| 1a35747, 5e158b1 | a block without co-located or projected windows writes its early windows as they arrive | `test=no_temporal` took 676 cycles a block in a band, against 640 (R14) |
| ac5bbbf | no register holds a constant one in the result and selection units | sign-off's rtl check failed on 348 registers, which synthesis had removed as constants (R12, R15) |

The outline is fixed with the RTL at 1.6:1 and 56% starting utilization:
the die is 194.508 x 121.500 um and the core 192.348 x 119.340 um (22,955
um2), at a starting utilization of 56.02% (run R10,
`scripts/check_floorplan.tcl`). The netlist of the two changes since
freeze fills it to 56.31% (R22). The locked limits hold the die area, and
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
It takes about three hours on 8 threads, two of them in detailed routing.
`build/` holds every result and is never committed.

| Own check | Target | Command | Seen to fail on |
|---|---|---|---|
| Scan shift through every chain | each chain flushes its pattern | `make scan-flush` | a chain with one scan input cut |
| Four-state reset | no unknown control output after reset | `make xcheck` | `res_valid` without its reset |
| SLVT share | at most 32% of cells | `make slvt-share` | a database with 42% SLVT |
| Clock insertion and skew at SS | 300 ps, 30 ps | `make clock-report` | the routed database of R11 (332.5 ps, 48.6 ps) |
| Stall fanout slack (requirement 6) | setup at SS and hold at FF not negative, to registers, clock gates and banks | `make stall-slack` | hold uncertainty raised to 60 ps (R17) |
| Starting utilization, outline, pins, chains, grid layers | 56%, 1.6:1 | `make check-floorplan` | a netlist with the SAD array counted twice |
| Views read back | LEF, models and netlist agree; netlist, SPEF and SDC give sign-off's slack within 2 ps; GDS matches the LEF | `make views-check` | a LEF without `res_valid` (R18) |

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification and design review |
| `runs/` | table of runs and their records |
