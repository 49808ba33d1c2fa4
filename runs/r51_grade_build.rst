==================================================================
R51 and R52 Speed grade at 750 ps: split netlist, routed and signed off
==================================================================

1 Runs
======

R51 ran ``make grade-build`` and then ``make signoff-grade THREADS=8`` at
commit 5dbc915, in an empty ``build/grade_1333`` (R49's build was moved
aside), on 8 threads. It is the first build of the grade with the split
netlist of R50 (``runs/r50_rvalid_split.rst``) and without the AXI
response move. R52 changed only the threshold stage (commit 2e34a1a) and
ran ``make signoff-grade THREADS=8`` again; every stage before the
threshold stage was taken from R51 by its content hash. R52b ran
``signoff run signoff/kyanite_me_1333.toml`` once more on R52's database
in a folder of its own, after the rows that nothing failed under had left
``signoff/pending``.

2 Build
=======

============================  ==========  =====================================
Stage                         Time        Reading
============================  ==========  =====================================
Netlist split                 4 s         as R50: 113 cells to 55 + 127 and 36 gates
Floorplan to placement        137 s       placement -0.2 ps (R50)
Tree and its repair           325 s       setup SS +16.4 ps, hold FF +6.9 ps
Global route and repair       541 s       setup SS -16.8 ps, hold FF +1.4 ps
Detailed route                1,755 s     15,682 markers after the first pass, 0 after the last
Threshold stage, R51          107 s       setup SS +12.1 ps, hold FF +8.0 ps
Threshold stage, R52          141 s       setup SS +15.1 ps, hold FF +9.6 ps
============================  ==========  =====================================

The stage readings are the flow's sessions with both corners loaded. In
both runs the threshold stage found the mean arrival of ``clk`` at SS at
231.1 ps and took 2, then 4, of the tree's top buffers to LVT, to
242.7 ps. R51's setup rounds took 73 cells to SLVT and stopped with no
path within 12 ps; R52's, with a margin of 15 ps, took 133, 8 and 2, and
its hold rounds, with a margin of 10 ps, took 110, 28 and 4 cells one
threshold slower; one path stayed within 10 ps, since no cell of it had
60 ps of setup to give.

3 Sign-off
==========

R51, ``signoff run signoff/kyanite_me_1333.toml``::

  SIGNOFF FAIL kyanite_me_1333 (not signed off): 25 passed; failed: drc, slack, goals; open: record

Setup at SS was +12.131 ps, above the goal of +12 ps, and the deck found
no V1.S.2 marker, so the slack, goal and drc failures were the rows of
``signoff/pending`` that nothing failed under any more. Hold at FF missed
the goal of +8 ps in both modes at +6.855 ps, on ``axi_rdata[122]`` to
``u_fetch/beat_data[122]``, where the threshold stage had read +8.0 ps.
The stage read the constraints before it moved the tree's top buffers,
and the port budgets count from the mean arrival that the move changed;
it now reads them again after the move, and takes 2 ps more of hold and
3 ps more of setup for the grade (``flow/eco.tcl``).

R52, the same command on the new threshold stage::

  SIGNOFF FAIL kyanite_me_1333 (not signed off): 25 passed; failed: drc, slack, goals; open: record

Again only the three rows of ``signoff/pending`` failed, with nothing
under them, and the record was open: every goal passed. R52b, with those
rows gone::

  SIGNOFF OPEN kyanite_me_1333 (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record is open until the grade's release run records its row in
``runs/signoff.csv``, under the pending row that says so.

R52's figures:

==============================  ==================================
Figure                          R52
==============================  ==================================
Setup, func, SS                 +15.507 ps (``axi_arready`` to ``u_fetch/port_word[6]``)
Setup, shift, SS                +607.4 ps
Hold, func and shift, FF        +10.005 ps (``u_select/blk_cy[37]`` to ``u_seq/desc_cy[37]``)
Power at TT, workload           75.205 mW, of which cells 23.293 mW
Static drop, VDD / VSS          5.80 / 5.14 mV (0.83% / 0.73%)
Synthesized cells               49,011 (release 1.3: 48,905)
Placed cells, cell area         56,185, 8,240.0 um2
Wire length, vias               346,340.7 um, 568,256
Router markers, deck markers    0, 0
Clock                           insertion 242.7 ps at SS, skew 25.2 ps, port skew 10.4 ps
Throughput                      525 cycles a block
==============================  ==================================

The worst paths are in ``runs/r52_signoff_timing.txt``. Timed from
``axi_rvalid`` alone on sign-off's SS parasitics and database (an OpenROAD
session with the functional constraints, outside sign-off), the AXI
response group's worst endpoint is ``u_fetch/beat_row[4]`` at +39.1 ps
(R49: -25.5 ps on ``response_ptr[4]``): the port's buffer, the split
module's inverter, one repair buffer and the AO22 that picks a copy,
155.4 ps from the port to the register against R49's 231.7 ps.

4 Own checks
============

``make signoff-grade`` counted 8 passed, 2 failed in both runs: the
sign-off run (above) and spare reach. On R52's database:

==========================  ======================================================
Check                       R52
==========================  ======================================================
Floorplan                   passed
Scan flush                  passed, 8 chains, 9,069 flops
Spare reach                 **failed**: 60 of 60 clusters complete; banks_and_resets 95th percentile 21.7 um, limit 20.0 um
SLVT share                  3.75% of 56,185 cells, limit 32%
Stall slack at 750 ps       setup +120.7 ps, hold +49.8 ps; clock gates +123.8 / +71.6 ps; banks +33.0 / +96.1 ps
Clock report                clk 9,040 sinks, 223.9 to 249.1 ps, mean 242.7 ps, skew 25.2 ps
Mean clock arrival          SS +1.7 ps, TT -1.4 ps, FF -3.8 ps from release 1.3's (242.7 / 179.5 / 144.7 ps)
Views-check                 6 of 6 on ``build/grade_1333/views``
Corner power                cells 19.99 / 23.22 / 30.72 mW at SS / TT / FF, banks 29.75 mW
==========================  ======================================================

Spare reach failed on the group of repair buffers beside the banks and
the reset synchronizers (178 cells), 21 of which stand more than 20 um
from a complete cluster: 4 wire buffers of the current bank 0 (20.8 to
22.8 um; release 1.3 has the same four at 20.9 to 22.4 um) and 17 of the 28
hold buffers on the projected bank's write data, in a column at x = 63 um,
y = 20 to 25 um, beside the bank's pins, 20.3 to 22.5 um from spare_14 and
spare_15. Release 1.3's database has no hold buffer there: the same nets
are driven by ``u_project``'s inverters at x = 63.6 to 66.8 um, y = 20.5
to 23.2 um, which the check counts with ``u_project`` (7,522 cells, 95th
percentile 17.1 um on the grade). The grade's hold repair put one buffer on
each of those nets at the bank's pin, in the bank's module, so the same
place now counts in the small group. The check stays as it is and the miss
is listed (``signoff/pending``, README); the spare plan is release 1.3's.
