==================================================================
R55 Release 1.5: release 1.4.1 and the 1.333 GHz grade from one commit
==================================================================

1 Run
=====

R55 ran ``make signoff THREADS=8`` once, from 05:25 to 08:19 UTC on
2026-12-23 (174 minutes), in a clean checkout of commit 6e7f505 with
``build/`` empty (a link to an empty folder), in a folder beside the
project's so that sign-off finds the lock. The checkout was not moved
while it ran. The run built the frozen design, release 1.3, from its RTL
and scripts to the routed database, GDS and views, signed it off with
``signoff/kyanite_me.toml`` and ran its own checks; once the frozen
design was routed it built the grade ``kyanite_me_1333`` beside that
sign-off, from the frozen design's synthesized netlist with the
``axi_rvalid`` split, to its routed database, GDS and views. It then made
the metal-only ECO of release 1.4.1 on a patched copy and signed it off
with ``signoff/kyanite_me_drop_error.toml``, and beside it signed off the
grade with ``signoff/kyanite_me_1333.toml`` and ran the grade's own
checks. The times below are the stages' own and the files' times.

================================  =============
Part                              Time
================================  =============
Frozen design to the views        59.5 min (detailed routing 32.2 min)
Frozen sign-off                   13.4 min
Frozen own checks                 10.4 min
Grade to the views                about 64 min, from the frozen design's route (detailed routing 35.1 min)
ECO's copy, synthesis and stage   23 min (stage 22.0 min)
ECO views, digests, sign-off      23.7 min (views 6 min)
ECO own checks                    11.7 min
Grade sign-off                    13.4 min
Grade own checks                  12.2 min
Whole run                         174 min
================================  =============

2 Frozen design (release 1.3)
=============================

``signoff run signoff/kyanite_me.toml``::

  SIGNOFF PASS kyanite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 14 recorded figures equal R43's in ``runs/signoff.csv``: synthesized
cells 48,905, setup +13.023 ps at SS, hold +8.025 ps at FF, 72.941 mW with
the banks, wire length 347,157.7 um; router 0 markers. The RTL
simulation time was 2.49 s (R43: 2.07 s). Own checks 10 of 10
(``signoff-frozen: 10 passed, 0 failed``): floorplan, four-state reset,
scan flush of 8 chains and 9,069 flops, spare reach with 59 of 59
clusters complete, SLVT 2.76%, stall slack (setup +182.2 ps, hold
+50.4 ps), clock report (247.2 ps latest, 18.9 ps skew), views-check 6 of
6 on ``build/views``, corner power.

3 ECO (release 1.4.1)
=====================

``make eco-digests`` wrote both digests, and each equals its committed
one: the frozen database's base layers equal ``eco/release_1_3_base.digest``
(R35's) and every layer of the ECO's database equals
``eco/drop_error/release_1_4_layout.digest`` (R40's).

``signoff run signoff/kyanite_me_drop_error.toml``::

  SIGNOFF PASS kyanite_me_drop_error: 32 passed; not applicable: antenna, levels

Rebuilt 2 of 2, faults 2 of 2 (``base_cell_moved`` and ``eco_wire_moved``,
each caught by its rebuilt comparison), goals 12 of 12 (setup +13.059 ps
at SS, hold +8.025 ps at FF, ``cells_added`` 0), frozen 3 of 3
(``nets_rerouted`` 85), router 0 markers. All 14 recorded figures equal
R43's (and R40's). Own checks 10 of 10 (``signoff-eco: 10 passed, 0
failed``): sign-off, four-state reset on the patched copy, DROP_ERROR
mutants 14 of 14, scan flush of 8 chains and 9,071 flops, spare reach
with 57 complete clusters, SLVT 2.76%, stall slack (setup +182.3 ps, hold
+50.4 ps), clock report, views-check 6 of 6 on
``build/eco/drop_error/views``, corner power.

4 Grade (kyanite_me_1333)
=========================

The grade's stages repeated R54b's (``runs/r54_hold_reach.rst``): its
placed, tree and global-route stages wrote the same reports, and its
threshold stage's database is byte for byte R54b's. The tree stage moved
64 of 118 hold buffers at macro pins and the global-route stage 12 of 123;
the threshold stage took 4 of the tree's top buffers to LVT (mean arrival
of ``clk`` at SS 231.0 to 242.5 ps), 121 cells to SLVT in setup rounds
and 139 cells one threshold slower in hold rounds, one of them by a
measured swap (``u_sad_array/g_lane[3].e5_quad[20]`` to LVT). Stage
readings: setup SS +16.7 ps, hold FF +10.0 ps.

