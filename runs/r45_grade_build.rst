==================================================================
R45 to R48 Speed grade at 750 ps: placement, tree and global route
==================================================================

1 Runs
======

Each run built the grade in ``build/grade_1333`` on 8 threads, from the
stage that its change touched, with the plan of R44: the AXI response
logic moved under its pins after global placement, and M8 straps every
7.2 um with bank straps every 2.7 um. The figures are the stages' own
reports at SS (setup) and FF (hold), on estimated parasitics.

======  ==============================================  ==========  ==========  ==========
Run     Change                                          Placement   Tree        Global route
======  ==============================================  ==========  ==========  ==========
R44     trial, release 1.3's scripts at 750 ps          -3.9        -26.4       -22.7
R45     AXI response logic under its pins, grid         -0.4        -15.8       stopped
R46     setup repair on global routes stops at 400      --          --          stopped
        moves
R47     the setup repair's changes routed on their own  --          --          stopped
R48     setup repair at the tree with 30 ps margin,     --          -13.1       -30.9
        none on global routes
======  ==============================================  ==========  ==========  ==========

2 AXI response logic
====================

The move took 36 registers and 114 logic cells, with ``axi_rvalid``'s
input buffer, to the strip above the reference banks, and legalizing
them moved no cell further than 23.7 um. Placement then met timing with
ideal clocks (R44: -3.9 ps). After the tree the group stood at -16.6 ps
against R44's -25.9 ps, with the wire to the first gate 5 ps long. What
is left is the response pointer's next state::

   22.1  746.2 ^ input294/Y (BUFx12f_ASAP7_75t_SL)
   18.8  770.2 v u_fetch/_07962_/Y (NAND2x2_ASAP7_75t_SL)
   60.2  831.2 v u_fetch/_08045_/Y (OR4x2_ASAP7_75t_SL)
   52.2  884.3 v u_fetch/_08050_/Y (OR3x2_ASAP7_75t_SL)
   41.6  928.5 v u_fetch/_10467_/Y (OR3x1_ASAP7_75t_SL)
   21.7  950.8 v u_fetch/_10469_/Y (AND3x1_ASAP7_75t_SL)
         934.3   data required time                          -16.6

Every gate is SLVT. The registers form a loop with the port: the
response pointer launches into the beat slot with +3.6 ps and the
``outstanding`` counter into the skid word with +1.1 ps, so a later clock
on them (useful skew) would move the miss and not remove it. The
threshold stage on the routed database therefore also takes the flops of
such paths to SLVT. The change that would close the group with margin is
one of RTL: register ``axi_rvalid`` and ``axi_rresp`` in the fetch unit
before the response counters count a beat, at one cycle of read latency,
in a later base-layer release.

3 Global route
==============

R45 stopped at the first delay buffer of the global-route balance::

  clock groups on global routes: 678 groups from -15.6 to +15.8 ps around 263.5 ps
  Signal 8 received
   2# dpl::Opendp::pointOffMacro(dpl::Node const&)
   4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

The legalizer had not yet been set up in the session. A copy of the stage
with ``detailed_placement`` before global routing passed the balance, so
the grade legalizes there. On global routes the stage then read -47.9 ps
before repair, against -15.8 ps after the tree on the placement's
estimate, almost all of it on the projection multiplier's first stage
(``part`` from ``vector`` and ``factor``). The setup repair made no
headway after about 400 moves (-31.9 ps), and then::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (110, 32) usage=65535 limit=3300

The incremental router's edge usage had wrapped below zero. R46 stopped
the repair at 400 moves (-28.8 ps, 1,203 cells resized) and hit the same
fault at the end of the session (GRT-0229, vertical edge (124, 17)). R47
routed the setup repair's changes in a session of their own and hit it
there. A copy of the stage without setup repair on global routes passed
(-47.9 ps, hold +9.2 ps), so R48 repaired setup at the tree stage with a
margin of 30 ps, the gap between the two estimates, and none on global
routes. After the tree R48 read -13.1 ps with 15 endpoints within 10 ps,
all in the AXI group, and 2,521 hold buffers (release 1.3: 2,623). On
global routes it read -30.9 ps, -296.1 ps in total, with 75 endpoints
within 10 ps and hold +9.8 ps at FF, and no overflow. R48 went on to
detailed routing, since the threshold stage had lifted release 1.3 by
10 ps after routing with 71 swaps, and the placement's estimate of the
same database left only 21 endpoints within 12 ps.
