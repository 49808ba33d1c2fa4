===============================
Kyanite-ME integration notes
===============================

Kyanite-ME is delivered to the chip as one hardened block, ``kyanite_me``,
194.508 x 121.500 um on ASAP7, which the chip places sixteen times, once
for each stream. Release 1.8 holds 62,955 placed cells (sign-off's
count; decap, taps and fill aside) and eight SRAM macros, runs on ``clk``
at 1.25 GHz and on ``clk_reg`` at 200 MHz, and routes its signals on M2
to M7. Its supply grid reaches M9, where its supply pins are. The ports,
registers and protocols are specified in the Kyanite-ME interface
specification, and the function in the Kyanite-ME specification. This
document gives what the chip needs to place, connect, clock, power,
reset and test the block, and, in section 9, its 1.333 GHz grade
``kyanite_me_1333``.

Every figure names the run that made it. R62 is the release run of
release 1.8: ``make signoff`` on 8 threads from a clean checkout of commit
18da607 with ``build/`` empty, which built both parts and ran sign-off and
the project's own checks on each database (section 8). R61 built the
same 800 ps part from the same RTL and flow before it, and its machine
was shut down with the build; R62's 800 ps part equals R61's in every
figure of sign-off and of the own checks that this document gives, so a
figure named R61 is R62's too. R58 is the release run of release
1.7: ``make signoff`` on 8 threads from a clean checkout of commit 5b85f5e
with ``build/`` empty, which built both parts from the RTL of record of
release 1.6 (with STATUS.DROP_ERROR and the two mends of the selection
unit) and ran sign-off and the project's own checks on each database; the
800 ps part passed, and the grade did not (section 9).
Figures of earlier releases are given where the chip needs to
know what moved: R35 is the rebuild for release 1.3, the last release
whose layout an earlier chip plan may rest on, and R57 the release run of
release 1.6. The outline, the signal pins, the supply pins and the port
budgets are those of release 1.1 (R27) in every release since.

1 Views
=======

1.1 Files
---------

``make views`` writes the views of the routed database to ``build/views/``,
each from a session of its own, and ``make views-check`` reads each back in
the tool that consumes it. R61's views-check passed all 6 of its steps.
The files are listed in Table 1.

Table 1. Hand-off views

=========================  ==============================================================
File                       Content
=========================  ==============================================================
``kyanite_me.gds``         Layout. The SRAM macros are empty cells, since the kit
                           ships no layout for them.
``kyanite_me.lef``         Abstract: outline, 668 signal pins, VDD and VSS on M9,
                           obstructions over M1 to M8
``kyanite_me_ss.lib``      Timing model at SS (0.63 V, 100 C)
``kyanite_me_tt.lib``      Timing model at TT (0.70 V, 25 C)
``kyanite_me_ff.lib``      Timing model at FF (0.77 V, 0 C)
``kyanite_me.v``           Netlist, tap cells included
``kyanite_me.spef``        Parasitics of the netlist, one set for every corner
``kyanite_me_func.sdc``    Functional mode constraints as signed off
``kyanite_me_shift.sdc``   Scan shift mode constraints as signed off
=========================  ==============================================================

The three models are written from the functional constraints without their
input driver, so that the chip's own driver is not counted twice. Their
arcs count from the block's clock pins and include its insertion delay. The
two SDC files name the block's reference registers by pin, so they serve
only for timing the block's netlist flat. Read back in OpenSTA with the
netlist and SPEF, they gave setup at SS of +6.3 ps and hold at FF of
+5.4 ps in the functional mode, and +608.2 ps and +5.4 ps in the shift
mode, each equal to sign-off's to 0.1 ps (R61).

ASAP7's ICG cells condition their GCLK arcs on ``(ENA) + (!ENA * SE)``.
With ``scan_en`` held at 1, OpenSTA then passes only the falling clock edge
through a gate, and 9,043 of the 10,514 registers of an earlier netlist
were left without a rising clock in shift mode (R18). Sign-off and the
view scripts read the kit's sequential libraries with that condition
removed (``flow/seq_liberty.tcl``), and the chip must do the same to time
the shift mode.

