=====================================================================
R58 and R59 Release 1.7: hold, spare reach and the grade's setup path
=====================================================================

1 Runs
======

R58 ran ``make signoff THREADS=8`` once, from 03:09 to 05:55 UTC on
2026-12-24 (166 minutes), in a clean checkout of commit 5b85f5e with
``build/`` empty (a link to an empty folder), in a folder beside the
project's so that sign-off finds the lock. It built the 800 ps part from
release 1.6's RTL to the routed database, GDS and views, signed it off
with ``signoff/kyanite_me.toml`` and ran its own checks; once that part
was routed it built the grade ``kyanite_me_1333`` from the part's
synthesized netlist with the ``axi_rvalid`` split, and then ran sign-off
on the grade with ``signoff/kyanite_me_1333.toml`` and its own checks.
``signoff/pending`` held the grade's two hold goals.

R59 ran ``make signoff THREADS=8`` at commit 089022d in the same checkout
on R58's build, from 06:09 to 07:26 UTC. Every stage up to the fill
(``6_final``) found its inputs unchanged by content and was taken from
R58; the new route ECO stage and every stage after it ran, and so did
both sign-off runs and all own checks.

The RTL, constraints, testbench and every sign-off configuration are
release 1.6's (d3441c6). 5b85f5e changes the flow alone, against R57's
misses:

* The tree and global-route stages lower the minimum input delay of
  ``scan_in[0]`` to ``scan_in[6]`` by 20 ps before hold repair
  (``flow/scan_in_hold.tcl``); the SDC that sign-off and the views read
  keeps 0 ps. In R57 those ports' paths to their chain heads read +6.2 ps
  (800 ps part) and +6.9 ps (grade) at sign-off, after the flow had
  repaired them to 10 ps.
* ``flow/hold_reach.tcl`` moves the hold buffers at the banks' pins within
  15 um of a spare cluster on the 800 ps part too (R57: 95th percentile of
  ``banks_and_resets`` 21.1 um against 20 um).
* The threshold stage's hold margin is 10 ps on both parts (8 ps on the
  800 ps part before), and its measured hold swaps run on both.
* The spare stage covers control cells to 12 um, 2 um inside the reach
  check's 14 um (R57: the grade's ``u_reg_bridge`` at 14.1 um).

089022d adds, against R58's two grade misses (section 3):

* Stage ``6_1_route_eco`` (``flow/route_eco.tcl``) between the fill and
  the threshold stage. On the filled routed database and its parasitics,
  each endpoint whose setup at SS is negative gets a BUFx4f next to the
  output on its path with the slowest slew, if over 150 ps; the fill is
  taken out, the buffer legalized with every other cell locked, the fill
  put back, the touched nets routed by the incremental global and detailed
  routers, the database written and then extracted. With no such
  endpoint, database and parasitics pass on unchanged.
* The threshold stage writes the mean arrival of ``clk`` at SS, and the
  grade's run of it steers to the 800 ps part's of the same build instead
  of release 1.3's fixed 241.0 ps.

A trial from R57's placement, in the project's own ``build/`` and outside
any record, ran the spare stage, placement and the tree stage on both
parts with an offset of 10 ps, before 5b85f5e was committed with 20 ps:
after the tree, ``scan_in[6]``'s hold at FF rose from 16.5 to 26.2 ps on
the 800 ps part, and the spare reach read 19.4 um on its banks' group and
10.2 um on the grade's register bridge. Two trials of the route ECO ran
on copies of R58's grade databases: the first, which extracted in the
session before routing and started from the database before the fill,
left the detailed router with 1,052,066 markers at 60% of its first pass
and was stopped; the second, on the filled database with its SPEF read,
read 45 markers after the first pass and was stopped in the second, to
free the memory for R59.

================================  =============
Part                              Time
================================  =============
R58: 800 ps part to the views     70 min (detailed routing 34.9 min)
R58: 800 ps sign-off              23 min
R58: 800 ps own checks            15 min
R58: grade to the views           71 min (detailed routing 37.4 min)
R58: grade sign-off, own checks   35 min
R58: whole run                    166 min
R59: 800 ps route ECO to views    about 10 min (no endpoint to buffer)
R59: grade route ECO stage        31.1 min
R59: whole run                    77 min
================================  =============

2 800 ps part
=============

Flow in R58, against R57 (release 1.6):

