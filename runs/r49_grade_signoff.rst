==================================================================
R48 and R49 Speed grade at 750 ps: routed database and sign-off
==================================================================

1 Runs
======

R48 took the grade of R45 to R48 (``runs/r45_grade_build.rst``) through
detailed routing and the threshold stage, and ran ``make signoff-grade
THREADS=8``: GDS, views, ``signoff run signoff/kyanite_me_1333.toml`` and
the grade's own checks. R49 changed only the threshold stage, which now
brings the mean arrival of ``clk`` to release 1.3's, and ran the same
target again; every stage before it was taken from R48 by its content
hash. Both ran on 8 threads in ``build/grade_1333``.

2 Routing and threshold stage
=============================

Detailed routing took 1,741 s, with 14,981 markers after the first pass
and 0 after the seventh. The stage reports on extracted parasitics read:

==============================  ==========  ==========  ==========
Database                        Setup SS    TNS (ps)    Hold FF
==============================  ==========  ==========  ==========
Routed (``6_final``)            -19.2       -114.8      +0.1
After the threshold stage, R48  -26.4       -172.4      +8.2
After the threshold stage, R49  -29.6       -221.1      +8.0
==============================  ==========  ==========  ==========

These are the flow's sessions with both corners loaded. The stage's clock
balance, as in release 1.3, delays the early flop groups (678 groups from
-30.8 to 0.0 ps, then -17.1 to +1.5 ps), and its setup rounds took about
130 cells to SLVT, flops among them; the other cells of the paths left were
SLVT already. Timed one corner at a time, as sign-off times it, the
database of R48 has 16 endpoints within 12 ps of setup, all from
``axi_rvalid``::

  u_fetch response_ptr    port axi_rvalid    5   -22.6
  u_fetch outstanding     port axi_rvalid    7   -20.1
  u_fetch axi_rready      port axi_rvalid    1   -13.9
  u_fetch beat_slot       port axi_rvalid    2    -3.9
  u_fetch response_row    port axi_rvalid    1    +2.4

Every other endpoint of the grade has +12 ps or more. The registers of
this group launch paths with 42.7 ps or more of setup, so a later clock
on them alone would close the group, but sign-off holds every register
on a port path within 5% of the period of the mean arrival and the
specification holds the flops' skew to 30 ps, and the group's clock stood
16 ps early already. It was not built.

3 Mean clock arrival
====================

R48's own checks failed ``make clock-arrival-match``::

  clk      ss          233.2         241.0       -7.8  over
  clk      tt          175.2         180.9       -5.7  over
  ARRIVAL MATCH FAIL: 2 of 6 over 5.0 ps

The grade's tree is balanced to its own latest group, which was 7.7 ps
earlier than release 1.3's. R49's threshold stage takes the tree's two
top buffers (``clkbuf_0_clk`` and ``clkbuf_regs_0_clk``) from SLVT to LVT,
which moves every register and bank alike::

  mean arrival of clk at SS: 233.2 ps, release 1.3 241.0 ps
  2 top buffers to L: mean arrival of clk at SS 240.4 ps

The check then passed, within 2.3 ps at every corner. The AXI group lost
2.9 ps, because its registers hang on the register branch, which moved
less than the mean: the reference of its input delay is a gated register
at 258.1 ps with the late derate, the capture register is at 218.8 ps
with the early one.

4 Sign-off
==========

``signoff run signoff/kyanite_me_1333.toml`` on R49's database::

  FAIL  slack    fail setup/func/SS: -0.025529 ns (at least 0), axi_rvalid to u_fetch/response_ptr[4]$_SDFFE_PN0P_/D; 13 of 19351 endpoints miss, by 0.1612 ns in all
  FAIL  drc      fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (125.02, 33.65) in kyanite_me; stock blocks have none
  FAIL  goals    fail setup_slack_func_SS_ns: -0.025529 (at least 0.012)
  ERROR record   runs/signoff.csv has no row for kyanite_me_1333
  SIGNOFF FAIL kyanite_me_1333 (not signed off): 25 passed; failed: drc, slack, goals, record

==============================  ==================  ==================
Figure                          R48                 R49
==============================  ==================  ==================
Setup at SS, func               -22.6 ps            -25.5 ps
Setup at SS, shift              +602.1 ps           +602.1 ps
Hold at FF, both modes          +8.2 ps             +8.0 ps
Mean arrival of clk at SS       233.2 ps            240.4 ps
Power at TT, cells              23.58 mW            23.57 mW
Power at TT, with the banks     75.49 mW            75.48 mW
Static drop, VDD / VSS          5.8 / 5.1 mV        5.8 / 5.1 mV
Clock latency, skew (sign-off)  233.2, 22.7 ps      240.4, 22.7 ps
Cell area                       8,260.5 um2         8,260.5 um2
==============================  ==================  ==================

The worst setup and hold paths of R49 are in
``runs/r49_signoff_timing.txt``. The DRC marker is in the routing, which
neither run changed; its net was not traced. The record check fails
because the grade has no row in ``runs/signoff.csv``, which only its
release run writes.

5 Own checks
============

R49's own checks passed 8 of 10: floorplan, scan flush (8 chains, 9,069
flops), SLVT share (4.22% of 56,357 cells), stall slack (setup +126.9 ps,
hold +49.7 ps), clock report (247.8 ps latest, 21.0 ps skew), mean
arrival against release 1.3's, views-check 6 of 6 on
``build/grade_1333/views``, and corner power. The sign-off run failed as
above, and spare reach failed::

  banks_and_resets     datapath      207      22.4      30.0      21.5      20.0
  FAIL banks_and_resets: 95th percentile 21.5 um, limit 20.0 um

The 207 cells of the banks' wrappers and the reset synchronizers, most of
them hold buffers at the banks' pins, stand further from a cluster than
release 1.3's. The spares are placed before the tree, and no run moved
them for the grade.

6 Not run
=========

No run of the grade has been recorded with ``--record``, and none was
made with ``--release``. The DRC marker was not rerouted. The grade's
drop at 81 mW, the plan's estimate, was not measured; sign-off measured
75.48 mW.