2 Clocks
========

2.1 Clock pins
--------------

Both clocks enter on the south edge, on M5. The clock of each mode is
given in Table 2, with the pin places and loads of R61.

Table 2. Clocks (R61)

===========  ===========  ===========  ===========  =========================
Clock        Pin at x     Functional   Scan shift   Reaches
===========  ===========  ===========  ===========  =========================
``clk``      96.300 um    800 ps       10 ns        9,351 flops, 8 macros,
                                                    655 clock gates
``clk_reg``  92.748 um    5 ns         10 ns        37 flops of the register
                                                    port
===========  ===========  ===========  ===========  =========================

The clocks are asynchronous to each other in both modes, and every signal
between them passes the register port's synchronizers (Kyanite-ME
specification, section 5.1). At SS the block's ``clk`` tree measured
264.7 ps of latest insertion and 19.0 ps of skew over the flops, and the
``clk_reg`` tree 64.5 ps and 1.4 ps (R61, ``make clock-report``), within
the specification's 300 ps and 30 ps. The worst clock slew at a flop was
42.2 ps at TT, within sign-off's limit of 60 ps (R61, sign-off).

The tree stage splits the clock gates of the netlist into copies near
their loads, which gives the 655 gates of Table 2. Each gate drives its
flops directly, with no buffer below it, and its output net keeps the
default routing rule. Each is sized to the smallest ICG that holds 40 ps
of slew at its slowest flop at SS, from ICGx2 to ICGx8DC. The groups of
flops are balanced on the placement estimate, again on global routes, and
once more in the ECO stage on the extracted parasitics by threshold swaps
of their own clock cells, so the gates come in three threshold flavours,
given in Table 3.

Table 3. Clock gates by size and flavour (R61)

=========  =====  =====  =====  =====
Size       SL     L      R      All
=========  =====  =====  =====  =====
ICGx2      130    27     3      160
ICGx3      63     54     4      121
ICGx4      117    82     1      200
ICGx5      84     31     0      115
ICGx8DC    52     7      0      59
All        446    201    8      655
=========  =====  =====  =====  =====

2.2 Arrival at the registers
----------------------------

Every port budget counts from the mean arrival of the port's clock at the
block's registers, at each corner, and not from the clock pin. Sign-off's
mean arrivals on R61's database are given in Table 4, with release 1.3's
(R35, ``make clock-arrival``) and the change.

Table 4. Mean clock arrival at the registers

===========  ======  ============  ============  ==========
Clock        Corner  Release 1.8   Release 1.3   Change
                     (R61)         (R35)
===========  ======  ============  ============  ==========
``clk``      SS      255.5 ps      241.0 ps      +14.5 ps
``clk``      TT      192.3 ps      180.9 ps      +11.4 ps
``clk``      FF      158.0 ps      148.5 ps      +9.5 ps
``clk_reg``  SS      63.9 ps       54.1 ps       +9.8 ps
``clk_reg``  TT      47.3 ps       40.8 ps       +6.5 ps
``clk_reg``  FF      38.6 ps       33.6 ps       +5.0 ps
===========  ======  ============  ============  ==========

The chip's clock tree must clock the registers on the far side of every
port at the block's pin arrival plus these figures, at each corner, within
the skew that the chip's own budget allows. A tree balanced to the clock
pins instead takes the block's insertion delay from every input budget.
Sign-off's port skew items place the block's registers on port paths
within 6.8 ps of the mean at SS, 10.8 ps at TT and 16.6 ps at FF for
``clk`` (598 registers), and within 0.9 ps at SS and 0.8 ps at TT and FF
for ``clk_reg`` (35 registers) (R61).

