====================================================================
R24 Clock gates driving their flops, balance on routes, and margins
====================================================================

Run
===

Trials of the tree, global-route and ECO stages on copies of R22's
databases, each stage run by hand with ``openroad -no_init -exit`` on the
stage's own script (6 or 8 threads), in build folders of their own:

- the tree stage (``flow/cts.tcl`` of 2db34d4) on R22's ``3_3_place.odb``;
- the global-route stage (``flow/grt.tcl``) on that tree, once as R22
  had it and then in four versions of the balance on global routes
  (2db34d4 to a6afb4f);
- the ECO stage (``flow/eco.tcl`` of 862721e) on R22's ``6_final.odb``
  and ``6_final.spef``, with the clock report on its result.

None of them routed a new tree; R25 is the rebuild. R22's placement is
the one that every later run reaches, since no stage up to placement
changed.

Diagnosis
=========

Clock tree (R22's routed database, read with its extraction):

- the latest flop (310.5 ps) sits below ``u_fetch/g_job[13]``'s gate:
  three balancing buffers, the ICGx2 and then two levels of BUFx12 that
  the tree builder hangs below every gate, even below a part of one flop.
  The gates' clock inputs led their flops by 57.9 ps on average at SS
  (worst 66.9 ps). The latest gated groups therefore set the balancing
  target (317.0 ps on the estimate), and 2,966 delay buffers brought
  every other group up to it;
- per group, the placement estimate read 8.4 ps later than the extraction
  with a standard deviation of 4.9 ps, and 7.9 ps further apart for
  ungated than for gated groups; the global routes' estimate read 20.7 ps
  later with a deviation of 3.0 ps and 2.9 ps between the two kinds
  (1,439 groups). Balanced to the placement estimate, the group means
  spread from 292 to 331 ps after routing.

Without the buffers below the gates, on R22's tree and estimated: the
gate's clock input to its flops took 37.4 ps on average with an ICGx2 but
138.0 ps of slew at its slowest flop, 30.0 ps and 61.3 ps with an ICGx5,
and 21.8 ps (worst 31.6 ps) with 39.8 ps of slew with an ICGx8DC.

Capacitance: ``u_cur_intake/_265_/Y`` (AOI21x1, both current banks'
``addr_in[4]``) read 21.64 fF on global routes and 23.26 fF extracted
(7.5% more), past the 5% margin of repair. Over the 1,756 nets above
12 fF, extraction read 0.97 times the global routes' capacitance on
average, with a standard deviation of 0.12 (largest 1.89, on nets whose
drivers had room).

Fixes
=====

- ``flow/cts.tcl``: every gate is an ICGx8DC while the tree is built; the
  1,893 buffers below the gates are then removed and each gate, moved to
  the centre of its flops, takes the smallest size (x2, x3, x4, x5, x8DC)
  that holds 40 ps of slew at its slowest flop at SS. The parts stay at
  24 flops and 20 um at the most.
- ``flow/grt.tcl`` and ``flow/clock_groups.tcl``: after global routing the
  groups are balanced again on the global routes' estimate, whole delay
  buffers first (each leaves its group at or before the target), then
  threshold swaps of chain buffers, one that overshoots undone.
- ``flow/grt.tcl``: repair keeps 20% of margin on capacitance (two
  standard deviations above) and 10% on slew.
- ``flow/eco.tcl``: the flop groups are balanced once more on the
  extracted parasitics by threshold swaps of their own clock cells, which
  move no wire (below).

Results
=======

Tree stage on R22's placement:

==================================  ==================  ==================
Figure (estimate, SS)               R22                 R24
==================================  ==================  ==================
Gate sizes                          674 ICGx2           150 x2, 127 x3,
                                                        255 x4, 76 x5,
                                                        66 x8DC
Balancing target                    317.0 ps            283.5 ps
Delay buffers added                 2,966 + 56          2,466 + 63
Setup before repair                 -135.4 ps           -87.6 ps
                                    (TNS -16,191 ps)    (TNS -7,223 ps)
Hold buffers                        3,585               3,099
Setup / hold after repair           -1.8 / +7.6 ps      -1.5 / +8.1 ps
Clock report (latest, skew)         313.4 / 25.2 ps     277.8 / 22.6 ps
Cells, taps included                64,915              61,973
Cell area, taps included            9,442 um2           8,964 um2
==================================  ==================  ==================

The worst setup path before repair was a gate's enable
(``u_sad_array/g_lane[4].u_e3_gate/u_icg_part14/ENA``): a gate's clock
now arrives 22 ps ahead of its flops instead of 58 ps, and repair closed
it.

Global-route stage on that tree (group means on the global routes'
estimate, around the latest group without a delay buffer, 277.9 ps; it
read -1.8 to +24.7 ps before balancing):

===========================================  ==========================
Version                                      Groups after the balance
===========================================  ==========================
whole buffers rounded, one pass              -14.4 to +8.5 ps
whole buffers rounded, three passes          -12.3 to +16.4 ps
whole buffers at or before, swaps nearest    -12.6 to +22.1 ps
first
as above, farthest first, overshoot undone   -12.6 to +11.8 ps
===========================================  ==========================

A whole buffer moved its group by 15.3 ps (standard deviation 0.7 ps over
605 groups), and the groups left untouched by 0.1 ps (0.6 ps), so the
whole-buffer passes behave as planned. The swaps do not: the whole
buffers left no group later than 7.0 ps, and a group kept later than
1.5 ps after the swaps must have moved without a kept swap of its own,
yet one ended 11.8 ps late. A swap is a few picoseconds on the cell
itself, so this points at the estimator (a swap drops the global-route
parasitics of the nets that it touches, shared tree nets among them,
until they are estimated afresh); it was not looked into further. The
last version is the one in R25, and its residue is left to the ECO
stage, which works on extracted parasitics. With the 20% margin,
repair on global routes found 24 capacitance misses (16 at 5%) and
inserted 284 buffers in 119 nets; setup read -2.1 ps at SS (TNS -4.5 ps,
138 endpoints within 10 ps) and hold +7.0 ps at FF before detailed
routing (R22: -2.6 ps, -6.0 ps, 136; +9.1 ps).

ECO stage on R22's routed database, with the clock balance added:

=============================  ==================  ==================
Figure                         R23                 R24
=============================  ==================  ==================
Flop groups around the latest  -36.7 to 0 ps       -6.2 to +1.5 ps
Clock report: latest, skew     310.5 / 36.8 ps     310.8 / 9.6 ps
Setup at SS                    +3.9 ps             +3.5 ps
Hold at FF                     +3.9 ps (flow)      +4.2 ps (flow)
=============================  ==================  ==================

Nine rounds of swaps took the groups within 1.5 ps of R22's latest group
(328.9 ps on the late arrival), with 307 swaps undone for overshooting;
the setup round then swapped 108 cells to SLVT and the hold round two.
The latest insertion stays where R22's latest group put it; the reworked
tree targets 283.5 ps where R22's targeted 317.0 ps.

Not run
=======

No trial routed the new tree, and no sign-off ran on any trial database.