========================================  ==========  ==========
Stage                                     R57         R58
========================================  ==========  ==========
Synthesized cells                         50,944      50,944
Spare clusters                            63          78
Starting utilization, spares counted      55.23%      55.35%
Setup at SS after the tree (estimate)     -1.4 ps     -1.4 ps
Hold at FF after the tree (estimate)      +7.9 ps     +7.7 ps
Hold buffers of the tree stage            2,952       2,921
Setup at SS after global-route repair     -1.1 ps     -2.4 ps
Hold at FF after global-route repair      0.0 ps      -2.7 ps
Global-route overflow                     0           0
Router violations after the first pass    16,194      16,227
Router violations at the end              0           0
Setup at SS after the ECO stage           +13.3 ps    +12.5 ps
Hold at FF after the ECO stage            +7.7 ps     +8.1 ps
========================================  ==========  ==========

The hold figures of the tree and global-route stages are the flow's own,
read with the scan inputs' minimum delay at -20 ps; the ECO stage reads
the SDC of sign-off. The router's passes went 16,227, 2,111, 1,451, 30,
4, 4 and 0 violations. The ECO stage's hold rounds swapped 66, 5 and 2
cells and one measured swap (``u_project/product_low[0][31]`` to RVT),
and left one path within 10 ps: the scan hop from
``u_select/g_candidate[5].stored_y[9]`` to the SI pin of
``u_select/window_kind[2]`` at +8.1 ps, whose launching flop has too
little setup room for a slower twin.

``signoff run signoff/kyanite_me.toml`` in R58::

  SIGNOFF PASS kyanite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Goals 7 of 7; record 16 of 16 against R57's row. In R59 the route ECO
stage found no endpoint with negative setup (worst +2.4 ps at SS before
the threshold stage), passed the database on, and the threshold stage
wrote a database equal to R58's, byte for byte (the GDS stage found its
input unchanged). R59's sign-off read the same verdict and figures, and
its own checks passed 11 of 11 again.

==============================  ==================================
Figure                          R58
==============================  ==================================
Setup, func, SS                 +12.542 ps (``u_select/reach_kind[1]`` to ``u_select/span[15]``)
Setup, shift, SS                +562.7 ps
Hold, func and shift, FF        +8.118 ps (``u_select/g_candidate[5].stored_y[9]`` to the SI pin of ``u_select/window_kind[2]``)
Worst scan input hold, FF       ``scan_in[7]`` +11.2 ps; ``scan_in[0]`` to ``scan_in[6]`` not among the ten worst endpoints
Power at TT, workload           73.345 mW, of which cells 23.255 mW
Workload energy                 1,302.9 nJ over 17,763.6 ns
Static drop, VDD / VSS          12.99 / 9.35 mV (1.86% / 1.34%)
Synthesized cells               50,944
Placed cells, cell area         59,094, 8,527.6 um2; utilisation 58.97%
Wire length, vias               361,092 um, 598,055
Router markers, deck markers    0, 0 judged (40,376 stock markers)
Throughput                      526 cycles a block
==============================  ==================================

Own checks in R58, 11 of 11 (``signoff-frozen: 11 passed, 0 failed``):

==========================  ======================================================
Check                       R58
==========================  ======================================================
Sign-off                    SIGNOFF PASS, 29 checks
Floorplan                   passed, starting utilization 55.35%
Four-state reset            passed
DROP_ERROR mutants          14 of 14 caught
Scan flush                  passed, 8 chains, 9,123 flops
Spare reach                 passed: 78 of 78 clusters complete; farthest control cell 17.4 um, datapath 23.2 um; 95th percentiles at most 11.1 um (control) and 16.9 um (datapath; ``banks_and_resets`` 16.7 um)
SLVT share                  2.57% of 59,094 cells, limit 32%
Stall slack                 setup +199.3 ps, hold +50.6 ps; clock gates +170.0 / +71.6 ps; banks +110.6 / +77.6 ps
Clock report                clk 9,094 sinks, 229.8 to 251.9 ps, mean 244.3 ps, skew 22.1 ps; clk_reg 62.3 to 64.2 ps
Views-check                 6 of 6 on ``build/views``
Corner power                cells 19.94 / 23.19 / 30.71 mW at SS / TT / FF, banks 27.95 mW; 1,248 spares, 1.36 uW at TT
==========================  ======================================================

3 Grade in R58
==============