``clk`` arrives 9.5 to 14.5 ps later than in release 1.3, so a chip tree
planned for release 1.3 takes up to 14.5 ps from the setup budgets of the
``clk`` ports' outputs and from the hold budgets of their inputs.
``clk_reg`` arrives 5.0 to 9.8 ps later than in release 1.3, against its
5 ns period and the 2.5 ns budgets of its ports (Table 6); a chip tree
planned for release 1.3 takes that difference from the hold budget of the
register port's inputs, whose minimum delay is 0 (section 3.2).

3 Ports
=======

3.1 Pin placement
-----------------

Each interface has its own edge. The pins are 24 x 84 nm, 96 nm apart at
the least, and the LEF gives the place of each. The edges are given in
Table 5, with the span along each edge as R61's LEF places it, which is
where R27 placed every pin.

Table 5. Pin edges (R61)

=======  =====  ======  =====================  ============================================
Edge     Pins   Layer   Span                   Interfaces
=======  =====  ======  =====================  ============================================
north    308    M5      x 78.5 to 107.8 um     ``axi_``, with ``axi_rresp[0]`` and the
                                               unread ``axi_rlast`` at x 193.5 and
                                               193.6 um
west     198    M4      y 35.2 to 54.2 um      ``cur_``, ``seed_``
east     66     M4      y 58.4 to 64.6 um      ``res_``
south    96     M5      x 62.8 to 101.1 um     ``reg_``, clocks, resets, scan
=======  =====  ======  =====================  ============================================

3.2 Budgets
-----------

The external delays of the functional mode are given in Table 6. Each is
the chip's share of the period outside the pin, counted from the edge at
the mean arrival of Table 4. Every minimum is 0, so the chip must hold an
input until that edge and may capture an output from it.

Table 6. Port budgets, functional mode

======================================  ===========  ======  ======
Ports                                   Clock        Input   Output
======================================  ===========  ======  ======
``axi_``                                ``clk``      440 ps  440 ps
``cur_``, ``seed_``, ``res_``           ``clk``      360 ps  360 ps
``scan_in[6:0]``, ``scan_out[6:0]``     ``clk``      400 ps  400 ps
``reg_``, ``scan_in[7]``,               ``clk_reg``  2.5 ns  2.5 ns
``scan_out[7]``
======================================  ===========  ======  ======

``rst_n`` and ``rst_reg_n`` are asynchronous. Each has 800 ps from its pin
to the first synchronizer stages and no hold check. ``reg_req`` and the
held register inputs enter ``clk`` through the register port's crossing,
bounded at 3.3 ns from the pin. ``reg_we``, ``reg_addr`` and ``reg_wdata``
must settle at their pins no later than ``reg_req`` rises. In the shift
mode every port has 5 ns, half its clock's period.

3.3 Driver and load
-------------------

The constraints drive every input, the clocks included, through a
``BUFx4_ASAP7_75t_R`` and load every output with 10 fF. The chip's driver
on an input must be at least as strong, and its load on an output at most
10 fF, or the chip must time the port with its own driver and load against
the Liberty models.

3.4 AXI read port
-----------------

The throughput of one block every 640 cycles rests on the interconnect
behaving as in Table 7. The workload met it at 525 cycles a block with a
read latency of 200 cycles (R61).

Table 7. AXI assumptions

================================  ==========================================================
Item                              Assumption
================================  ==========================================================
Requests                          Single 32-byte beats, ``axi_arlen`` 0, ``axi_arsize`` 5,
                                  INCR, 32-byte aligned addresses
IDs and order                     One ID. Beats return in request order.
Latency                           Up to 200 cycles of read latency, from the edge that
                                  transfers a request to the edge that transfers its beat,
                                  are covered by the cycle budget. Longer latency costs
                                  throughput only.
Outstanding reads                 The block keeps at most 255 reads outstanding.
Held beats                        ``axi_rready`` can stay low for a whole block, with up to
                                  230 beats waiting. The interconnect must hold them without
                                  a time-out.
Load                              About 30% of the read data channel (195 beats a block in
                                  the workload), at most 368 beats a block
