==============================================================
R27 Rebuild with the reworked clock tree, signed off
==============================================================

Run
===

``make signoff THREADS=8`` from a clean checkout of commit a4a63f7 with
``build/`` empty, started 2026-12-21 04:50 UTC. The commit carries R24's
tree rework, the balance on global routes and in the ECO stage, the 20%
capacitance margin of global-route repair and R25's fix of the gate
output nets' routing rule. The flow took 91 minutes to the views (47 of
them in detailed routing), and sign-off and the project's own checks
26 minutes more.

That sign-off read SIGNOFF FAIL with 27 checks passed. Electrical failed
only on its pending row, under which nothing failed any more, and record
failed because ``runs/signoff.csv`` still held R22's figures (cell area
8,894.8 um2 against 9,448.7, power 80.437 mW against 92.091, wire length
376,050 um against 391,400). Of the own checks, the scan flush failed
in its Verilator build, since its clock gate model had only the SL
flavours and the ECO stage's clock balance had swapped gates to L and R.

Three commits followed, none of them an input of a flow stage:

* 1a103e5 gives the scan flush's model all fifteen gate cells (five sizes
  in SL, L and R). The flush then passed on R27's database.
* 49e9496, on a copy of R27's build, ran ``signoff run --record``, which
  wrote R27's figures to ``runs/signoff.csv``. This commit also carries
  the testbench of R28.
* d2f5552 commits those figures and empties ``signoff/pending``.

``make signoff THREADS=8`` at d2f5552, from a clean clone with the copied
build, found the inputs of all 20 flow stages unchanged and ran only
sign-off and the own checks. It read **SIGNOFF PASS** with 29 checks passed
(frozen, antenna, rebuilt, levels and faults not applicable), and the own
checks passed 9 of 9. ``signoff run --release`` on the same database and
commit also read SIGNOFF PASS. Every figure on an SRAM path rests on a
typical-only view and is an estimate.

Flow
====

The flow's figures are given below against R22, the last full rebuild.

========================================  ==========  ==========
Stage                                     R22         R27
========================================  ==========  ==========
Setup at SS after the tree (estimate)     -1.8 ps     -1.5 ps
Hold at FF after the tree (estimate)      +7.6 ps     +8.1 ps
Setup at SS after global-route repair     -2.6 ps     -6.6 ps
Hold at FF after global-route repair      +9.1 ps     +4.4 ps
Global-route overflow                     0           0
Router violations after the first pass    17,581      15,937
Router violations at the end              0           0
Detailed routing                          2 h 18 min  47 min
Setup at SS, extracted, before the ECO    -3.3 ps     -15.4 ps
Hold at FF, extracted, before the ECO     -1.4 ps     -1.7 ps
Setup at SS after the ECO                 +3.9 ps     +7.9 ps
Hold at FF after the ECO                  -1.4 ps     +4.1 ps
Placed cells                              63,187      59,166
Standard-cell area                        9,449 um2   8,895 um2
SLVT share                                10.79%      3.01%
========================================  ==========  ==========

The tree stage removed the 1,893 buffers below the gates, gave 631 gate
output nets the default rule and sized the 674 gates (150 ICGx2, 127
ICGx3, 255 ICGx4, 76 ICGx5 and 66 ICGx8DC, all SL). On global routes the
807 flop groups were balanced to 278.9 ps and ended from -14.3 to
+10.9 ps around it, with 24.95% routing demand. The router's passes went
15,937, 2,143, 1,433, 47, 7, 7 and 0 violations.

Before its setup and hold rounds, the ECO stage balanced the flop groups
on extracted parasitics from -33.3..0 ps to -15.5..+1.5 ps around the
latest group (273.1 ps), in six rounds of threshold swaps of clock cells.
The setup round then swapped 46 cells and no hold swap was needed. At SS
4 endpoints are within 10 ps of setup (TNS 0), and at FF 80 within 10 ps
of hold.

The ECO stage's closing report (the flow's timer, extracted parasitics,
functional mode) is given below for each corner that it loads.

=================  ==========  =========  ======================
Check              Worst       TNS        Endpoints within 10 ps
=================  ==========  =========  ======================
Setup at SS        +7.9 ps     0          4
Hold at FF         +4.1 ps     0          80
Setup at FF        +138.0 ps   0          0
Hold at SS         +12.3 ps    0          0
=================  ==========  =========  ======================

At TT, sign-off read +96.9 ps of setup and +12.3 ps of hold.

Sign-off
========

Sign-off's figures at d2f5552 are given below against R22.

==============================  ==============  ==============
Figure                          R22             R27
==============================  ==============  ==============
Setup at SS (func)              +3.9 ps         +7.9 ps
Hold at FF (func and shift)     -1.4 ps         +4.1 ps
Clock slew, worst at TT         32.0 ps         40.4 ps
Port register skew at SS        17.7 ps         12.0 ps
Slew, worst at SS               339 ps (miss)   301.7 ps
Capacitance, worst              23.26 fF        16.86 fF
                                (miss)
DRC violations                  0               0
Router violations               0               0
Static drop, VDD / VSS          1.89% / 1.37%   1.86% / 1.34%
Power at TT, workload           92.1 mW         80.4 mW
==============================  ==============  ==============

The worst setup path runs through a lane's SAD adder from the E4 to the
E5 registers, and the worst hold path from a registered write datum of
the projection unit into the co-located bank. Both are in
``runs/r27_signoff_timing.txt``.

The project's clock report on the routed database reads 262.9 ps latest
insertion and 19.4 ps skew for ``clk`` at SS over 10,528 sinks (R22:
310.5 ps and 36.8 ps), against the specification's 300 ps and 30 ps. The
banks' clocks arrive from 195.3 to 262.9 ps. ``clk_reg`` reads 54.8 ps
and 1.4 ps. The other own checks read: floorplan 56.31% starting
utilization, reset check 7 control outputs known, scan flush 8 chains
and 10,557 flops, SLVT share 3.01% of 59,166 cells, stall fanout slack
+172.6 ps setup and +40.4 ps hold to the pipeline registers, +185.3 ps
and +63.0 ps to the clock gates, +73.5 ps and +111.5 ps to the banks,
and the views read back 6 of 6.

What changed
============

R22's misses of slack, slew, capacitance and the clock targets are
closed. With the gates driving their flops, the latest insertion is
47.6 ps shorter than R22's, and the ECO stage's balance left the flop
groups within 17 ps of each other before timing repair. Sign-off slack is
positive in every mode and corner without the hold swaps that R23 needed.
The 20% capacitance margin of global-route repair leaves the worst pin at
73% of its limit. The block has 4,021 fewer cells than R22 and a third of
its SLVT share, and power at TT is 12.7% lower.

Open and not checked
====================

* The setup margin is small (+7.9 ps at SS, 4 endpoints within 10 ps),
  as is the hold margin (+4.1 ps at FF, 80 within 10 ps). A top that
  times the block flat can read hold a few ps worse.
* The global-route balance's threshold swaps still move groups that
  they do not touch (R24). R29 found the cause in the balance reading
  arrivals while the swapped cells' nets have no parasitics, not in the
  estimate, and the fix has not been made. The ECO stage's balance on
  extracted parasitics brings the groups back, so the clock targets were
  met here.
* No second placement or routing seed was tried.