``signoff run signoff/kyanite_me_1333.toml``::

  SIGNOFF OPEN kyanite_me_1333 (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record was open under its pending row, since ``runs/signoff.csv``
had no row for the grade; every other check passed. Goals 12 of 12.

==============================  ==================================
Figure                          R55
==============================  ==================================
Setup, func, SS                 +16.695 ps (``u_sad_array/g_lane[7].e4_difference[88]`` to ``g_lane[7].e5_quad[29]``)
Setup, shift, SS                +607.5 ps
Hold, func and shift, FF        +9.626 ps (``axi_rdata[131]`` to ``u_fetch/beat_data[131]``)
Power at TT, workload           75.217 mW, of which cells 23.305 mW
Workload energy                 1,255.7 nJ over 16,693.6 ns
Static drop, VDD / VSS          5.80 / 5.14 mV (0.83% / 0.73%)
Synthesized cells               49,011
Placed cells, cell area         56,168, 8,238.7 um2
Wire length, vias               346,630.3 um, 568,031
Router markers, deck markers    0, 0 judged
Throughput                      525 cycles a block
==============================  ==================================

The worst paths are in ``runs/r55_signoff_timing.txt``. Own checks 10 of
10 (``grade-checks: 10 passed, 0 failed``), the sign-off run counted as
passing since SIGNOFF OPEN exits 0:

==========================  ======================================================
Check                       R55
==========================  ======================================================
Floorplan                   passed
Scan flush                  passed, 8 chains, 9,069 flops
Spare reach                 passed: 60 of 60 clusters complete; banks_and_resets 95th percentile 17.1 um
SLVT share                  3.74% of 56,168 cells, limit 32%
Stall slack at 750 ps       setup +128.6 ps, hold +49.7 ps; clock gates +113.7 / +72.7 ps; banks +31.5 / +97.6 ps
Clock report                clk 9,040 sinks, 224.3 to 249.1 ps, mean 242.5 ps, skew 24.8 ps
Mean clock arrival          242.5 / 179.4 / 144.7 ps at SS / TT / FF against release 1.3's 241.0 / 180.9 / 148.5 ps of the same run (+1.5, -1.5, -3.8 ps)
Views-check                 6 of 6 on ``build/grade_1333/views``
Corner power                cells 20.00 / 23.23 / 30.73 mW at SS / TT / FF, banks 29.75 mW
==========================  ======================================================

``make signoff`` ended with ``signoff-frozen: 10 passed, 0 failed``,
``grade-checks: 10 passed, 0 failed`` and ``signoff-eco: 10 passed, 0
failed``.

5 Record and release
====================

In a second clean checkout whose ``build/`` is the same folder, so that
the first checkout stayed as the run left it, each command ran with its
own ``--out``.

``signoff run signoff/kyanite_me_1333.toml --record`` at 6e7f505 (07:53
to 08:12)::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row kyanite_me_1333:record: remove the row
          note: 15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL kyanite_me_1333 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

It wrote the grade's 15 figures to ``runs/signoff.csv``, and the pending
row had nothing left under it. Commit 78278cd holds that file and removes
the row, so ``signoff/pending`` is empty; it differs from 6e7f505 in
``doc/``, ``runs/`` and ``signoff/pending`` alone, none of them an input
of a flow stage. The frozen design's and the ECO's rows were not recorded
again: every one of their figures in R55's reports equals the row that
the file already held (above), and the release runs compare them.

``signoff run --release`` then ran at 78278cd on R55's build for each
configuration; the grade's and the frozen design's side by side on 3
threads each (08:15 to 08:39), the ECO's on 6 (08:30 to 08:51).

``signoff run signoff/kyanite_me_1333.toml --release``::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kyanite_me_1333: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/kyanite_me.toml --release``::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS kyanite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/kyanite_me_drop_error.toml --release``::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS kyanite_me_drop_error: 32 passed; not applicable: antenna, levels

Commit 78278cd is therefore release 1.5.

The layout picture of the grade (``runs/kyanite_me_1333_layout.png``) was
drawn by ``make grade-layout-image`` from R54b's database, which is byte
for byte R55's.

6 Covered and left out
======================

Covered: the three parts built by this commit's scripts from a clean
checkout and signed off; release 1.3 and 1.4.1 held to R43's figures and
to R35's and R40's digests; the grade's record written from this run.
Left out: the grade's static drop at the plan's 81 mW (measured at its
workload power, 75.2 mW); the probe of the metal-only stage's constants
is R41's and was not part of this run.