Reset                             The interconnect's port is reset with ``rst_n``.
================================  ==========================================================

4 Power
=======

4.1 Supply pins
---------------

The block's supply pins are its M9 straps, 9 for VDD and 9 for VSS, each
1.6 um wide and running north to south from y 1.071 to 120.429 um. The
VSS straps start at x 2.98 um and the VDD straps at x 6.18 um, each net
repeating every 21.6 um (R61's LEF, where every strap is as in R27's).
The grid below them has M8 straps east to west, M7 straps north to south,
M5 and M6 straps, M1 and M2 rails, and M5 straps over each SRAM. M6 and
M8 both run east to west, so the M7 straps join them.

The chip joins each strap from above, through V9 from its Pad-layer
straps, which run east to west across the block. Sign-off fed every strap
as an ideal supply over its whole length, so the chip should connect each
strap at as many points along its length as its own grid allows. The chip
may route on M9 between the straps, and on no layer below.

4.2 Power at each corner
------------------------

The power of the block at the workload's toggle rates (``test=workload``,
525 cycles a block) is given in Table 8, from ``make corner-power`` on
R61's database, with release 1.3's total (R35) and the change. The bank
figures rest on the SRAMs' typical-only Liberty, the same at every corner,
and on the specification's 3 mW for each 256x64 bank and 2 mW for each
128x64, and are estimates. The figures are rounded to 0.1 mW.

Table 8. Power (R61, against R35)

========  ========  ===============  =================  ========  ========  =========
Corner    Cells     Banks, Liberty   Banks, 3 and 2 mW  Total     Total,    Change
                                                                  R35
========  ========  ===============  =================  ========  ========  =========
SS        21.3 mW   28.0 mW          22.0 mW            71.3 mW   69.6 mW   +1.7 mW
TT        24.6 mW   28.0 mW          22.0 mW            74.5 mW   72.7 mW   +1.8 mW
FF        32.6 mW   28.0 mW          22.0 mW            82.6 mW   80.1 mW   +2.5 mW
========  ========  ===============  =================  ========  ========  =========

Sign-off gave 74.78 mW at TT (R61), 24.66 mW of it in the cells: 7.96 mW
in the flops, 10.25 mW in the clock tree and 6.46 mW in the combinational
cells. The workload ran for 17,748.6 ns and took 1,327.2 nJ. It sends a
block every 525 cycles, faster than a 2160p60 stream needs, so it bounds
the power of sustained operation from above.

4.3 Static IR drop
------------------

The specification allows 3% of the supply on each rail, and the drops of
the block and of the chip's grid add. The block's own drop, with every M9
strap held at the supply, is given in Table 9.

Table 9. Static drop of the block at TT (R61)

======  ========  ==========  ===============================  ==================
Rail    Drop      Of 0.70 V   Worst at                         Left for the chip
======  ========  ==========  ===============================  ==================
VDD     13.0 mV   1.86%       ``u_cur_bank_1`` (9.44, 66.96)   1.14% (8.0 mV)
VSS     9.4 mV    1.34%       ``u_cur_bank_1`` (9.44, 66.58)   1.66% (11.6 mV)
======  ========  ==========  ===============================  ==================

The worst points and drops are those of release 1.3 (R35) within 0.1 mV,
so the chip's grid must still hold each strap within 8.0 mV of its supply
(VDD) and 11.6 mV (VSS) at 74.8 mW, or the sum misses 3%. The drop rests
on the banks' estimated currents and is an estimate.

5 Resets and bring-up
=====================

5.1 Resets
----------

``rst_n`` and ``rst_reg_n`` are asynchronous and active low. Each is
sampled by two flops in its clock's domain, and ``rst_reg_n`` also by two
flops in ``clk`` for the core half of the register handshake. No flop has
an asynchronous reset, so a reset acts only at clock edges. With A the
first edge that samples the reset low, the stream outputs are low from edge
A+1 and the state is at its reset values from edge A+2. Both clocks must
therefore run while a reset is low, for at least three rising edges of
each, and the outputs are unknown until then. What each reset alone does
at the ports is given in Table 10, and the exact cycles in the interface
specification, section 7.

