==============================================================
R29 Global-route balance: readings between estimates
==============================================================

Run
===

R24 found that the threshold swaps of the global-route balance
(``balance_fine`` in ``flow/clock_groups.tcl``) moved flop groups that
they had not touched by several ps, and suspected the parasitics
estimate. R29 replayed R27's global-route stage on a copy of R27's
``4_cts.odb`` up to ``balance_fine``, with ``flow/clock_groups.tcl`` and
the functional SDC of commit a4a63f7, in ``openroad -threads 4``. The
replay printed R27's group spreads exactly (-3.2..+23.2 ps, then
-18.2..+9.0, -15.2..+7.6 and -15.7..+7.2 ps around 278.9 ps). It changed
no file of the repository.

Findings
========

Each probe below was read over all 807 flop groups.

=================================================  ================  ============
Step                                               Groups moved      Largest move
                                                   over 0.5 ps
=================================================  ================  ============
``estimate_routed`` again, nothing changed         0                 0.00 ps
``estimate_parasitics -global_routing`` alone      0                 0.00 ps
``estimate_parasitics -placement`` alone           799               17.43 ps
One swap, then ``estimate_routed``                 1 (its own)       +3.85 ps
One swap, read before any estimate                 4                 2.00 ps
Swap undone, then ``estimate_routed``              0                 0.00 ps
=================================================  ================  ============

The swap was ``u_fetch/g_job[0].u_job_gate/clkdly1488`` from SL to L, the
far end of its group's chain, whose input net ``clknet_leaf_149_clk`` also
feeds the chains of ``g_job[1]`` to ``g_job[3]``. After a fresh estimate
only the swapped group moved (+3.85 ps), and its three neighbours by
-0.01 ps through the L buffer's lower input capacitance. Read before an
estimate, the leaf net's wire capacitance was 0 (1.5384 fF before the
swap), the swapped group read +2.00 ps and the three untouched neighbours
-1.72 to -1.79 ps.

The estimate is therefore stable. ``replace_cell`` drops the wire
parasitics of every net on the swapped cell, and the timer reads those
nets bare until the next estimate. ``balance_fine`` reads group arrivals
in that window, in its swap loop and in its undo loop, so a group that
shares a net with a swapped or restored cell reads early. In the swap
loop it can then take a swap that it does not need, and in the undo loop
an overshooting neighbour can read early enough that its swap is kept.
This fits the many undos of R27's global-route balance, each of which
freezes its group.

Not checked
===========

No full threshold pass was run with readings taken both inside the loop
and after a fresh estimate, so it is not shown that the wrongly kept
swaps account for R27's groups at +10.9 ps or -14.3 ps. Only one shared
net was measured. The -33.3..0 ps spread that R27's ECO stage found on
extracted parasitics is the known gap between the global-route estimate
and extraction, and R29 did not look into it.

The fix, an estimate before each reading in both loops or one swap per
shared net in a pass, has not been made, because it changes the
global-route stage of the signed-off database. The ECO stage's balance on
extracted parasitics brought R27's groups to within 17 ps, and the clock
targets were met.
