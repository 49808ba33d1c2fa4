====================================================
R09 Clock trees with early banks and scan by leaf
====================================================

Run
===

``make cts`` (``flow/cts.tcl`` with ``flow/scan_order.tcl``) on the placed
database of commit 12583ab (RTL of cd42f32, placement as R06), with the SS
and FF Liberty of the three Vt flavours and the typical view of both SRAM
macros in one session, on 8 threads. Figures are on estimated parasitics
with the clock wires on M5. Every figure on an SRAM path rests on a
typical-only view and is an estimate.

Cause
=====

R07's hold repair inserted 9,796 buffers, and R08's detailed route then
drowned in violations on M2 and M3. The hold misses of R07's tree before
repair were read by endpoint class at FF::

  sram/wd_in     466 endpoints  worst -48.0 ps  total -11,190.7 ps
  SDFH/SI       1214 endpoints  worst -41.3 ps  total  -7,939.4 ps
  SDFH/D         496 endpoints  worst -34.5 ps  total -11,766.5 ps

The banks' write data needs 50 ps of hold, and the banks were clocked with
their flops. Their inputs had 57 to 420 ps of setup slack and their outputs
over 200 ps, except the co-located bank, whose address missed setup by
76 ps. The scan inputs failed because the chains, stitched by location
before the tree, changed clock leaf about 900 times each, and leaves are
balanced only to within one 20 ps delay buffer.

Fix
===

Each bank is now clocked early on purpose: the reference banks by 50 ps,
the current banks by 40, the projected bank by 30 and the co-located bank
by none. The bank buffers hang from the register tree above the flops'
leaves, behind one shared buffer for each tap net, since in a first try
without it the long wires to the banks loaded the tree's upper nets and
the ungated flops arrived 15 ps late (flop skew 56.1 ps). Each chain keeps
its flops and its end flops, and its inner flops are regrouped so that
flops on one leaf net follow each other, which cut the leaf changes from
about 900 to about 200 a chain.

Result
======

The hold misses before repair fell to 171 scan inputs, 535 data inputs and
88 bank write data pins. Slack before and after repair is given below.

=====================  ====================  ====================
Check                  R07                   R09
=====================  ====================  ====================
Setup, SS, before      -104.3 ps, -4.15 ns   -130.9 ps, -8.10 ns
Hold, FF, before       -48.0 ps, -30.90 ns   -33.8 ps, -13.82 ns
Setup, SS, after       -7.8 ps, -34.2 ps     -1.1 ps, -5.8 ps
Hold, FF, after        -2.0 ps               +8.8 ps
Hold, SS, after        +15.7 ps              +20.1 ps
Hold buffers           9,796                 3,671
=====================  ====================  ====================

The clock report (``scripts/clock_report.tcl``, SS, midpoint of early and
late arrival) now counts skew over the flops alone, since the banks are
skewed by design, and lists the banks apart::

  clock     sinks     min ps    mean ps     max ps    skew ps       banks ps
  clk       10392      308.1      321.7      340.7       32.6    273.6-330.1
  clk_reg      37       58.0       58.7       59.5        1.5              -

Skew improved from 49.6 to 32.6 ps and the latest sink from 348.2 to
340.7 ps, and both still miss their targets of 30 and 300 ps. The gated
groups take a clock gate and two tree levels beyond the ungated flops, so
the ungated group carries six delay buffers, and the balance steps are one
BUFx2 (about 20 ps at SS) wide.

Routing
=======

The database went on to ``make grt`` and ``make droute``. Global route,
with M2 reduced by 0.40, M3 by 0.50, M4 by 0.30 and M5 to M7 by 0.15, left
no overflow. Use of each layer is given below, as a share of the reduced
capacity.

=====  ===========  ========  =========
Layer  Direction    Usage     Overflow
=====  ===========  ========  =========
M2     horizontal   45.0%     0
M3     vertical     45.1%     0
M4     horizontal   33.1%     0
M5     vertical     17.1%     0
M6     horizontal   19.1%     0
M7     vertical     1.0%      0
=====  ===========  ========  =========

Repair on the global routes added 177 buffers for slew and capacitance, 90
for setup and 233 for hold, and left setup at -1.7 ps (TNS -5.1 ps) and
hold at +10.0 ps. The detailed router's first pass took 25 min 41 s and
left 19,801 violations (R08: 21,864), again most of them on M2 and M3::

  Viol/Layer          M1     M2     V2     M3     V3     M4
  Metal Spacing       36    416      0   1567      0    279
  Recheck             21   4123      0   2674      0    782
  Short                0   1410     36    306     23    234
  eolKeepOut           0   4212      0    420      0    589

Its second pass stood at 14,369 when the run was stopped, to give the
machine to R10, which carries the RTL of the second design review.

Not checked
===========

The worse setup before repair (-130.9 ps on the E5 to E6 adder of lane 3,
whose E5 flop drove its load in 176 ps) was repaired and not traced to a
cause.