Table 10. Each reset alone at the ports

=============  =====================================================  ================================
Reset          At the ports                                           Keeps
=============  =====================================================  ================================
``rst_n``      ``seed_ready``, ``cur_ready``, ``res_valid``,          Register port handshake and its
               ``axi_arvalid`` and ``axi_rready`` low after A+1.      read data. An access seen during
               Seeds, blocks, results and reads in flight are lost.   the reset is performed once
               First transfer at B+3, B the first edge that samples   after it.
               it high.
``rst_reg_n``  ``reg_ack`` low after A'+1, ``reg_rdata`` reads 0.     Registers, datapath, streams and
               An access not yet performed is dropped. The master     the AXI port
               must hold ``reg_req`` low until the reset ends.
=============  =====================================================  ================================

5.2 Bring-up
------------

The order of the two resets is free, because an access seen while the core
is in reset is held pending and performed once after it. The testbench
releases ``rst_n`` first and ``rst_reg_n`` 1.7 register cycles later.
A block is brought up in this order.

1. Run both clocks, with both resets and the interconnect's port held in
   reset, for at least three edges of each clock.
2. Release the resets. ``reg_req`` may rise in the first ``clk_reg`` cycle
   after edge B'+1 of the register port's reset (interface specification,
   section 7.3).
3. Write GEOMETRY, REF_BASE, REF_STRIDE, SCALE, LAND_SCALE, GMV0 and GMV1.
   A write takes effect from the first band whose first seed record is
   accepted after the write.
4. Send the seed records and current blocks of the first band. Results
   follow in block order.

5.3 Core reset alone
--------------------

``rst_n`` also resets the AXI port, so the interconnect's port must be
reset with it. To reset the core alone while the interconnect runs,
software sets CTRL.HALT, waits until STATUS.IDLE reads 1 (no read
outstanding and no request presented), and then asserts ``rst_n``. HALT
returns to 0 with the reset, and the frame is sent again from its first
band.

6 Test
======

6.1 Scan chains
---------------

Every flop is a scan flop, in one of eight chains. ``scan_en`` drives
every scan enable and the test enable of every clock gate, which opens the
gates while it is high. The chains are listed in Table 11. A chain marked
inverting returns the complement of its input, because the scan flops have
only an inverted output.

Table 11. Scan chains (R61)

=======  ===========  ========  ==========
Chain    Clock        Flops     Inverting
=======  ===========  ========  ==========
0 to 5   ``clk``      1,336     no
6        ``clk``      1,335     yes
7        ``clk_reg``  37        yes
=======  ===========  ========  ==========

The chains hold 9,388 flops in all; the spare flops (section 7.1) are on
none. Each chain was flushed through the final netlist in simulation
with both clocks in phase at 100 MHz, ``scan_en`` high and both resets
released (``make scan-flush``, R61). The clock gates of the final netlist
come in the SL, L and R flavours (Table 3), so a simulation of the netlist
needs the kit's models of all three. No test patterns or fault coverage
are delivered.

6.2 Shift mode
--------------

In the shift mode both clocks run at 100 MHz, ``scan_en`` is held at 1,
and every port has half its clock's period on either side. The resets and
the register port's crossings keep their functional bounds, and the
crossings from the pins 5.8 ns. The shift mode's setup at SS was
+608.2 ps, on a register port crossing (``u_reg_bridge/read_data_core[22]``
to ``u_reg_bridge/read_data_port[22]``), and its hold at FF +5.4 ps, on
the same path as in the functional mode, from
``u_select/run_cy[10]`` to the SI pin of
``u_fetch/g_job[15].addr[24]`` (R61). Chains 0 to 6 shift on ``clk`` and
chain 7 on ``clk_reg``, so no chain crosses between the clocks.

