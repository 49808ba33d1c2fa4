==============================================================
R36 Metal-only ECO trial on the spares of release 1.3
==============================================================

1 Run
=====

Release 1.3 (run R35) carries 59 spare clusters of 16 cells each in its
base layers. R36 makes a late fix of two units with those spares alone,
in metal and via, on a copy of R35's routed database, and signs the
result off against the patched RTL. The trial is never released, and
the RTL of the checkout is unchanged. It was run with
``make eco-trial`` on four threads and
``signoff run signoff/kyanite_me_eco_trial.toml --out
build/signoff/eco_trial -j 4``.

2 Patch
=======

An error beat of a window that the final set or HALT drops is accepted
and discarded. It reaches no bank and no result, and STATUS.READ_ERROR
stays clear (Kyanite-ME interface specification, section 5.3). A bad
REF_BASE or a failing interconnect therefore shows only once a kept window
meets it. ``eco/trial.patch`` flags such beats in a sticky status bit,
described below.

====  ======  =====  ======  =====  ==========================================
Addr  Name    Bits   Access  Reset  Description
====  ======  =====  ======  =====  ==========================================
0x04  STATUS  [2]    rw1c    0      DROP_ERROR: an error beat was discarded
====  ======  =====  ======  =====  ==========================================

The change touches two units that stand far apart. ``u_fetch`` registers
``drop_error_set`` from its beat register (valid, error and not written),
whose valid and write flags are placed near (158, 56) um and its error
flag near (113, 104) um under the AXI strip. ``u_regs``, in the south
middle, keeps the sticky ``drop_error``, clears it on a write of 1 to
STATUS bit 2, and reads it on STATUS bit 2 into the bridge's read data
register near (104, 6) um. The testbench passes on the patched copy (16
of 16 items), so none of its STATUS reads sees the new bit set.

3 Delta and mapping
===================

The change is written once more as the smallest delta on the released
netlist, in ``eco/trial_delta.v``: the two new registers, the clear and
the read of STATUS bit 2, with each port bound to a net of the database.
The nets were found as follows.

* The three beat flags enter on the QN pins of their registers
  (``u_fetch/beat_valid$_SDFF_PN0_`` and its neighbours). A released
  register is an SDFHx1 with QN only, so the delta inverts them, and the
  net on the register's own pin holds that function whatever repair
  buffers hang further on.
* ``access_valid``, ``access_we``, ``access_addr``, ``access_wdata[2]``
  and ``access_rdata[2]`` are nets of the synthesized top level, which the
  flow keeps by name at their drivers. ``access_rdata[2]`` has one load,
  the input of the bridge's read data register, which moves to the new
  read data net.
* The core reset is read on ``rst_core_n`` or on whichever copy behind
  buffers has its driver nearest to the spare, since every such copy
  carries the same value. Each unit reads it on a port of its own, so
  that ABC shares no gate between the two ends of the die.

``flow/spare_map.tcl`` maps the delta with Yosys and ABC onto the spare
kinds alone (every other cell of the LVT libraries barred) for area, and
``flow/spare_gates.py`` turns the result into the gate list that
``flow/metal_eco.tcl`` reads. The mapped delta holds the cells below.

============  =====  ========================================
Kind          Count  Function
============  =====  ========================================
NOR2x1        8      address decode, clear, beat flags
NAND2x1       4      address decode, write strobe, beat flags
INVx2         6      polarity of QN and decode nets
OAI21x1       2      read data OR, flag update
AOI21x1       1      clear
SDFHx1        2      ``drop_error_set`` and ``drop_error``
============  =====  ========================================

4 Spares
========

``flow/metal_eco.tcl`` gives each gate the free spare of its kind with
the least distance to the pins that it joins, and connects each spare
flop's clock to the ungated leaf of the register tree nearest to it, since
both new registers are clocked by ``clk`` without a gate. Of the 944
spare cells in 59 clusters, 23 were taken from six clusters, as listed
below. Distance is measured from each spare to the pins of the database
that it joins. Spares that join only other spares, the core reset or a
clock leaf have none.

=======  ==============  ========================================  ====================  =============
Cluster  Centre (um)     Spares taken                              Joins                 Distance (um)
=======  ==============  ========================================  ====================  =============
22       (101.8, 6.0)    inv_0, inv_1, nor2_0, nor2_1, nand2_0,    bridge's access and   2.3 to 31.0
                         nand2_1, oai21, aoi21, flop               read data registers
26       (114.0, 8.9)    nor2_0, nor2_1, nand2_1                   address bits 4 to 7   4.3 to 13.6
18       (94.6, 14.2)    nor2_0, nor2_1, oai21, inv_0, inv_1       spares, core reset
23       (102.8, 25.2)   inv_0                                     spares only
28       (115.7, 50.8)   flop                                      spares, clock leaf
33       (136.5, 53.4)   nor2_0, nor2_1, nand2_1, inv_0            beat registers        24.3 to 73.8
=======  ==============  ========================================  ====================  =============

The decode, clear, flag and read data of ``u_regs`` (cluster 22) sit
beside the bridge's registers rather than in ``u_regs``, because the
address, strobe and read data register that they join are the bridge's.
``gate_10`` reads the old ``access_rdata[2]`` at its driver in the read
mux, 31 um to the east. Cluster 22 held only two NOR2 and two INV, so
the rest of the flag's logic went to cluster 18. The beat flags of
``u_fetch`` stand 24 um from the valid and write flags and 74 um from the
error flag, which is placed under the AXI strip. The flop of
``drop_error_set`` went to cluster 28, between its logic and its load.
The two flops hang on ``clknet_leaf_43_clk_regs`` and
``clknet_leaf_16_clk_regs``. Neither is on a scan chain, since the spare
flops are off the chains.

