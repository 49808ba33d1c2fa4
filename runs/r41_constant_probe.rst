==============================================================
R41 Probe of the metal-only stage's constants
==============================================================

1 Run
=====

R41 ran ``make eco-constant-probe`` at commit 8c081f5, whose working
tree differed only in documents and in the ECO configuration's rebuilt
and fault paths written in full, outside any release, on a copy of the frozen design's routed database
(``6_2_eco.odb``, release 1.3's base layers, here the one that R40
rebuilt, whose base-layer digest equals R35's). The stage's router ran on
8 threads. The probe routes the change of f81d6e2, which no run had
routed: a constant zero of a delta that drives a replaced net now joins
the net's loads to the tie net of the cluster nearest to them, where it
stopped on ODB-0373 before.

The delta (``eco/constant_probe_delta.v``) moves two buffers of
``u_fetch`` that release 1.3 feeds from tie cells of its own onto the
spare pool's constants: ``net32`` (a TIEHI into ``u_fetch/_10628_``,
which drives the constant output ``axi_arburst[0]``) onto a constant one,
and ``net8`` (a TIELO into ``u_fetch/_10623_``, which drives
``axi_araddr[0]``) onto a constant zero. The function stays release
1.3's, so the probe's layout is proved against release 1.3's synthesized
netlist. The same delta had been run once by hand on the same database
with the same command before the make target was written, with the same
spares, router passes and slack.

2 What the stage did
====================

====================================  ===========================================
Item                                  Result
====================================  ===========================================
Constant one                          ``spare_16_tiehi`` at (86.27, 114.08) um,
                                      10.65 um from the buffer; new net
                                      ``eco_one_new``
Constant zero                         joined to ``spare_21_lo``, the tie net of
                                      cluster 21 (``spare_21_tielo``), no cell
Clusters emptied                      1 (cluster 16, its only TIEHI), reach
                                      misses 0
Scan chains                           unchanged (9,069 flops, no spare flop)
Nets rerouted                         10
Router markers by pass                23, 6, 4, 0
Detailed route                        1,017 s on 8 threads: 5.5 min of pin
                                      access and 11.6 min of passes
Rerouted shapes within double         0
spacing of a ruled clock net
Base layers                           unchanged: 289,907 instances of 170
                                      masters
====================================  ===========================================

The released tie cells ``u_fetch/_10628__33`` and ``u_fetch/_10623__9``
keep their places and now drive ``net32`` and ``net8`` with no load and
no wire.

3 Slack
=======

The new net ``eco_one_new`` and the tie net that the zero joined carry
constants: a tie cell has no timing arc, so no timed path starts or ends
on them, and the two buffers drive constant outputs. The stage's timing
of the whole block on its extracted parasitics::

  setup  ss   worst     13.0 ps  total        0.0 ps  within 10 ps      0
  hold   ff   worst      8.0 ps  total        0.0 ps  within 10 ps     90
  setup  ff   worst    144.2 ps  total        0.0 ps  within 10 ps      0
  hold   ss   worst     22.2 ps  total        0.0 ps  within 10 ps      0

4 Sign-off checks
=================

``signoff run signoff/kyanite_me_drop_error.toml -D eco=build/eco/constant_probe
--only equiv,frozen`` reads the probe's database and release 1.3's
synthesized netlist, copied into the probe's folder::

  PASS  equiv        6 of 6 items passed, 59 s
        note: compared only with scan_en = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  frozen       3 of 3 items passed, 93 s
  SIGNOFF PARTIAL kyanite_me_drop_error (not signed off): 2 passed

5 Not run
=========

The probe's database was not streamed to GDS, and sign-off's routing,
DRC, LVS, timing and electrical checks were not run on it; the router's
own count of 0 markers and the stage's checks stand for routing. The
probe changes no release. A delta whose constant zero has loads in more
than one place joins all of them to the one cluster nearest to them in
sum, which this probe, with one load, does not exercise.
