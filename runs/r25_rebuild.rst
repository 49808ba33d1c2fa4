==============================================================
R25 Rebuild with the reworked clock tree, stopped in routing
==============================================================

Run
===

``make signoff THREADS=8`` from a clean checkout of commit 041cd26 with
``build/`` empty, started 2026-12-21 00:55 UTC. At 01:16, during global
routing, the checkout was moved to d6482d5, which adds the clock balance
of the ECO stage (``flow/eco.tcl``) and a comment in
``flow/backend.mk``; no stage that had run or was running reads either
file. The commit carries R24's tree rework, the balance on global routes
and the 20% capacitance margin, and an empty pending list.

The run was stopped at 04:07 UTC in detailed routing, with the router
holding 23 violations, so no routed database, sign-off or own check came
from it.

Flow
====

Up to detailed routing the run reproduced R24's trials exactly (the same
gate sizes, 283.5 ps tree target and 2,466 + 63 delay buffers; the same
global-route balance):

========================================  ==========  ==========
Stage                                     R22         R25
========================================  ==========  ==========
Setup at SS after the tree (estimate)     -1.8 ps     -1.5 ps
Hold at FF after the tree (estimate)      +7.6 ps     +8.1 ps
Setup at SS before global-route repair    -158.7 ps   -40.4 ps
Setup at SS after global-route repair     -2.6 ps     -2.1 ps
Hold at FF after global-route repair      +9.1 ps     +7.0 ps
Global-route overflow                     0           0
Router violations after the first pass    17,581      26,279
Router violations, last pass              0           23
========================================  ==========  ==========

The router's passes went 26,279, 4,580, 3,734, 282, 53, 28, 23 and 23
violations, and the eighth (stubborn tiles) had reached 20% with 23 after
8 minutes when the run was stopped; R22's went to 0 in seven passes.

Cause
=====

The router's report after its fifth pass lists 28 metal-spacing
violations, 25 on M2 and 3 on M3, 27 of them on the output net of a clock
gate at a flop's clock pin::

  violation type: Metal Spacing
    srcs: inst:u_sad_array/g_lane\[4\].e3_cur\[3\]$_DFF_P_ net:u_sad_array/g_lane\[4\].e3_clk_part26
    bbox = (122.5250, 107.0820) - (122.5420, 107.1000) on Layer M2

The tree builder puts a non-default rule (``CTS_NDR_*``) on the trunk of
every gated tree, from the gate to its first buffer, and none on the leaf
nets that reach the flops. With the buffers below the gates removed, 631
gate output nets kept that rule and ran to the flops' clock pins, where the
rule's spacing leaves the router no room. Commit e51406b clears the rule
on each gate's output net in the tree stage; on R24's tree 35 nets keep a
rule, none of them at a flop. The fix needs a rebuild from the tree stage
on.

Fix through global route (R26)
==============================

The tree and global-route stages of commit e51406b were run by hand
(``openroad -no_init -exit``, 8 threads) on R25's ``3_3_place.odb`` in a
build folder of their own. The tree stage gave 631 gate output nets the
default rule and otherwise matched R25 (-1.5 ps setup at SS, +8.1 ps hold
at FF). On global routes the balance target was 278.9 ps and the groups
ended from -14.3 to +10.9 ps around it; repair found 24 capacitance misses
and inserted 279 buffers in 116 nets. Routing demand fell from 25.93% to
24.95% with no overflow, and setup read -6.6 ps at SS (TNS -13.8 ps, 129
endpoints within 10 ps) and hold +4.4 ps at FF (R25: -2.1 ps, -4.5 ps,
138; +7.0 ps). Detailed routing was not run.

Not run
=======

The ECO stage's clock balance, the GDS, the views, sign-off and every own
check: R25 produced no routed database. The capacitance margin and the
clock targets therefore stay unproven on a routed block, and both rows
stay in ``signoff/pending``.