The grade's flow: 80 spare clusters (61 in R57), starting utilization
55.31%, hold buffers of the tree stage pulled within 15 um (93 moved)
and of the global-route stage (12 moved), setup at SS -14.7 ps and hold
at FF +7.0 ps after global-route repair (the flow's reading), router
passes 16,735, 2,287, 1,451, 53, 7, 7 and 0 violations. The threshold stage read setup at SS
-27.0 ps on one endpoint before its swaps; it swapped clock cells in
three rounds, 148 cells for setup, 122 for hold and one measured hold
swap (``u_select/clamp_y[8]`` to RVT), and ended at setup -6.8 ps and
hold +9.5 ps. Its arrival step read the mean of ``clk`` at SS at 238.9 ps,
within 2 ps of release 1.3's 241.0 ps, and moved nothing.

``signoff run signoff/kyanite_me_1333.toml``::

  SIGNOFF FAIL kyanite_me_1333 (not signed off): 26 passed; failed: slack, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

* slack: setup at SS -6.788 ps on 1 of 19,467 endpoints,
  ``u_sad_array/g_lane[7].e5_quad[11]`` to ``g_lane[7].e6_row[11]``.
* goals: the setup goal of +12 ps, and both hold goals' pending rows,
  under which nothing failed (hold at FF +9.466 ps in both modes, on
  ``u_select/g_candidate[6].stored_y[0]`` to the SI pin of
  ``g_candidate[3].stored_y[3]``).
* record: setup -6.788 ps against R57's +14.086 ps, outside 15 ps.

Power 76.47 mW at TT, 24.58 mW of it in the cells; static drop 5.81 mV
(VDD) and 5.14 mV (VSS); 59,019 placed cells; SLVT 4.30%; 526 cycles a
block.

Own checks, 8 of 10: sign-off failed (above), and clock-arrival-match
failed: ``clk`` at SS 238.9 ps against the 800 ps part's 244.3 ps of the
same run (-5.4 ps, tolerance 5 ps; TT -3.7 ps, FF -2.9 ps; ``clk_reg``
within 0.4 ps). Floorplan, scan flush (8 chains, 9,123 flops), spare
reach (80 of 80 clusters complete, farthest control cell 17.6 um,
datapath 23.0 um, 95th percentiles within 10.2 and 16.5 um), SLVT share,
stall slack (setup +142.0 ps, hold +50.2 ps, clock gates +188.3 /
+70.1 ps, banks +51.2 / +74.5 ps), clock report (``clk`` 223.6 to 245.3
ps, skew 21.7 ps), views-check (6 of 6) and corner power passed.

The failing path is the grade's worst of R57 too, on the same placement:
its last gate, ``u_sad_array/_34620_`` (AOI211x1, SLVT) at (108.0, 47.5)
um, drives the 82 um (Manhattan) wire to ``g_lane[7].e6_row[11]`` at
(164.4, 73.7) um. R57 read +14.1 ps on it; against R57, the wire carries
17.7 fF instead of 15.9 fF (the gate and wire 11.6 ps slower, slew 272
ps), the capture gate ``u_e6_gate/u_icg`` is an ICGx2 of LVT instead of
RVT after the clock balance (6.6 ps earlier), and the flop's setup time
2.7 ps longer with the slower slew. Every cell on the path is SLVT, so
the threshold stage can take nothing more from it. The arrival miss
comes from the target: the 800 ps part, balanced to its latest group,
came to 244.3 ps (R57: 241.3 ps), while the grade steered to 241.0 ps.

4 R59: route ECO and arrival target
===================================

R59 ran ``make signoff THREADS=8`` at 089022d on R58's build.

800 ps part: the route ECO stage read setup at SS +2.4 ps at worst before
the threshold stage, found no endpoint to buffer and passed the database
and its parasitics on (64 s). The threshold stage then wrote a database
equal to R58's byte for byte (its GDS stage found its input unchanged),
with the same swaps and the same slack (+12.5 ps, +8.1 ps), and wrote the
mean arrival of ``clk`` at SS, 244.340 ps. Sign-off read SIGNOFF PASS, 29
checks, with R58's figures, and the own checks passed 11 of 11.

Grade: the route ECO stage (1,868 s) found the one endpoint at -27.0 ps
and buffered ``u_sad_array/_34620_/Y`` (271.7 ps of slew) with
``route_eco_buf05957``, a BUFx4f of SLVT placed at (108.54, 47.79) um,
0.2 um from where it was put. The incremental detailed route hit DRT-1231
once, on ``u_result/best_sum[12]/D`` (net ``u_result/new_key[44]``, which
lost its wires and was routed again), read 45 markers after its first
pass and 17 from its second on, and stopped with 17, all of which its
report puts on the new net ``route_eco_net05956``, on M4 along y = 47.7
um from x = 111.7 to 163.6 um: eleven shorts (with VSS and nine signal
nets of the SAD array and the fetch unit) and six end-of-line keep-outs,
the routed nets beside it held fixed. The stage counted no marker and wrote the database. After
it, the flow's reading was setup at SS +0.3 ps before the threshold
stage and +15.1 ps after it, and hold at FF +9.5 ps. The threshold stage
read the 800 ps part's 244.3 ps, took two top buffers to LVT and brought
the grade's mean from 238.9 to 245.7 ps at SS (148.0 ps at FF).

``signoff run signoff/kyanite_me_1333.toml`` in R59::

  SIGNOFF FAIL kyanite_me_1333 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Goals 12 of 14: the two rows of ``signoff/pending`` for the hold goals
failed because nothing failed under them any more. Every other check
passed: setup at SS +15.072 ps (``u_select/g_candidate[6].stored_x[4]``
to ``u_select/reach[7]``), hold at FF +9.466 ps, shift setup +567.2 ps,
routing 6 of 6 (0 shorts, 0 rule violations, 0 opens of 58,329 signal
nets), LVS 7 of 7 (0 shorts, 0 opens), the DRC deck with no judged
marker on the 52 windows that it drew, the record 17 of 17 against
R57's row; 76.46 mW at TT (24.57 mW of cells), 59,020 placed cells, mean
arrival of ``clk`` 245.7 / 182.5 / 148.0 ps. The new net's route in the
written database (sign-off's ``routing/nets.def``) runs on M2 to M6,
stepping between M4 tracks from y = 47.34 to 47.82 um; the router's report
places its 17 markers on M4 at y = 47.71 to 47.74 um, where the net has
M4 wires only between x = 126.2 and 128.4 um and 133.5 and 141.4 um, not
at x = 111.7 um, the first marker, nor at 143.6 to 163.6 um, the last
ones. Why the router's last report and the written route
disagree was not found.

The stage took the fill out with ``remove_fillers``, which removes every
cell of the spacer class, the DECAP cells with the plain fillers, and put
back plain fillers alone: the grade's 6_final database holds 6,500 DECAP
cells, and its 6_1_route_eco and 6_2_eco databases none. Sign-off checks
no decap, so R59's grade lacks the specification's decap (section 6.6)
and is not a release. 4062e11 had taken the stage out on the router's
markers; 05754b2 restored it when sign-off passed the database, and
d471e9a took it out again on the decap, before any release run at
05754b2 ended (the grade's ``--release`` run there was stopped).

The route ECO stage is out of the flow (d471e9a); its script stays at
089022d. The arrival steering is kept. The grade at the current commit,
with the steering and without the route ECO, has not been built.

5 Record and release
====================

In a clean checkout of 089022d whose ``build/`` is R58's folder (after
R59, whose 800 ps part equals R58's), ``signoff run
signoff/kyanite_me.toml --record`` wrote the 800 ps part's 14 figures to
``runs/signoff.csv`` (06:39 to 07:05; SIGNOFF PASS, 28 checks, record
not compared). Commit 71e4eb1 holds the row and moves the grade's
pending rows from its hold goals, which R58 meets, to its setup path;
it differs from 5b85f5e in the flow changes of 089022d and 4062e11, in
documents, records and ``signoff/pending``. The grade's row stays
release 1.6's (R57), since its build is not released.

``signoff run signoff/kyanite_me.toml --release`` at 71e4eb1 on the same
build (07:06 to 07:31, 6 threads)::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS kyanite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 800 ps part is signed off as release 1.7. The grade is not: R58's
database fails setup and its clock arrival check, and R59's lacks the
decap. A ``--release`` run of the grade at 05754b2 was stopped once the
decap was found missing. d471e9a returns the flow and ``signoff/pending``
to 71e4eb1's.

R59's grade own checks passed 9 of 10: sign-off failed (above), and the
clock arrival check passed (+1.4, +0.2, -0.8 ps for ``clk`` at SS, TT,
FF against the 800 ps part's; ``clk_reg`` within 0.4 ps); scan flush,
spare reach (80 of 80 clusters), SLVT share (4.29%), stall slack,
clock report (``clk`` 230.5 to 251.2 ps, skew 20.6 ps), views-check and
corner power (cells 21.17 / 24.50 / 32.43 mW) passed on its database.