5 Routing
=========

The stage reconnected 48 nets: the 23 outputs of the taken spares, six
tie nets, the two clock leaves, ``access_rdata[2]`` and 16 input nets. It
destroyed their wires between ``global_route -start_incremental`` and
``-end_incremental`` and ran ``detailed_route`` on four threads. No
DRT-1231 stop occurred. The router read 268 markers after its first pass
and 133 after its second:

::

  [INFO DRT-0199]   Number of violations = 133.
  Viol/Layer          M1     M2     M3     M4     V4     M5
  CutSpcTbl            0      0      0      0      4      0
  EOL                  0      0      0      0      0      1
  Metal Spacing       77     43      1      1      0      1
  Short                0      0      0      1      0      1
  eolKeepOut           0      0      0      0      0      3

Of these, 121 are spacing markers between clock nets and the supply
rails. The router read 118 of that kind on release 1.2's database with
one net rerouted, and sign-off's routing check, which passed on both
releases, lists none of them here. The
other 12 lie on two ECO nets: 11 on ``eco_set_next`` (two shorts with
``u_sad_array`` nets on M4 and M5 near (116, 51) and (128, 51) um, four
cut spacings on V4, four end-of-line markers on M5 and one spacing) and
one spacing to VSS on M4 on ``eco_read_data_new`` near (107, 6) um. The
router leaves routed nets alone in its first passes, and each pass over
the die took 11 to 12 minutes, so the stage stops after two.

The stage then destroyed the wires of the two marked nets and routed
them once more on their own. The router laid them on the same guides and
left the same 12 markers, so the round was no fix. The shorts stand as a
miss (section 8). A sign-off run on the first route's database with only
the logic checks (size, structure, crossings, equiv, frozen and rtl)
passed them all, and the second run of the stage made the same
connections.

6 Figures
=========

Sign-off's figures for R36 are given against R35's run on the released
database.

======================================  ==========  ==========
Figure                                  R35         R36
======================================  ==========  ==========
Setup at SS, func (``slack``)           +13.0 ps    +13.2 ps
Hold at FF, func (``slack``)            +8.0 ps     +8.0 ps
Registers                               9,069       9,071
Cells added, removed, resized, moved    --          0, 0, 0, 0
Nets rerouted (``frozen``)              --          73
Wire length                             347,158 um  347,592 um
Power at TT on the workload             72.94 mW    72.95 mW
Worst static drop                       1.86%       1.86%
======================================  ==========  ==========

The stage's own report on the new SPEF read the same worst slack, +13.2
ps of setup at SS and +8.0 ps of hold at FF, with 93 endpoints within
10 ps of hold against the release's 91. Of the paths through the taken
spares, the worst setup path at SS ends at the bridge's read data
register with +105.5 ps, and the worst hold path at FF runs from
``spare_22_flop`` to the same register with +44.4 ps. The stage counts
48 nets whose pins changed, and sign-off 73 nets whose wiring differs
from the start. The 25 nets between the two counts were not traced.

The trial took 106 s of synthesis, 35 minutes for the first ECO stage
and 65 minutes for the second, which added the reroute round of section
5 (two routes of two passes, each with about 10 minutes of pin access),
11 s for the GDS and 18 minutes of sign-off on ``-j 4``.

7 Sign-off coverage
===================

``signoff run signoff/kyanite_me_eco_trial.toml --only
lock,design,bench,logic,timing,layout,decks,goals --out
build/signoff/eco_trial -j 4`` read **SIGNOFF FAIL** with 23 checks
passed and routing, drc and lvs failed. Every run of the testbench passed
on the patched RTL. The equiv check proved all 9,071 registers' next
states, clocks and resets and all 147 outputs of the layout equal to the
patched synthesized netlist. The rtl check proved 9,048 of 9,093
registers against the patched RTL, and the 45 compare points that the
proof left open (``u_sad_array`` adder points) passed 64 random runs of
20,000 cycles. The frozen check found no change of the base layers, pins
or outline against R35's database. Slack, clocks, electrical limits,
constraints, power and static drop all passed.

The run left out coverage, mutants and gatesim, which take long and were
not asked for, and the project checks rebuilt, levels, faults and record.
The record check would have held the trial to release 1.2's recorded
figures.
None of the project's own checks (scan flush, four-state reset, clock
report and the others) was run on the trial.

8 Misses
========

* ``eco_set_next``, the D net of ``spare_28_flop``, shorts to
  ``u_sad_array/_14276_`` on M4 at (115.7, 50.6) um and to
  ``u_sad_array/_14983_`` on M5 at (127.7, 50.7) um, and breaks cut
  spacing, end-of-line and metal spacing rules beside them. The routing,
  lvs and drc checks (V4.S.1-2-3 at (127.69, 50.72) um) fail on it. The
  router's first two passes keep the released wires fixed, and the
  reroute round took the same guides. A route that began with a full ``global_route``
  at the flow's layer adjustments, run on the same start outside the
  stage, read the same 268 and 133 markers and left the same two nets
  marked, so that is no fix either. Spares whose nets avoid the crowded
  SAD array rows near y = 51 um, or router passes that may rip up the
  released wires around the markers, remain to be tried.
* ``eco_read_data_new`` breaks metal spacing to VSS on M4 at (106.7, 6.5)
  um, on which the routing check fails too.
* The two new flops are on no scan chain, since the spare flops are off
  the chains, so the trial breaks the rule that every flop is scanned.
* ``flow/metal_eco.tcl`` leaves the tie cells out of its spare pool, so a
  delta that needs a constant would stop with an error where a TIEHI
  spare should serve. This delta needs none.
