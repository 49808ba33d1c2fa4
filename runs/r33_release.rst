==============================================================
R33 Rebuild of release 1.2, the power recovery
==============================================================

Run
===

``make signoff THREADS=8`` from a clean checkout of commit cc96ec8 with
``build/`` empty, started 2026-12-21 14:47 UTC. The commit carries the E3
copy for each group of three lanes and the new clock gates chosen in R30,
the global-route balance that reads every group after a fresh estimate
(R29), the tree stage's scan enable leaves found at any level (R31) and
ECO margins of 12 ps for setup and 8 ps for hold, which keep release
1.1's +7.9 ps and +4.1 ps. The stages up to detailed routing took 65
minutes, 40 of them in detailed routing.

The ECO stage then stopped on a signal 11 in its hold round: the round
read each path's cells after a search or a swap had freed the paths that
``find_timing_paths`` returned. R27 had met the old 3 ps margin without a
hold swap, so the round had never swapped before. Commit cb8eab1 lists
each path's cells before the first search or swap, and ``make signoff`` at
cb8eab1 on the same build found the inputs of the 13 stages up to the
final report unchanged and ran the ECO stage, the GDS, the views,
sign-off and the project's own checks. Every check passed except
``record``, since ``runs/signoff.csv`` still held R27's figures (cell area
8,117.4 um2 against 8,894.9, power 72.946 mW against 80.437, synthesized
cells 48,905 against 51,070). The own checks passed 8 of 9 steps; the
failing step is the sign-off run itself.

``signoff run --record`` on a copy of that build wrote R33's figures to
``runs/signoff.csv`` (the recording run read SIGNOFF PASS with 28 checks
passed), and commit a366d35 carries them. ``make signoff THREADS=8`` at
a366d35 on the copied build found the inputs of all 20 flow stages
unchanged and ran only sign-off and the own checks. It read **SIGNOFF
PASS** with 29 checks passed (frozen, antenna, rebuilt, levels and faults
not applicable), and the own checks passed 9 of 9. ``signoff run
--release`` on the same build and commit also read SIGNOFF PASS. Release
1.2 is commit a366d35.

R34 ran ``make signoff THREADS=8`` from a clean checkout of cb8eab1 with
``build/`` empty, started 15:57 UTC. During detailed routing its checkout
was moved to a366d35, whose commits after cb8eab1 change only records and
documents, so that sign-off compared the rebuild with R33's recorded
figures. The router's passes went 14,319, 1,890, 1,320, 23 and 0, the ECO
stage's closing report equalled R33's, and all 91 of sign-off's figures
equalled R33's. It read **SIGNOFF PASS** with 29 checks passed, and the
own checks passed 9 of 9.

Flow
====

The flow's figures are given against R27, the rebuild of release 1.1.

========================================  ==========  ==========
Stage                                     R27         R33
========================================  ==========  ==========
Flops                                     10,557      9,069
Clock gates, copies after the split       106, 674    120, 621
Latest ungated leaf at the tree stage     283.5 ps    273.5 ps
Setup at SS after the tree (estimate)     -1.5 ps     -0.9 ps
Hold at FF after the tree (estimate)      +8.1 ps     +8.1 ps
Global-route wire length                  477,534 um  441,393 um
Setup at SS after global-route repair     -6.6 ps     -0.4 ps
Hold at FF after global-route repair      +4.4 ps     +1.2 ps
Global-route overflow                     0           0
Router violations after the first pass    15,937      14,319
Router violations at the end              0           0
Detailed routing                          47 min      40 min
Setup at SS, extracted, before the ECO    -15.4 ps    +2.7 ps
Hold at FF, extracted, before the ECO     -1.7 ps     +1.4 ps
Setup at SS after the ECO                 +7.9 ps     +12.1 ps
Hold at FF after the ECO                  +4.1 ps     +8.1 ps
Placed cells                              59,166      55,265
Standard-cell area                        8,895 um2   8,117 um2
SLVT share                                3.01%       2.81%
========================================  ==========  ==========

The router's passes went 14,319, 1,890, 1,320, 23 and 0 violations. The
ECO stage balanced the flop groups on extracted parasitics from
-29.2..0 ps to -13.5..+1.5 ps around 261.3 ps, swapped 102 cells to SLVT
in its setup round and 37 cells to a slower threshold in three hold
rounds (27, 6 and 4).

Power
=====

Sign-off's power at TT on the workload is given below by group, as R30's
table counts it (``scripts/power_table.py``).

