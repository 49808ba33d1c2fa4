==============================================================
R31 Power changes taken through the tree and global route
==============================================================

Run
===

Two trials on the changes chosen in R30, each on its own build folder
with the flow's stages at 4 threads (``make ... FLOW_THREADS=4``), so their
figures are close to, not equal to, those of an 8-thread build.

* Trial A, commit 445f651 with the balance fix of aaa091a: the E3 copy for
  each group of three lanes, taken through global route.
* Trial B, commit d23f19d: trial A with the new clock gates of the
  projection, selection, result, register and fetch units and the
  sequencer, taken through the tree stage.

Trial A
=======

The figures are given against R30, the rebuild of release 1.1.

========================================  ==========  ==========
Figure                                    R30         Trial A
========================================  ==========  ==========
Flops                                     10,557      9,069
Clock gate copies after the split         674         542
Setup at SS after the tree (estimate)     -1.5 ps     -1.0 ps
Hold at FF after the tree (estimate)      +8.1 ps     +8.2 ps
Latest ungated leaf at the tree stage     283.5 ps    266.9 ps
Chain buffers after the tree stage        2,218       1,251
Chain buffers removed on global routes    917         332
Global-route wire length                  477,534 um  443,161 um
Global-route overflow                     0           0
Setup at SS after global-route repair     -6.6 ps     -7.3 ps
Setup TNS after global-route repair       -13.8 ps    -34.1 ps
Hold at FF after global-route repair      +4.4 ps     +9.2 ps
========================================  ==========  ==========

The balance on global routes now reads every group after a fresh
estimate (R29's fault, fixed in aaa091a). Its threshold passes made 405,
166 and 33 swaps, of which 91, 89 and 32 were undone, and left the groups
from -19.9 to +7.5 ps around 267.7 ps, against -14.3 to +10.9 ps around
278.9 ps in R30. The early end is groups whose chain the whole-buffer
pass had emptied, which no swap can reach; the ECO stage balances them
again on extracted parasitics.

Trial B
=======

The first tree stage stopped at its scan enable check
(``u_sad_array/g_lane[0].u_e5_gate/u_icg/SE is not on a scan enable
leaf``). The leaf buffer was named
``u_sad_array/g_lane\[0\].u_e5_gate/scan_en_leaf_3561025``:
``insert_buffer`` names a buffer inside the module of its loads when they
all belong to one, and that leaf had a single gate. The check matched the
name only at the top. Commit 69ebfc0 matches it at any level, and the
stage then ran.

========================================  ==========  ==========
Figure                                    Trial A     Trial B
========================================  ==========  ==========
Clock gates of the netlist                100         120
Clock gate copies after the split         542         619
Ungated leaves of the tree                134         54
Latest ungated leaf at the tree stage     266.9 ps    257.5 ps
Chain buffers on gate inputs              784         632
Setup at SS after the tree (estimate)     -1.0 ps     -0.7 ps
Hold at FF after the tree (estimate)      +8.2 ps     +6.2 ps
========================================  ==========  ==========

With 1,015 more flops behind gates, the ungated tree lost 80 of its 134
leaves, and its latest leaf, which sets every chain's length, came 9.4 ps
earlier. The gates' chains are now mostly one buffer long (498 of 619
copies).

Not checked
===========

Neither trial was routed, and neither has a power figure, since sign-off
measures power only on the routed block. Trial B did not reach global
route. Hoisting the chains' common part to the tree net that feeds them
would save about 390 more chain buffers on trial B's tree (counted on its
database), but every gate would then lose the chain buffer that the
global-route balance swaps, so it was not tried.
