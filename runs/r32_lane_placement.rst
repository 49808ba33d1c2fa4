==============================================================
R32 Lane placement: what pulls the adder registers away
==============================================================

Run
===

``scripts/far_flops.tcl`` gives, for every flop, the distance from the
cell that drives its D pin, and counts those 60 um or more and 30 to 60 um
away by unit, lane and stage. It was run on R30's databases (release 1.1's
flow and RTL). The placement trials below ran global placement, scan
stitching and the placement stage at 4 threads on copies of trial A's
floorplan (R31, E3 groups), and the tree stage on the two best.

Cause
=====

Each lane is stretched over about 130 um between two ends that hold it.
Its inputs (E3, E4 and the E5 adders) sit in the pocket between the
current banks and reference bank 0, held there by E2 and the current row.
Its tail sits at the east edge: E7, which feeds the result unit's first
compare, the lane's valid and first flags, the sequencer's stall copies
and all the lane's clock gates. The placer breaks the lane where the
fewest wires cross: at the E5 registers (40 bits) in lanes 0 to 2 and at
E6 (12 bits) in lanes 3 to 8 on release 1.1, and at E6 in 8 of the 9
lanes with the E3 groups. In lane 0 of R30's global placement, the E4
registers stand at x = 83 um and the E5 adders at 91 um, each spread by
about 55 um, but the E5 registers at 176.8 um, clustered within 4 um of
the E5 gate (182.8 um) and E6 (181 to 185 um). The long hop is the wire
from the last E5 adder to its register, which the worst setup path of
R27 ends in.

The scan chains are not the cause, since the far registers stand there
before stitching, and global route had no overflow in any run.

=======================  ===========  ===========  =============
R30 database             60 um or     30 to 60 um  SAD array
                         more                      (60+ / 30-60)
=======================  ===========  ===========  =============
Global placement         916          1,388        773 / 1,132
Placement stage          640          1,378        497 / 1,121
ECO stage (routed)       544          1,280        411 / 1,022
=======================  ===========  ===========  =============

On the routed database the far registers are all 30 of lanes 0 to 2's
E5 registers, 12 E6 registers in each of lanes 3 to 8 and 10 E5 registers
of lane 4; the farthest is lane 0's ``e5_quad[24]`` at 145.6 um. The script
measures pin to pin, so it counts 544 where a count from cell origins
gave 558.

Trials
======

Far counts are at the placement stage, with the lanes' E6 and E5
registers in the last column.

===============================================  ========  ========  ===========
Trial (E3 groups)                                60+       WNS       Lane E6/E5
                                                           (ps)      far
===============================================  ========  ========  ===========
Flow as it is                                    351       -2.5      95 / 9
Gated clock nets left out of global placement    283       --        89 / 4
Timing-driven global placement                   251       +1.0      85 / 13
Target density 0.75                              291       --        72 / 6
SAD array fenced to the band under the banks,    319       +0.7      9 / --
then placed again without the fence
===============================================  ========  ========  ===========

A fence for the whole SAD array scattered the other units, raised the
routed wire length by about 26% and left 659 failing endpoints before
repair. Fences for the lanes alone, a wider band, or a second fence for
projection and selection were worse, and the last stopped detailed
placement. The band followed by a free pass (the last row) removed the
hop in the lanes, but moved the failing paths into projection (134
endpoints and -3,630 ps before repair, against 71 and -1,501 ps) and
selection. After the tree stage it read -1.3 ps and -3.5 ps of TNS with
130 endpoints within 10 ps, against -1.0 ps, -1.6 ps and 92 for the flow
as it is, and hold at FF fell from +8.2 ps to +7.3 ps. Moving the band's
edge by 4 nm moved the far count from 319 to 228, so single runs differ
by more than the effects measured.

Timing-driven global placement buffered ``scan_en`` ahead of the
placement stage's scan enable tree, and the tree stage then stopped.

Decision
========

No placement plan was kept. The lane's two ends are held by the data
flow itself: the current banks on the west edge and the result unit on
the east edge, with one lane's 16 pixels and its 12-bit row sum between
them. The measures that remain are a register stage on the row sum or on
``lane_sad`` so that the hop becomes a register-to-register wire, which
changes the result unit's pass timing, or a floorplan that moves the
result unit beside the current banks. Neither was tried.

Not checked
===========

Each setting was run once, and none was routed. Routability-driven
placement, a fence for each lane and macro moves were not tried; this
OpenROAD takes no net weights from the user.