=================  ==========  ==========  ==========
Group              R27 (mW)    R33 (mW)    Change
=================  ==========  ==========  ==========
Flops              11.528      7.719       -3.809
Clock gates        2.629       2.147       -0.482
Tree buffers       5.784       4.040       -1.744
Delay chains       3.153       2.401       -0.752
Dummy loads        0.226       0.158       -0.068
Combinational      7.023       6.378       -0.645
Cells              30.343      22.843      -7.500
Banks              50.094      50.103      +0.009
Total              80.437      72.946      -7.491
=================  ==========  ==========  ==========

The cells' power fell by 24.7%, against the 15% asked (at most 25.8 mW),
at the same 800 ps and outline. The workload took 17,733.6 ns in both
runs, and its energy fell from 1,426.4 nJ to 1,293.6 nJ. The ungated tree
lost most of its leaves to the new gates, and with them 112 of the 365
BUFx12 buffers. Leakage is 0.11 mW of the cells' power at TT.

======================  ==========  ==========
Unit                    R27 (mW)    R33 (mW)
======================  ==========  ==========
u_sad_array             16.637      13.724
top level (tree)        9.579       6.395
u_fetch                 1.369       1.310
u_project               0.851       0.196
u_select                0.614       0.250
u_result                0.378       0.336
u_regs                  0.299       0.038
u_reg_bridge            0.127       0.127
u_seq                   0.124       0.116
u_cur_intake            0.084       0.086
======================  ==========  ==========

``make corner-power`` read 19.63 mW of cells at SS, 22.77 mW at TT and
30.20 mW at FF (R27: 25.8, 30.3 and 40.1 mW).

Clock
=====

``make clock-report`` on the routed database read 246.2 ps latest and
18.8 ps of skew over 9,040 sinks of ``clk`` at SS (R27: 262.9 ps and
19.4 ps), and 55.3 ps and 1.9 ps for ``clk_reg``. The mean arrival at the
registers moved earlier by 10.4 ps at SS, 7.2 ps at TT and 5.3 ps at FF
(240.4, 180.4 and 148.1 ps against 250.8, 187.6 and 153.4 ps), which the
integration notes give for the chip's tree. Sign-off's worst clock slew
was 43.5 ps at TT.

Lane placement
==============

``scripts/far_flops.tcl`` on the routed databases:

======================  ==========  ==========
Flops from the driver   R30         R33
of their D pin
======================  ==========  ==========
60 um or more           544         270
30 to 60 um             1,280       811
SAD array, 60 um+       411         146
SAD array, 30 to 60 um  1,022       465
======================  ==========  ==========

Each lane still breaks at one stage, now at its 12 E6 registers in every
lane (R32), where release 1.1 broke lanes 0 to 2 at their 40 E5
registers. The worst setup path is no longer in a lane but from the
``axi_rvalid`` input to ``u_fetch/beat_slot[0]`` (+12.0 ps), and the worst
hold path from ``u_select/blk_cx[53]`` to ``u_seq/desc_cx[53]`` (+8.1 ps),
both in ``runs/r33_signoff_timing.txt``. The layout picture
``runs/kyanite_me_layout.png`` is drawn from R33's database.

Checks
======

The own checks on R33's database: the scan flush (8 chains, 9,069 flops),
the four-state reset check, SLVT share 2.81%, stall fanout (setup
+171.9 ps to registers, +199.3 ps to clock gates, +95.6 ps to banks; hold
+50.3 ps, +59.9 ps and +92.0 ps), the clock report, views-check (6 of 6)
and the floorplan check passed. The floorplan check now holds the frozen
die and fails above 57% starting utilization (DR-21); the netlist fills
the frozen outline to 53.79%. It was seen to fail on a netlist with the
SAD array counted twice (68.09%).

Sign-off's mutant check left three survivors: 0 and 98, proved
equivalent in R16, and 102, the update condition of
``u_project.neighbour_count`` held at 1, which the new gate makes
redundant. ``scripts/mutant_proof_102.sh`` proves it equivalent in
functional mode (``dprove`` from the all-zero state, then induction from
any equal state) and fails on the condition held at 0 or on the gate's
enable without ``record_valid``. Branch coverage fell from 99.57% to
96.87%, since the redundant conditions inside the new gates' blocks have
an arm that no cycle reaches.

Not checked
===========

A version of the E3 groups with the same slicing was compared lane by
lane with release 1.1's array at LANES 6 to 10 only in the review's
scratch simulation (DR-20); the testbench runs LANES 9, and the design's
groups were only elaborated at the other counts. The mutant proofs hold ``scan_en`` at 0. Every
figure on an SRAM path rests on the typical-only views and is an
estimate, and the banks' power is the specification's 22 mW added to
their Liberty figures.
