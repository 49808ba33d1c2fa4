==================================================================
R54 Speed grade at 750 ps: hold buffers within the spares' reach
==================================================================

1 Run
=====

R54 rebuilt the grade in ``build/grade_1333`` from the tree stage on, on 8
threads, with R52's stages up to placement taken by their content hash
(R52's build was moved aside first). It is the first build with
``flow/hold_reach.tcl``: after each hold repair of the tree and global
route stages, every hold buffer that drives a macro pin is moved in a
straight line toward its nearest spare cluster until it is 15 um from the
cluster's buffer, and the stage then legalizes. The threshold stage ran
twice: R54a with R52's script, and R54b with the measured hold swaps
below. ``make signoff-grade THREADS=4`` then ran on R54b's database. Both
changes run only with ``KME_GRADE``; release 1.3's stages are as they
were. The scripts are those of commit 6e7f505.

2 Build
=======

============================  ==========  =====================================
Stage                         Time        Reading
============================  ==========  =====================================
Tree and its repair           369 s       setup SS +16.4 ps, hold FF +6.9 ps (R52: the same; 30 endpoints within 10 ps of hold, R52: 42)
Global route and repair       552 s       setup SS -16.0 ps, hold FF +8.7 ps (R52: -16.8 ps, +1.4 ps)
Detailed route                1,917 s     15,682 markers after the first pass, 0 after the last
Threshold stage, R54a         143 s       setup SS +16.7 ps, hold FF +7.2 ps
Threshold stage, R54b         153 s       setup SS +16.7 ps, hold FF +10.0 ps
============================  ==========  =====================================

The tree stage moved 64 of the 118 hold buffers that drive a macro pin,
and the global route stage 12 of 123. Spare reach, which R52 failed on
the banks' group at every stage from the tree on (95th percentile 21.6 um
on the tree stage's database, 21.7 um on the routed one), passed on each
database: 16.2 um after the tree stage, 17.1 um after global route and on
the final database, the same as release 1.3's.

R54a's threshold stage left one hold path at +7.2 ps at FF, below the
grade's goal of +8 ps; sign-off's slack check read the same, +7.25 ps in
both modes. It is a scan hop in the SAD array, from the QN of
``u_sad_array/g_lane[3].e5_quad[20]`` straight to the SI pin of
``g_group[0].e3_ref[73]``, with no cell between. The hold rounds take one
cell of a path one threshold slower, and only a cell with 60 ps of setup
room at SS through its output; the launching SLVT flop had 40.8 ps, so
the rounds had nothing to take. For the grade, a path that that rule
leaves now gets its cells tried in turn, and a swap stays only where,
timed after it, setup at SS through the cell keeps the stage's margin of
15 ps with its output slew under 150 ps, and hold at FF at the cell's data
pins is no worse than before or keeps the margin of 10 ps. R54b took that
flop to LVT (one measured swap) and read hold at FF +10.0 ps with no
endpoint within 10 ps.

3 Sign-off and own checks
=========================

``signoff run signoff/kyanite_me_1333.toml -j 4`` on R54b::

  SIGNOFF OPEN kyanite_me_1333 (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Goals 12 of 12: setup at SS +16.695 ps in func
(``u_sad_array/g_lane[7].e4_difference[88]`` to ``g_lane[7].e5_quad[29]``)
and +607.5 ps in shift; hold at FF +9.626 ps in both modes
(``axi_rdata[131]`` to ``u_fetch/beat_data[131]``); cell power 23.305 mW
(75.217 mW with the banks). Static drop 5.80 mV on VDD and 5.14 mV on VSS
(0.83% and 0.73%). Router and deck: 0 violations, 0 judged markers.

``make signoff-grade``: 10 passed, 0 failed, with the sign-off run
counted as passing since SIGNOFF OPEN exits 0 (the record is open until
the release run).

==========================  ======================================================
Check                       R54b
==========================  ======================================================
Floorplan                   passed
Scan flush                  passed, 8 chains, 9,069 flops
Spare reach                 passed: 60 of 60 clusters complete; banks_and_resets 95th percentile 17.1 um (R52: 21.7 um)
SLVT share                  3.74% of 56,168 cells, limit 32%
Stall slack at 750 ps       setup +128.6 ps, hold +49.7 ps; clock gates +113.7 / +72.7 ps; banks +31.5 / +97.6 ps
Clock report                clk 9,040 sinks, 224.3 to 249.1 ps, mean 242.5 ps, skew 24.8 ps
Mean clock arrival          242.5 / 179.4 / 144.7 ps at SS / TT / FF against release 1.3's 241.0 / 180.9 / 148.5 ps (+1.5, -1.5, -3.8 ps)
Views-check                 6 of 6 on ``build/grade_1333/views``
Corner power                cells 20.00 / 23.23 / 30.73 mW at SS / TT / FF, banks 29.75 mW
==========================  ======================================================

4 Covered and left out
======================

Covered: the grade's stages from the tree on with both changes, its
sign-off and its own checks on the routed database. Left out: R54 is a
build on the working build from R52's placement, not from a clean
checkout; the grade's release run repeats it with these scripts. Release
1.3's stages were not run here; they take neither change (both stand
behind ``KME_GRADE``), and its release run holds it to R35's digest.