7 Spare cells and decap
=======================

7.1 Spare cells
---------------

The block carries 84 clusters of spare cells in its base layers, so that a
late fix of its control logic can be made in metal alone (section 6.5 of
the specification). Every cluster holds the same 16 cells, all LVT, listed
in Table 12, named ``spare_NN_KIND`` at the top level of the netlist
(``spare_07_aoi21``, for example).

Table 12. Cells of a spare cluster

===========  ============  =====  ==================================
Kind         Cell          Count  Inputs
===========  ============  =====  ==================================
nand2_0, 1   NAND2x1       2      A, B
nor2_0, 1    NOR2x1        2      A, B
aoi21        AOI21x1       1      A1, A2, B
oai21        OAI21x1       1      A1, A2, B
aoi22        AOI22x1       1      A1, A2, B1, B2
oai22        OAI22x1       1      A1, A2, B1, B2
xor2         XOR2x1        1      A, B
ao22         AO22x1        1      A1, A2, B1, B2
inv_0, 1     INVx2         2      A
buf          BUFx6f        1      A
flop         SDFHx1        1      D, SE, SI, CLK (output QN only)
tiehi        TIEHIx1       1      none, output H left open
tielo        TIELOx1       1      none, output L drives ``spare_NN_lo``
===========  ============  =====  ==================================

Every input of an unused cluster, the flop's included, is on its tie net
``spare_NN_lo``. An unused flop is off the clock tree and the scan chains.
The places of the 84 clusters are given in Table 13, generated from R61's
routed database. Every logic cell of the control units lies
within 18.4 um (Manhattan) of a complete cluster, and 95% of each control
unit's cells within 11.0 um; every cell of the datapath lies within
22.8 um, and 95% of each datapath unit's within 19.5 um (R61, ``make
spare-reach``; limits 20 and 14 um, 30 and 20 um).

Table 13. Spare clusters (R61)

.. include:: spare_clusters.rst

The 1,344 spare cells take 159.2 um2 and draw only leakage: 1.46 uW at TT
and 12.5 uW at SS (R61, ``make corner-power``).

7.2 Decap
---------

The block holds 6,653 DECAP cells (LVT; 1,123 DECAPx10, 736 DECAPx6,
1,190 DECAPx4 and 3,604 DECAPx2), 999.2 um2, beside the clock tree's
buffers and gates, among the SAD array's cells and around the banks
(section 6.6 of the specification, R61). An ngspice run of the kit's
netlists gave each size's capacitance and leakage (R35); at those figures
the cells hold 15.3 pF at TT and leak 55 nW at TT and 69 nW at SS. They
have no Liberty view, so the block's timing models and the power in
section 4.2 leave them out. They bring no static current, so the drop in
section 4.3 is unchanged. No dynamic drop analysis was run.

7.3 STATUS.DROP_ERROR
---------------------

Releases 1.6 to 1.8 build STATUS.DROP_ERROR, given in Table 12a, from
their RTL. Releases 1.4 and 1.4.1 made the same bit in metal alone on the
spare cells of release 1.3 (run R40). Releases 1.3 and earlier do not
carry it: on a part built from release 1.3's masks without that fix,
STATUS[2] is an unused bit, reads 0 and ignores writes, so software that
reads DROP_ERROR there sees no dropped error beat. Its function is
specified in the interface specification (sections 2.1, 5.3 and 7.1).
Software that resets the core alone (section 5.3 above) reads STATUS once
more after IDLE reads 1, since the error bits of the last beats follow
IDLE by up to three edges.

Table 12a. Register bit DROP_ERROR

====  ======  =====  ======  =====  ==============================================
Addr  Name    Bits   Access  Reset  Description
====  ======  =====  ======  =====  ==============================================
0x04  STATUS  [2]    rw1c    0      DROP_ERROR: an error beat of a window that the
                                    final set or HALT drops was accepted and
                                    discarded
====  ======  =====  ======  =====  ==============================================

