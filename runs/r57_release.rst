===================================================================
R57 Release 1.6: both parts from the RTL with DROP_ERROR and the mends
===================================================================

1 Run
=====

R57 ran ``make signoff THREADS=8`` once, from 22:23 on 2026-12-23 to
00:59 UTC on 2026-12-24 (156 minutes), in a clean checkout of commit
d3441c6 with ``build/`` empty (a link to an empty folder), in a folder
beside the project's so that sign-off finds the lock. The checkout was not
moved while it ran. It built the 800 ps part from the RTL of record (with
STATUS.DROP_ERROR and the two mends of R56) to the routed database, GDS
and views, signed it off with ``signoff/kyanite_me.toml`` and ran its own
checks; once that part was routed it built the grade ``kyanite_me_1333``
from the part's synthesized netlist with the ``axi_rvalid`` split, and
then signed off the grade with ``signoff/kyanite_me_1333.toml`` and ran
its own checks. ``signoff/pending`` held one record row for each part,
since ``runs/signoff.csv`` held the figures of releases 1.4.1 and 1.5.

================================  =============
Part                              Time
================================  =============
800 ps part to the views          65.8 min (detailed routing 33.0 min)
800 ps sign-off                   19 min
800 ps own checks                 16 min
Grade to the views                63.3 min (detailed routing 34.4 min)
Grade sign-off and own checks     about 33 min
Whole run                         156 min
================================  =============

2 800 ps part
=============

Flow, against R35 (release 1.3):

========================================  ==========  ==========
Stage                                     R35         R57
========================================  ==========  ==========
Synthesized cells                         48,905      50,944
Starting utilization, spares counted      54.28%      55.23%
Setup at SS after the tree (estimate)     -0.9 ps     -1.4 ps
Hold at FF after the tree (estimate)      +8.4 ps     +7.9 ps
Hold buffers of the tree stage            --          2,952
Setup at SS after global-route repair     -0.6 ps     -1.1 ps
Hold at FF after global-route repair      +8.2 ps     0.0 ps
Global-route overflow                     0           0
Router violations after the first pass    14,866      16,194
Router violations at the end              0           0
Setup at SS after the ECO stage           +13.0 ps    +13.3 ps
Hold at FF after the ECO stage            +8.0 ps     +7.7 ps
========================================  ==========  ==========

The router's passes went 16,194, 2,341, 1,465, 23, 5, 5 and 0
violations. The ECO stage's hold rounds left one path within 8 ps, a
scan hop from ``u_select/g_candidate[5].stored_y[9]`` straight to the SI
pin of ``u_select/window_kind[2]`` (+7.7 ps), whose launching flop has
too little setup room for the rounds' rule. A trial of the stage with the
grade's measured hold swaps on the same database, outside the build, found
no swap for it either.

``signoff run signoff/kyanite_me.toml``::

  SIGNOFF OPEN kyanite_me (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Goals 7 of 7. The record was open under its pending row: cell area,
synthesized cells and wire length lie more than 2% from release 1.4.1's
row.

==============================  ==================================
Figure                          R57
==============================  ==================================
Setup, func, SS                 +13.297 ps (``u_select/g_candidate[7].stored_y[9]`` to ``u_select/span[1]``)
Setup, shift, SS                +571.7 ps
Hold, func and shift, FF        +6.206 ps (``scan_in[6]`` to the SI pin of ``u_select/g_candidate[0].stored_y[15]``)
Power at TT, workload           73.460 mW, of which cells 23.369 mW
Workload energy                 1,304.9 nJ over 17,763.6 ns
Static drop, VDD / VSS          13.0 / 9.36 mV (1.86% / 1.34%)
Synthesized cells               50,944
Placed cells, cell area         58,883, 8,501.2 um2; utilisation 58.86%
Wire length, vias               361,108 um, 598,552
Router markers, deck markers    0, 0 judged (40,969 stock markers)
Throughput                      526 cycles a block
==============================  ==================================

Own checks, 10 of 11 (``signoff-frozen: 10 passed, 1 failed``):

==========================  ======================================================
Check                       R57
==========================  ======================================================
Sign-off                    SIGNOFF OPEN, only the record open (counted as passing: it exits 0)
Floorplan                   passed, starting utilization 55.23%
Four-state reset            passed
DROP_ERROR mutants          14 of 14 caught
Scan flush                  passed, 8 chains, 9,123 flops
Spare reach                 failed: 63 of 63 clusters complete; banks_and_resets 95th percentile 21.1 um, limit 20.0 um
SLVT share                  3.14% of 58,883 cells, limit 32%
Stall slack                 setup +207.3 ps, hold +50.3 ps; clock gates +201.5 / +69.3 ps; banks +121.8 / +74.2 ps
Clock report                clk 9,094 sinks, 225.6 to 254.2 ps, mean 241.3 ps, skew 22.1 ps
Views-check                 6 of 6 on ``build/views``
Corner power                cells 20.16 / 23.30 / 30.86 mW at SS / TT / FF, banks 27.95 mW
==========================  ======================================================

The spare reach miss is the one the grade had in R52: hold buffers that
the repair puts at the banks' pins lie beyond the spares' reach.
``flow/hold_reach.tcl`` moves them within 15 um of a cluster, and runs
only with ``KME_GRADE``.

3 Grade (kyanite_me_1333)
=========================

The grade's threshold stage made 3 measured hold swaps (among them
``u_select/clamp_y[8]`` to RVT) and read setup SS +14.1 ps and hold FF
+7.0 ps.

