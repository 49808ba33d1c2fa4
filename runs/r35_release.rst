==============================================================
R35 Rebuild of release 1.3, spare cells and decap
==============================================================

Run
===

``make signoff THREADS=8`` from a clean checkout of commit d40542d with
``build/`` empty, started 2026-12-21 19:14 UTC. The commit adds two flow
stages: spare clusters after scan stitching (``flow/spares.tcl``, section
6.5 of the specification) and decap after the clock tree
(``flow/decap.tcl``, section 6.6), with the fixes of the design review's
section 6 (DR-25 to DR-31). A first start at fed98c0, before that review,
was stopped in global routing to take them. The stages took 77 minutes to
the views, 41 of them in detailed routing, and sign-off and the own checks
another 26.

Sign-off read **SIGNOFF PASS** with 28 checks passed (lock, frozen,
antenna, rebuilt, levels and faults not applicable; the clean checkout
stands outside the project's folder, where the lock is not found). The
``record`` check passed against release 1.2's recorded figures. The own
checks passed 10 of 10, the spare reach among them.

``signoff run --record`` on a copy of that build wrote R35's figures to
``runs/signoff.csv`` (the recording run read SIGNOFF PASS with 28 checks
passed), and commit df4cb6d carries them. ``make signoff THREADS=8`` at
df4cb6d on the copied build found the inputs of all 22 flow stages
unchanged and ran only sign-off and the own checks. It read **SIGNOFF
PASS** with 29 checks passed (frozen, antenna, rebuilt, levels and faults
not applicable), and the own checks passed 10 of 10. ``signoff run
--release``, started on the same build at df4cb6d, also read SIGNOFF PASS
with 29 checks (commit 89a5483, which changes only documents, landed
while it ran). Release 1.3 is
commit df4cb6d.

R37 ran ``make signoff THREADS=8`` from a clean checkout of 89a5483,
which changes only documents after df4cb6d, with ``build/`` empty, in a
folder where the lock is found, started 21:33 UTC. The router's passes
went as in R35, and all 91 of sign-off's figures equalled R35's but the
RTL simulation's run time. It read **SIGNOFF PASS** with 29 checks passed,
and the own checks passed 10 of 10.

Flow
====

The flow's figures are given against R33, the rebuild of release 1.2.

========================================  ==========  ==========
Stage                                     R33         R35
========================================  ==========  ==========
Spare clusters, cells, area               --          59, 944, 111.8 um2
Decap cells, area                         --          6,546, 1,012.7 um2
Setup at SS after the tree (estimate)     -0.9 ps     -0.9 ps
Hold at FF after the tree (estimate)      +8.1 ps     +8.4 ps
Global-route wire length                  441,393 um  443,193 um
Setup at SS after global-route repair     -0.4 ps     -0.6 ps
Hold at FF after global-route repair      +1.2 ps     +8.2 ps
Global-route overflow                     0           0
Router violations after the first pass    14,319      14,866
Router violations at the end              0           0
Detailed routing                          40 min      41 min
Setup at SS, extracted, before the ECO    +2.7 ps     +3.3 ps
Hold at FF, extracted, before the ECO     +1.4 ps     +0.4 ps
Setup at SS after the ECO (sign-off)      +12.0 ps    +13.0 ps
Hold at FF after the ECO (sign-off)       +8.1 ps     +8.0 ps
Placed cells (sign-off, decap not         55,265      56,252
counted)
Standard-cell area                        8,117 um2   8,233 um2
Starting utilization, spares counted      53.79%      54.28%
SLVT share                                2.81%       2.76%
========================================  ==========  ==========

The router's passes went 14,866, 2,021, 1,280, 33, 2, 2 and 0 violations.
The ECO stage swapped 71 cells to SLVT in its setup round and 39 cells to
a slower threshold in two hold rounds (35 and 4), and left hold at +8.0 ps
at FF, on its 8 ps margin. The hold target of release 1.3 (at least
+8 ps, which release 1.2 reached) is met by 0.03 ps.

Spare cells
===========

The spare stage placed 59 clusters, 36 of them for the control units, with
111.83 um2 of cells, 1.50% of the 7,477 um2 of standard cells at that
point. Every cluster came through to the routed database whole, with its
masters, dont_touch and ties: ``make spare-reach`` counted 59 complete
clusters and 2,065 tied inputs. The reach is given below at placement
(``3_3_place.odb``) and on the routed database (``scripts/spare_reach.tcl``).

====================  ========  ==================  ==================  ==============
Unit                  Class     Farthest, placed    Farthest, routed    95th, routed
====================  ========  ==================  ==================  ==============
u_fetch               control   19.0 um             19.0 um             11.7 um
u_select              control   16.8 um             16.8 um             11.2 um
u_seq                 control   16.0 um             16.4 um             12.2 um
u_result              control   13.0 um             13.0 um             10.6 um
u_regs                control   14.6 um             14.6 um             12.0 um
u_reg_bridge          control   15.3 um             15.3 um             13.1 um
u_sad_array           datapath  22.2 um             22.1 um             16.3 um
u_project             datapath  22.3 um             22.5 um             16.9 um
u_cur_intake          datapath  22.1 um             22.1 um             16.1 um
banks and resets      datapath  21.9 um             22.4 um             17.1 um
====================  ========  ==================  ==================  ==============

The limits are 20 um and 14 um for the control units and 30 um and 20 um
for the datapath. The tightest is u_fetch's farthest cell, 1.0 um inside
its limit, a group of fewer than ten cells in the north strip that the
extra clusters leave out. With the four clusters of the north fetch strip
left out (``SPARE_REMOVE="spare_16 spare_17 spare_21 spare_24"``), the
check failed as it should::

    FAIL banks_and_resets: farthest cell 31.5 um from a complete cluster, limit 30.0 um
    FAIL banks_and_resets: 95th percentile 21.3 um, limit 20.0 um
    FAIL u_fetch: farthest cell 35.0 um from a complete cluster, limit 20.0 um
    FAIL u_fetch: 95th percentile 27.6 um, limit 14.0 um
    FAIL u_sad_array: farthest cell 33.9 um from a complete cluster, limit 30.0 um
    spare reach: failed, 5 items

The SAD array has clusters in both of its regions: eleven in the
north-west (spare_01 and spare_03 to spare_12) and four in the strip south
of the reference banks (spare_13, 20, 28 and 33), with two more at its
east end (spare_43 and 44), by the unit nearest to each. The clusters are listed in
``doc/spare_clusters.rst``.

Decap
=====

The decap stage placed 6,546 cells (1,195 DECAPx10, 776 DECAPx6, 1,214
DECAPx4, 3,361 DECAPx2), 1,012.7 um2, 4.4% of the core: 3,664 beside the
2,874 clock cells, 2,625 in SAD array bins and 257 around the banks, in
777 row segments. Every one of them is in the routed database. The
distance from a flop to the nearest free span that holds a BUFx2 was
2.0 um at the 95th percentile and 10.0 um at most, before the decap and
after it. Global-route repair then found room as before: its hold repair
ended at +8.2 ps at FF, and detailed placement moved every cell legally.

The decap's capacitance comes from ``scripts/decap_spice.py``
(``runs/r35_decap_spice.txt``): AC analysis of the kit's cell netlists with
the kit's BSIM-CMG cards, 5.42 fF for a DECAPx10 at TT. The same method
gives INVx1's input capacitance within 1% of Liberty. The estimate
(``scripts/decap_estimate.py``, on R35's per-instance power at TT, scaled
to FF by ``make corner-power``'s 30.19 / 22.77 mW) sets each region's
switched charge per cycle against the charge that its decap and its cells'
own input capacitance give up within 5% of VDD (0.77 V at FF).

=======  ========  =========  ==========  ========  ========  =========
Region   Power at  Charge a   Decap       Own       Decap     Own share
         FF (mW)   cycle      (pF)        (pF)      share
=======  ========  =========  ==========  ========  ========  =========
Clock    11.55     12.00 pC   8.71        3.72      2.8%      1.2%
Array    15.66     16.28 pC   6.24        39.64     1.5%      9.4%
Banks    27.07     28.13 pC   0.61        --        0.1%      --
Rest     2.92      3.04 pC    --          58.60     --        74.3%
=======  ========  =========  ==========  ========  ========  =========

The decap holds 15.57 pF in all at TT. Within a 5% droop it gives up about
3% of the clock network's charge in a cycle and 1.5% of the array's, so
the grid supplies the rest within the cycle, and the decap only softens
the edge. This is an estimate: no dynamic drop analysis was run, the banks'
power rests on their typical-only views, and the cells' own capacitance
counts input pins only.

Power
=====

Sign-off's power at TT on the workload was 72.941 mW, 22.839 mW of it in
the cells (R33: 72.946 and 22.843 mW; target at most 25.8 mW). The spares
draw leakage only, since every input is tied: 1.03 uW at TT, 8.79 uW at SS
and 0.59 uW at FF (``make corner-power``; FF is characterized at 0 C). The
decap's leakage is not in sign-off's figure, since the kit gives no
Liberty view of it. The ngspice run gives 56 nW at TT and 70 nW at SS for
the 6,546 cells. ``make corner-power`` read 19.64, 22.77 and 30.19 mW of
cells at SS, TT and FF. The workload's energy was 1,293.5 nJ (R33:
1,293.6 nJ).

=================  ==========  ==========
Group              R33 (mW)    R35 (mW)
=================  ==========  ==========
Flops              7.719       7.718
Clock gates        2.147       2.151
Tree buffers       4.040       4.050
Delay chains       2.401       2.386
Dummy loads        0.158       0.158
Combinational      6.378       6.377
Cells              22.843      22.839
=================  ==========  ==========

Clock and drop
==============

``make clock-report`` read 247.2 ps latest and 18.9 ps of skew over 9,040
sinks of ``clk`` at SS (R33: 246.2 ps and 18.8 ps), and sign-off 241.0 ps
mean latency and 19.7 ps skew. The static drop is unchanged at 1.86% on
VDD and 1.34% on VSS, since decap draws no static current.

Not checked
===========

No dynamic drop analysis was run, so the decap's effect rests on the
estimate above. Sign-off's DRC deck ran as in R33 and judged no marker;
its 40,282 stock markers (R33: 40,270) are not judged. Sign-off's checks
take the spares as ordinary cells: no check judges that a tied spare can
be used.