A later fix in metal alone is made on the routed database of the release
that it changes, from its own patch and its delta on the released
netlist, mapped onto the spare kinds of Table 12, as release 1.4's was
(``make metal-eco``, whose scripts run at commit 579c6c2 on release
1.3's database).

8 Release state and open items
==============================

Release 1.8 is R62's 800 ps part: ``make signoff`` on 8 threads from a
clean checkout of commit 18da607 with ``build/`` empty, which built the
layout from the RTL of commit 9e202e8 with the flow of commit 41814a1
(18da607 changes neither). Its sign-off, ``signoff/kyanite_me.toml``, read
SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and
faults not applicable), the record against R61's row, which commit
7f2eae6 wrote from R61's equal database. The own checks passed 11 of 11;
the floorplan check lists a starting utilization of 57.32% as a miss
against the planned 56%. The hand-off views are R62's, in
``build/views/``. The README gives the verdict of ``signoff run
--release`` on it and the items that release 1.8 leaves open.

Setup at SS is +6.3 ps and hold at FF +5.4 ps in both modes, each below
the release margin of 12 ps and 8 ps. The static drop passes for
the block alone and leaves the chip 1.14% (VDD) and 1.66% (VSS) of the
3% (section 4.3). The SRAM timing, power and drop figures rest on
typical-only models and are estimates throughout. No dynamic drop
analysis was run, and no test patterns are delivered.

The 1.333 GHz grade is not signed off in release 1.7; release 1.5's grade
(section 9) is the one to use. The figures of earlier releases are in
their run records: R27 (release 1.1), R33 (release 1.2), R35 (release
1.3), R40 and R43 (releases 1.4 and 1.4.1), R55 (release 1.5), R57
(release 1.6) and R58 (release 1.7); the README's release table gives
each release's commit, run and verdict.

9 The 1.333 GHz grade
=====================

9.1 Drop-in
-----------

The grade signed off is release 1.5's, built from release 1.3's netlist
in run R55, and this section describes it. Releases 1.6 to 1.8 build
the grade from the RTL with DROP_ERROR, but no such build is signed off:
release 1.6's missed the grade's hold goal (R57), release 1.7's missed
setup at SS by 6.8 ps on one path and its clock arrival check (R58), and
release 1.8's missed setup at SS and the grade's setup and hold goals
(R61, R62); the README gives each.

The grade ``kyanite_me_1333`` runs ``clk`` at 750 ps and is built from
release 1.3's netlist, with the fetch unit's logic behind ``axi_rvalid``
split by that input's value (specification, section 9.3), with the same outline (194.508 x 121.500 um), signal
pins, M9 supply straps, macro places, spares and decap, so its LEF takes
the same place on the chip as release 1.3's. Its function is release
1.3's, and STATUS[2] reads 0 (section 7.3). Its port budgets are those of the interface
specification, section 1.3. The grade is released as part of release
1.5 (section 9.5).

9.2 Clock arrival
-----------------

The chip's clock tree built for release 1.3 serves the grade, because the
grade's threshold stage brings the mean arrival of ``clk`` at its
registers to release 1.3's. Table 15 gives the arrivals of ``make
clock-arrival-match`` on the grade's routed database (run R55, the
release run) against release 1.3's database of the same run (equal to
R35's). Against release 1.8's 800 ps part (R62: ``clk`` 255.5, 192.3
and 158.0 ps, ``clk_reg`` 63.9, 47.3 and 38.6 ps at SS, TT and FF), the
grade's ``clk`` arrives 13.0 ps earlier at SS, 12.9 ps at TT and 13.3 ps
at FF, beyond the 5 ps that one chip tree allows, and its ``clk_reg``
11.0, 7.3 and 5.7 ps earlier. A chip that carries release 1.8's 800 ps
part and this grade on one tree balanced to the 800 ps part takes up to
13.3 ps (``clk``) and 11.0 ps (``clk_reg``) from the setup budgets of the
grade's inputs and the hold budgets of its outputs; balanced to the
grade, it takes as much from the setup budgets of the 800 ps part's
outputs and the hold budgets of its inputs.

