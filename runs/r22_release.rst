==========================================================
R22 Release run 1.0
==========================================================

Run
===

``make signoff THREADS=8`` from a clean checkout of commit d1fdbc5 with
``build/`` empty, started 2026-12-20 18:26 UTC. The commit carries the RTL
of R14 and R15, the back end of R19 and the three fixes that R20 left
open: the frozen outline set in ``flow/floorplan.tcl``, each clock gate
joined to its nearest scan enable leaf, and global-route repair with a 5%
margin. Its pending list was empty, and ``runs/signoff.csv`` held R20's
figures. The flow took 2.97 hours, 2 h 18 min of it in detailed routing,
and sign-off and the project's own checks about 35 minutes more. The commit
is tagged v1.0. Every figure on an SRAM path rests on a typical-only view
and is an estimate.

The run ended in SIGNOFF FAIL, with slack and electrical failed and 27
checks passed, and the clock report failed among the project's own checks.
Release 1.0 is therefore not signed off.

Flow
====

========================================  ==========  ==========
Stage                                     R20         R22
========================================  ==========  ==========
Setup at SS after the tree (estimate)     -3.0 ps     -1.8 ps
Setup at SS after global route repair     -22.8 ps    -2.6 ps
Router violations after the first pass    18,017      17,581
Router violations at the end              0           0
Setup at SS, extracted, before the ECO    -19.4 ps    -3.3 ps
Setup at SS after the ECO                 +4.3 ps     +3.9 ps
Hold at FF after the ECO                  +5.1 ps     -1.4 ps
Placed cells                              61,798      63,187
Standard-cell area                        9,358 um2   9,449 um2
SLVT share                                9.89%       10.79%
========================================  ==========  ==========

The router's passes went 17,581, 2,460, 1,528, 49, 4, 4 and 0 violations.
The ECO swapped 19 cells to SLVT and left 6 endpoints within 10 ps of
setup at SS and 67 within 10 ps of hold at FF.

Sign-off
========

Sign-off's figures on the routed database are given below against R20.

==============================  ==============  ==============
Figure                          R20             R22
==============================  ==============  ==============
Setup at SS (func)              +4.3 ps         +3.9 ps
Hold at FF (func and shift)     +5.7 ps         -1.4 ps
Clock slew, worst at TT         21.0 ps         32.0 ps
Port register skew at SS        --              17.7 ps
DRC violations                  0               0
Router violations               0               0
Static drop, VDD / VSS          1.70% / 1.35%   1.89% / 1.37%
Power at TT, workload           90.6 mW         92.1 mW
Clock power at TT               21.9 mW         23.3 mW
Die                             194.994 x       194.508 x
                                121.770 um      121.500 um
==============================  ==============  ==============

The goals (the frozen outline, 23,633 um2) and the record (every figure
within 2% of R20's) passed, and so did lock, design, bench, gatesim,
equiv, rtl, lvs, drc, routing, clocks, ir, power and mutants. The
project's own checks passed except the clock report: the floorplan
(56.31% starting utilization), the four-state reset check, the scan flush
(8 chains, 10,557 flops), the SLVT share (10.79%), the stall fanout
(+146.0 ps setup and +37.9 ps hold to the pipeline registers, +223.0 ps to
the clock gates, +65.6 ps to the banks) and the views read back (6 of 6).
The worst setup and hold paths are in ``runs/r22_signoff_timing.txt``.

Misses
======

Hold. One scan path missed hold at FF by 1.4 ps, in both modes::

  fail hold/func/FF: -0.001432 ns (at least 0), u_seq/read_candidate[0]$_DFFE_PP_/QN
    to u_sad_array/g_lane[1].e4_difference[7]$_DFF_P_/SI; 1 of 22375 endpoints miss

The launching flop hangs on the ungated register tree at 164.6 ps, and the
capturing one behind a clock gate at 203.8 ps. The flow's ECO stage
repaired setup and slew only, and read the same -1.4 ps before and after.

Slew. One scan hop of 106 um, from ``u_fetch/beat_data[57]$_DFF_P_`` at
the north edge to ``u_regs/ref_stride[4]$_SDFFE_PN1P_/SI`` at the south,
carried 23.2 fF of wire on an SDFHx1. The ECO swaps no flop, so the net
stayed over the limit::

  fail slew/func/SS: 4 pins over; worst u_regs/ref_stride[4]$_SDFFE_PN1P_/SI 0.339 ns (at most 0.32)

Capacitance. ``u_cur_intake/_265_`` (AOI21x1) drives ``addr_in[4]`` of
both current banks over 53 um, 23.26 fF against 23.04 fF. The flow's own
extraction reads the same load, so the miss is detailed routing's detour
past the margin of global-route repair. A threshold swap leaves the limit
unchanged, so the driver needs a buffer and new wires::

  fail capacitance/func/SS: 1 pins over; worst u_cur_intake/_265_/Y 23.26 fF (at most 23.04)

Clock targets. The clock report read 310.5 ps of latest insertion and
36.8 ps of skew at SS, against 300 ps and 30 ps (R20: 288.7 ps and
29.7 ps)::

  clock     sinks     min ps    mean ps     max ps    skew ps       banks ps
  clk       10528      273.7      290.2      310.5       36.8    238.5-287.3
  FAIL clk: insertion 310.5 ps over 300 ps
  FAIL clk: skew 36.8 ps over 30 ps

The tree stage's estimate on this placement read 313.4 ps and 25.2 ps,
and routing took only 3 ps off the latest sink, where R20's took 15 to
20 ps. Of the 969 sinks later than 299 ps, 900 hang below
``clkbuf_2_2_0_clk``, and the latest are the window fetch's job registers
behind a clock gate and three balancing buffers. Every cell of the tree is
already SLVT, so a threshold swap cannot speed them.

Not run
=======

The fixes for hold, slew and capacitance are run as R23 on R22's routed
database. A tree stage aimed below 300 ps on the routed result was not
tried in this run.
