=====================================================
R10 Clock trees on the frozen RTL, gates and leaves
=====================================================

Run
===

``make route`` up to the clock tree stage on the RTL of the second design
review (DR-14 to DR-17), 50,462 cells after synthesis, with the clock tree
stage of R09, then three changes to it, each judged on the database after
the tree (``4_1_tree.odb``) with ``scripts/clock_report.tcl`` at SS. Every
figure on an SRAM path rests on a typical-only view and is an estimate.

Cause and fixes
===============

R09's stage on the new placement gave 94.6 ps of flop skew and a latest
sink at 401.8 ps. The 29 flops of ``u_project/u_product_gate/u_icg`` came
50 ps after every other group. The builder had placed the gate's first
subtree buffer at the centre of its flops and left the gate where the
split had put it, so the ICGx1 drove 12.4 fF of wire with a 192 ps slew::

  clkbuf_leaf_64_clk/Y                  45.7    986.1
  u_project/u_product_gate/u_icg/GCLK  100.8   1086.9
  clkbuf_0_u_project/product_clk/Y      50.3   1137.2

Each gate now moves to the centre of the pins that it drives once the tree
is built. Skew fell to 53.3 ps, and then the ungated flops spread most, from
285 to 334 ps, because their group had been balanced only at its mean.

Each leaf net of the ungated tree is now balanced as a group of its own, with
the gated groups, to the latest leaf. The first try delayed a net that drove
both flops and a further leaf, so that leaf's flops were delayed twice
(latest sink 364.1 ps). The second left such nets alone, and their flops
stayed early (60.8 ps of skew). The third gives the flops of such a net a
buffer of their own, which is then balanced like a leaf.

Result
======

The clock report of each step is given below.

=========================================  ==========  ==========  =========
Step                                       Skew (ps)   Latest      Hold bufs
=========================================  ==========  ==========  =========
R09's stage                                94.6        401.8       3,734
Gates beside their subtrees                53.3        333.9       --
Leaves balanced, nets of both kinds too    61.8        364.1       --
Leaves balanced, mixed nets left alone     60.8        341.0       --
Leaves balanced, mixed flops buffered      39.8        342.1       3,423
=========================================  ==========  ==========  =========

After repair the tree stage reads setup -0.6 ps (TNS -1.8 ps) at SS and hold
+8.3 ps at FF, on estimated parasitics. Both targets, 30 ps of skew and
300 ps of insertion, are still missed. The rest of the skew comes from the
balance step of one BUFx2 (17 to 20 ps at SS), which leaves each group up to
half a step from its target. The latest sink follows from the gated
groups' depth: four tree levels to the gates, the gate, and two levels below
it.

Not checked
===========

The skew was not reduced below one balance step, which would take delay
cells finer than BUFx2 (the platform bars the HB cells) or a tree built
from the gates' level down.
