===================================
R08 Routing, fill and GDS, LANES 9
===================================

Run
===

A single routing script (global route, repair, detailed route, fill and
extraction in one session) on the database of R07, on 5 threads.
Signals route on M2 to M7 and the clock trees on M5 to M7, since M8 and M9
carry the power grid. Timing at global route is on parasitics estimated
from the routes, and after detailed routing on parasitics extracted with the
platform's rules, read for each corner on its own. Every figure on an SRAM
path rests on a typical-only view and is an estimate.

Global route
============

The first global route of the back end, on the placement of commit 5b57d33,
reduced M2 by 0.50 and M3 by 0.35, to move wiring up to the empty upper
layers. It failed::

  M6    425216   68159   16.03%   3 / 0 / 144
  Total 2761830 681006   24.66%   6 / 1 / 160
  [ERROR GRT-0116] Global routing finished with congestion.

All 17 overflowing gcells lay in the strip between the west stream pins and
the co-located bank (x 6 to 9 um, y 27 to 41 um), on nets of the seed
stream, projection and the bank's write data. M2 is the only horizontal
layer below M4 there, so its reduction went back to 0.25. This run routed
with no overflow. The use of each layer is given below.

=====  ===========  ========  =========
Layer  Direction    Usage     Overflow
=====  ===========  ========  =========
M2     horizontal   40.8%     0
M3     vertical     40.6%     0
M4     horizontal   26.9%     0
M5     vertical     11.0%     0
M6     horizontal   15.6%     0
M7     vertical     0.9%      0
=====  ===========  ========  =========

Repair on global routes added 150 buffers for slew and capacitance, 75 for
setup and 264 for hold. The slack before and after it is given below.

=====================  ===================  ===================
Check                  Before repair        After repair
=====================  ===================  ===================
Setup, SS              -71.1 ps, -2.00 ns   -24.2 ps, -25.9 ps
Hold, FF               -0.4 ps, -0.7 ps     +9.4 ps
Hold, SS               +11.6 ps             +16.7 ps
Setup, FF              +107.8 ps            +131.1 ps
=====================  ===================  ===================

Detailed route
==============

Pin access took 8 min 55 s before global route and 9 min 43 s again in
the detailed router. Its first pass took 1 h 8 min on 5 threads and
19.4 GB, and left 21,864 violations, most of them on M2 and M3::

  Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5
  Metal Spacing   34    484      0   1906      0    289      0    125
  Recheck         18   3851      0   2554      0    680      0    178
  Short            0   2060     57    532     29    317     25    128
  eolKeepOut       0   4827      0    809      0    802      0     66

The second pass went at 10% in 10 min, so the router would have needed
about two more hours before its later, shorter passes. The stage was
stopped 20% into the second pass, because it could not end within the
time of this run, and the make target ``route`` failed with it.

The cause is the load on M2 and M3. Both are 41% used after global route,
where the upper layers carry 1% to 27%, and the 9,796 hold buffers of R07
and the 264 of this run crowd the rows. The router's first pass wrote
12,110 of its violations on M2 alone. The next run should reduce M2 and M3
further outside the west strip (set_global_routing_region_adjustment, so
that the strip keeps its M2), and take fewer hold buffers through scan
chains ordered within a clock group, since most hold buffers sit on scan
paths between groups.

Result
======

No routed database, GDS or sign-off run came from this run. The routing
script was split into stages that each save a database (global route,
detailed route, fill and extraction), and the next run (R10) starts from
the clock tree of R09, which took the hold buffers from 9,796 to 3,671.

Not checked
===========

Antennas, fill, extraction and every sign-off check were not reached.