``signoff run signoff/kyanite_me_1333.toml``::

  SIGNOFF FAIL kyanite_me_1333 (not signed off): 27 passed; failed: goals; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Goals: hold at FF +6.942 ps in both modes against the grade's goal of
+8 ps; every other goal met. The record was open under its pending row.

==============================  ==================================
Figure                          R57
==============================  ==================================
Setup, func, SS                 +14.086 ps (``u_sad_array/g_lane[7].e5_quad[11]`` to ``g_lane[7].e6_row[11]``)
Setup, shift, SS                +565.8 ps
Hold, func and shift, FF        +6.942 ps (``scan_in[1]`` to the SI pin of ``u_sad_array/g_lane[4].e4_difference[118]``)
Power at TT, workload           76.460 mW, of which cells 24.565 mW
Workload energy                 1,278.7 nJ over 16,723.6 ns
Static drop, VDD / VSS          5.81 / 5.14 mV (0.83% / 0.73%)
Synthesized cells               51,042
Placed cells, cell area         58,636, 8,491.1 um2; utilisation 58.81%
Wire length, vias               359,412 um, 596,494
Router markers, deck markers    0, 0 judged
Throughput                      526 cycles a block
==============================  ==================================

Own checks, 8 of 10 (``grade-checks: 8 passed, 2 failed``): sign-off
failed (goals, above); floorplan passed; scan flush passed (8 chains,
9,123 flops); spare reach failed: 61 of 61 clusters complete, but
``u_reg_bridge``'s 95th percentile is 14.1 um against 14.0 um; SLVT
4.39% of 58,636 cells; stall slack setup +158.4 ps, hold +50.2 ps, clock
gates +173.8 / +70.0 ps, banks +67.1 / +83.5 ps; clock report ``clk``
9,094 sinks, 220.5 to 246.8 ps, mean 240.1 ps, skew 26.3 ps; mean clock
arrival 240.1 / 179.3 / 146.4 ps at SS / TT / FF against the 800 ps
part's 241.3 / 180.7 / 148.0 ps of the same run (-1.2, -1.4, -1.6 ps;
``clk_reg`` within 0.9 ps); views-check 6 of 6 on
``build/grade_1333/views``; corner power cells 21.15 / 24.49 / 32.42 mW
at SS / TT / FF, banks 29.75 mW.

4 Both parts' worst hold path
=============================

In both parts the worst hold path at FF is a scan input port to the SI
pin of the head of its chain, through the port's input buffer alone:
the input's minimum delay counts from the mean clock arrival, and the head
flop's clock arrives 22 ps later. The threshold stage swaps cells and adds
none, so it cannot lengthen such a path. The worst paths are in
``runs/r57_signoff_timing.txt``.

5 Record and release
====================

In a second clean checkout (of d697d3b, which differs from d3441c6 in
documents, records and comments alone) whose ``build/`` is R57's folder,
``signoff run signoff/kyanite_me.toml --record`` wrote the 800 ps part's
14 figures and ``signoff run signoff/kyanite_me_1333.toml --record`` the
grade's 15 figures to ``runs/signoff.csv``. Commit bdbd4eb holds both rows and
removes both record rows from ``signoff/pending``, which lists the
grade's two hold goals instead; it differs from d3441c6 in ``doc/``,
``runs/``, ``signoff/``, comments of make files and the README alone, none
of them an input of a flow stage.

``signoff run --release`` then ran at bdbd4eb on R57's build for each
part, side by side on 7 threads each (01:43 to 02:08)::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS kyanite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  FAIL  goals        10 of 12 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL kyanite_me_1333 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The 800 ps part is signed off. The grade is not: the release bars leave
nothing open, and its hold at FF, +6.9 ps, misses the goal of +8 ps.