Table 15. Mean clock arrival at the registers, grade and release 1.3

===========  ======  ============  ============  ==========
Clock        Corner  Grade (R55)   Release 1.3   Change
===========  ======  ============  ============  ==========
``clk``      SS      242.5 ps      241.0 ps      +1.5 ps
``clk``      TT      179.4 ps      180.9 ps      -1.5 ps
``clk``      FF      144.7 ps      148.5 ps      -3.8 ps
``clk_reg``  SS      52.9 ps       54.1 ps       -1.2 ps
``clk_reg``  TT      40.0 ps       40.8 ps       -0.8 ps
``clk_reg``  FF      32.9 ps       33.6 ps       -0.7 ps
===========  ======  ============  ============  ==========

Before that step ``clk`` came 10.0 ps early at SS (R55's stage: 231.0 ps;
R48's database read 7.8 ps at SS and 5.7 ps at TT). At FF the grade's
clock is 3.8 ps early, within the 5 ps that the chip's tree was given.

9.3 Power
---------

On the workload at 750 ps the grade takes 75.22 mW at TT, 51.91 mW of it
in the banks and 23.31 mW in the cells, against release 1.3's 72.94 mW
and 22.84 mW at 800 ps (sign-off's figures, R55). The workload
takes 1,255.7 nJ over 16,693.6 ns (release 1.3: 1,293.6 nJ over
17,733.6 ns). The grade's power at each corner is given in Table 16.

Table 16. Power of the grade at each corner (``make corner-power``, R55)

======  ==========  ==========  ==========
Corner  Cells       Banks       Total
======  ==========  ==========  ==========
SS      20.00 mW    29.75 mW    49.75 mW
TT      23.23 mW    29.75 mW    52.98 mW
FF      30.73 mW    29.75 mW    60.48 mW
======  ==========  ==========  ==========

The banks' figures of this table are their Liberty power alone, to which
sign-off adds the specification's 3 mW and 2 mW a bank, and the corners'
cell figures come from the timer's power report at the workload's toggle
rates, not from sign-off's.

9.4 Static IR drop
------------------

The grade's grid has M8 straps every 7.2 um and bank straps every 2.7 um
(specification, section 9.4). Its own drop at TT on the workload, with
every M9 strap held at the supply, and the share that it leaves the chip
are given in Table 17.

Table 17. Static drop of the grade at TT (R55)

======  ========  ==========  ==========================  ==================
Rail    Drop      Of 0.70 V   Target (block's share)      Left for the chip
======  ========  ==========  ==========================  ==================
VDD     5.80 mV   0.83%       12.1 mV                     15.2 mV (2.17%)
VSS     5.14 mV   0.73%       8.1 mV                      15.9 mV (2.27%)
======  ========  ==========  ==========================  ==================

At 75.2 mW the chip's own drop, release 1.3's 8.0 mV (VDD) and 11.6 mV
(VSS) at 72.9 mW scaled with the current, is about 8.3 mV and 12.0 mV, so
the sums of about 14.1 mV and 17.1 mV lie within 3% (21 mV) on both rails
with a chip grid built for release 1.3. The drop rests on the banks'
estimated currents and is an estimate.

9.5 State
---------

The grade is signed off in release 1.5 (run R55, the release run of
commit 6e7f505): ``make signoff`` built it from a clean checkout and read
SIGNOFF OPEN with 28 checks passed and only the record open, and once its
row was recorded, ``signoff run signoff/kyanite_me_1333.toml --release``
on that build read SIGNOFF PASS. Setup at SS is +16.7 ps and hold at FF
+9.6 ps in both modes; the grade's own checks pass 10 of 10 on its
database. Its views in ``build/grade_1333/views`` are written and read
back as release 1.3's are, and take the place of release 1.3's on the
chip, with the same outline, pins and supply pins.
