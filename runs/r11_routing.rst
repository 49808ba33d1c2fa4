=============================================
R11 Routing, ECO and GDS of the frozen RTL
=============================================

Run
===

``make views`` (``flow/grt.tcl``, ``flow/droute.tcl``, ``flow/final.tcl``,
``flow/eco.tcl``, ``flow/gds.tcl``, ``flow/views.tcl``) on the clock tree
database of R10, commit 4916742, on 8 threads. Signals route on M2 to M7 and the clock trees
on M5 to M7, and M8 and M9 carry only the power grid. Timing after detailed
routing is on parasitics extracted with the platform's rules, read for each
corner on its own. Every figure on an SRAM path rests on a typical-only view
and is an estimate.

Global route
============

Global route, with M2 reduced by 0.40, M3 by 0.50, M4 by 0.30 and M5 to M7
by 0.15, left no overflow. Use of each layer is given below, as a share of
the reduced capacity.

=====  ===========  ========  =========
Layer  Direction    Usage     Overflow
=====  ===========  ========  =========
M2     horizontal   45.2%     0
M3     vertical     44.8%     0
M4     horizontal   34.2%     0
M5     vertical     17.0%     0
M6     horizontal   18.9%     0
M7     vertical     0.7%      0
=====  ===========  ========  =========

Repair on the global routes added 172 buffers for slew and capacitance, 76
for setup and 91 for hold, and resized 325 cells (264 of them to SLVT). It
took setup at SS from -105.2 ps (TNS -4.57 ns) to -20.8 ps (TNS -117.4 ps),
and left hold at FF at +8.8 ps. The platform has no antenna diode cell
(GRT-0246), so antenna repair could insert nothing.

Detailed route
==============

Pin access and the router's first pass took 26 minutes and left 18,149
violations, most of them on M2 and M3, as in R08 and R09::

  Viol/Layer          M1     M2     V2     M3     V3     M4
  Metal Spacing       54    413      0   1416      0    206
  Recheck             20   3710      0   2361      0    707
  Short                0   1335     34    302     22    218
  eolKeepOut           0   4059      0    429      0    622

The next passes left 2,538, 1,884 and 496 violations, and the later ones
7, 6 and then 1, which stood through the last of 64 passes. The stage took
1 h 58 min in all. The one marker is an M4 spacing between net
``cur_bank_rdata[0]`` and the pin edge of ``u_cur_bank_1/u_macro``::

  violation type: Metal Spacing
    srcs: inst:u_cur_bank_1/u_macro net:cur_bank_rdata\[0\]
    bbox = (17.7760, 78.8640) - (17.8000, 78.9120) on Layer M4

ECO
===

Extracted, the routed database missed setup at SS by 6.8 ps on 15 endpoints
(TNS -21.1 ps), in the projection's compare and write data paths, and slew
on 21 to 29 pins. An LVT cell and its SLVT twin share footprint and pins, so
``flow/eco.tcl`` swaps the cells of every path within 3 ps of setup, and the
driver of every pin over its slew limit, and touches no wire. One round
swapped 49 cells, and a second found none left to swap.

Result
======

The figures of the final database are given below, on extracted
parasitics.

=====================  ====================  ====================
Check                  Routed                After the ECO
=====================  ====================  ====================
Setup, SS              -6.8 ps, -21.1 ps     +3.8 ps
Hold, FF               +1.8 ps               +1.8 ps
Hold, SS               +9.0 ps               +9.0 ps
Setup, FF              +120.3 ps             +120.3 ps
Router markers         1                     1
SLVT share             4.53%                 4.62%
=====================  ====================  ====================

The die is 194.508 x 121.500 um with 58,882 placed cells (8,942 um2 of
standard cells) and a utilization of 60.8% of the core, macros included.
Wire length is 389,613 um, with 0 um on M1, M8 and M9 and 2,133 um on M7.
The clock report on the extracted database reads::

  clock     sinks     min ps    mean ps     max ps    skew ps       banks ps
  clk       10477      284.0      308.0      332.5       48.6    252.6-313.3
  clk_reg      37       51.4       51.8       52.6        1.1              -

The flop skew grew from 39.8 ps before routing (R10) to 48.6 ps, because the
clock wires route faster than the estimate that the balancing used, while
the delay chains do not. The first clock report on this database read
73.3 ps of skew and 272.9 ps of insertion, because the script extracted the
parasitics without reading them back into the timer. It now writes and
reads a SPEF, and its figures equal sign-off's clock_skew_ns and
clock_latency_ns (R12).

Not checked
===========

The remaining router marker and the slew on the scan enable net of the
current intake need wiring changes, which the ECO does not make. Antenna
rules were not checked, since the kit has none.
