====================================================
R07 Clock trees and repair at both corners, LANES 9
====================================================

Run
===

``make cts`` (``flow/cts.tcl``, included from ``flow/backend.mk``) on the
placed database of commit cd42f32 (LANES 9, worst
placed slack -1.5 ps), with the SS and FF Liberty of the LVT, SLVT and RVT
cells and the typical view of both SRAM macros in one session. The SDC is
read again once the trees are built, so port budgets count from the mean
clock arrival. Timing is on parasitics estimated from placement, with clock
wires on M5. Insertion and skew are the midpoint of early and late arrival
at every register clock pin at SS (``scripts/clock_report.tcl``). Every
figure on an SRAM path rests on a typical-only view and is an estimate.

The stage took 9 min 36 s on one thread, and a development run of the same
script 8 min 19 s on five (1.5 GB).

Clock tree
==========

The builder first put the four reference banks on one leaf with 117 fF of
load, which clocked them 130 ps after their flops::

  clkbuf_leaf_4_clk_regs/Y (BUFx12_ASAP7_75t_L)  116.7 fF  105.5 ps
  u_ref_bank_1/u_macro/clk (fakeram_256x64)                  72.5 ps  558.2

Each bank now gets a buffer of its own at its clock pin, fed from the net
two levels above the nearest ungated leaf. SLVT tree buffers took the
fastest flops from 308 to 271 ps.

The builder's latency balancing strung up to four delay buffers ahead of
clock gates whose subtrees were no deeper than the rest, so those flops
came 60 to 90 ps late. In this OpenROAD, ``-balance_levels`` and
``-obstruction_aware`` are obsolete (CTS-0132, CTS-0128), the command does
not read ``-delay_buffer_derate``, and ``set_cts_config
-delay_buffer_derate 0`` left all 44 delay buffers in place. The script
therefore removes them and balances each group (the flops of one clock
gate, the ungated flops, or one bank) with a chain of BUFx2 cells at the
group's entry pin, read from the timer after legalization.

That left the spread between gates. One gate drove 12 to 376 flops, and
the large groups of the SAD array spanned up to 126 by 51 um, with four
tree levels below the gate. The 256 flops of the E3 stage of lane 8 took
190 ps from their gate's clock pin, the small groups about 60, and every
small group was delayed to match. Each gate with more than 48 flops is now
split by halving its flops along the longer side of their box, and every
part gets a copy of the gate on the same clock, enable and test enable at
the centre of its flops. The 106 gates became 262.

The results of each step are given in the table below. The first three
rows were measured on a LANES 8 placement, the fourth on that of commit
5b57d33, and the last is this run.

==========================================  =========  =========  =========
Tree                                        Min (ps)   Max (ps)   Skew (ps)
==========================================  =========  =========  =========
LVT BUFx12, banks on the nearest leaf       308.4      532.4      224.1
SLVT BUFx12, a buffer for each bank         271.3      398.2      126.9
Builder's delay buffers, own balancing      309.1      381.3      72.2
Same, placement of commit 5b57d33           352.3      416.3      64.0
Gates split by region (this run)            298.6      348.2      49.6
==========================================  =========  =========  =========

``clk_reg`` reaches 37 flops at 58.0 to 59.5 ps (1.5 ps of skew).

Three further changes were run once each on the placement of commit
5b57d33 and reverted, because none lowered the latest group: gates moved to
the centre of their flops without splitting (target 410.0 ps against
409.8), BUFx24 at the root and trunk (413.6 ps), and a buffer every 50 um
(skew 85.3 ps).

Both targets are still missed, 300 ps of insertion by 48 ps and 30 ps of
skew by 20 ps. Group means lie between 307 and 333 ps, since a chain adds
about 20 ps a buffer. The 1,405 ungated flops form the widest group, from
312 to 348 ps, and hold the latest sinks.

Timing repair
=============

Setup is repaired at SS with no margin, and hold at both corners with
10 ps of margin. The slack before and after repair is given below.

=====================  ===================  ===================
Check                  Before repair        After repair
=====================  ===================  ===================
Setup, SS              -104.3 ps, -4.15 ns  -7.8 ps, -34.2 ps
Hold, FF               -48.0 ps, -30.90 ns  -2.0 ps, -2.0 ps
Hold, SS               -44.2 ps, -16.20 ns  +15.7 ps
Setup, FF              +89.4 ps             +124.2 ps
=====================  ===================  ===================

Setup repair reached +0.2 ps before hold repair. Hold repair inserted 9,796
buffers, mostly on scan paths between flops of different groups, and
legalizing them cost the 7.8 ps of setup above.

On the placement of commit 5b57d33, with unsplit gates, setup repair stalled
at -68.8 ps on the projection multiplier from its 600th to its 700th move.
Commit cd42f32 splits that multiplier over two stages.

Not checked
===========

Parasitics are estimated, not extracted. The shift mode was not timed here.
