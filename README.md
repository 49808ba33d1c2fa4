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

The picture shows the cells of the routed block of run R20
(`runs/r20_rebuild.rst`) coloured by unit, drawn by `make layout-image`.
The four reference banks stand under the AXI strip at the north edge, the
two current banks on the west edge, and the co-located and projected field
banks at the south edge. The SAD array fills the middle of the block, with
window fetch beside the reference banks, projection and selection to the
south and the result unit at the east edge. R20's die is 0.25% wider and
0.22% taller than the frozen outline (see Status).

## Status

The design is not signed off yet. The block was rebuilt from a clean
checkout on the current RTL (R20, commit 06e9062), and the sign-off run on
that database at commit 355b9ae ended in SIGNOFF OPEN, with three items
open, whose fixes are in the flow. This commit is the candidate for release
1.0: its pending list is empty, and `runs/signoff.csv` holds R20's figures
(written by `signoff run --record` on R20's database), which the rebuilt
block must match within 2%. Its `make signoff` from a clean checkout is
run R22, recorded in `runs/` with its result. The table gives the
requirements' targets against the measured results, from R20's routed
database unless the run says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the reference model | every bench run passes | 16 of 16 bench items pass on the RTL, and on the synthesized and final netlists (gatesim) | R20 |
| Throughput, `bench_cycles_per_block` | at most 640 | 525, and 634 in the slowest band of a frame without temporal vectors | R20 and R14, `test=workload` and `test=no_temporal` |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95%; the two survivors are proved equivalent | R21, R16 |
| Coverage, lines / branches | 90% / 90% | 100% / 99.57% | R21, and in CI |
| Cells | about 48,000, LANES 6 to 10 | 51,070 synthesized at LANES 9, 61,798 placed | R20 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 800 ps | +4.3 ps after the ECO (-19.4 ps routed) | R20 |
| Hold at FF, 8 ps | met | +5.7 ps | R20 |
| Outline | 1.6:1 at 56% starting utilization, 194.508 x 121.500 um frozen | 194.994 x 121.770 um at 56.04% (missed, see below) | R20 |
| Stall fanout (requirement 6) | setup at SS and hold at FF not negative | setup +67.3 ps, +229.8 ps to the clock gates | R20 |
| SLVT share | at most 32% of cells | 9.89% | R20 |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, none above M7 | R20 |
| Clock insertion / skew at SS | 300 ps / 30 ps | 288.7 ps latest, 29.7 ps skew | R20 |
| Static IR drop | 3% per rail | 1.70% on the worse rail at 90.6 mW (workload, TT) | R20 |
| DRC and LVS | no class of error beyond a stock block's | no marker, LVS passes | R20 |
| Electrical limits | slew, capacitance and fanout of Liberty and the SDC | 5 test enable pins at 325.5 ps against 320 ps at SS, 1 pin at 23.39 fF against 23.04 fF (missed) | R20 |
| Full sign-off run | SIGNOFF PASS | SIGNOFF OPEN, with goals, electrical and record open | R20 |

R20's three open items were these. The
floorplan stage sized the die again from the netlist, whose area the RTL
changes since freeze had grown by about 0.5%, so R20's die missed the locked outline.
The outline is now set in `flow/floorplan.tcl`. Clock gate copies made by
the tree stage kept the scan enable leaf of the gate that they copy, which
left five test enable pins 5.5 ps over the slew limit, and one driver was
over its capacitance limit in sign-off's extraction only. The tree stage
now joins each gate to its nearest leaf, and repair at global route keeps a
5% margin. The figures in `runs/signoff.csv` are R20's. R12's misses in DRC (M6.W.2), routing,
clock slew and scan enable slew, the rtl check and the clock targets are
closed by R20.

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
`scripts/check_floorplan.tcl`). The locked limits hold the die area, and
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
toggle rates. `tb/formal/mutant_proofs.sh` proves the mutants that the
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
