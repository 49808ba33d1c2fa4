===============================
Kyanite-ME integration notes
===============================

Kyanite-ME is delivered to the chip as one hardened block, ``kyanite_me``,
194.508 x 121.500 um on ASAP7, which the chip places sixteen times, once
for each stream. It holds 56,252 placed cells (R35), decap aside, and
eight SRAM macros, runs on ``clk`` at 1.25 GHz and on ``clk_reg`` at 200 MHz, and
routes its signals on M2 to M7. Its supply grid reaches M9, where its
supply pins are. The ports, registers and protocols are specified in the
Kyanite-ME interface specification, and the function in the Kyanite-ME
specification. This document gives what the chip needs to place, connect,
clock, power, reset and test the block.

Release 1.6 (run R57) builds this block and its 1.333 GHz grade from one
RTL with STATUS.DROP_ERROR and two mends of the selection unit; its
outline, pins, supply pins and port budgets are those given here, and its
measured figures (slack, power, drop, clock arrival, spares) are in the
README and in the run record of R57. The figures below are those of the
runs that they name and were not measured again for release 1.6.

Every figure names the run that made it. R40 is the rebuild for release
1.4, which is release 1.3's base layers with STATUS.DROP_ERROR made in
metal alone on its spare cells (section 7.3). Its figures are given in
section 7 and Table 11. Release 1.4.1
is the same fix in the requirements' arrangement for an ECO, with
release 1.3 as the frozen design (section 8); its layout equals release
1.4's, its recorded figures equal R40's (R43), and the hand-off views
are R43's views of it. R35 is the
rebuild for release 1.3, which adds spare cells and decap (section 7) to
release 1.2 with no change of function. Its clock arrival is given in section 2.2 and its
spares and decap in section 7. Elsewhere R33's figures are given, which
R35 repeats within 1.1 ps of slack at SS and FF, 0.01 mW of power and
1.0 ps of insertion delay at SS. R33 is the rebuild for release
1.2, which recovers power at the same clock and outline. It ran
``make signoff`` on 8 threads from a clean checkout of commit cc96ec8,
with ``build/`` empty, through detailed routing. Its ECO stage stopped on
a signal 11, and the ECO stage and every stage after it were run again at
commit cb8eab1 on the same build, which took the earlier stages unchanged
by their content hash. That run went on to sign-off, the project's own
checks and the power at each corner on R33's database. The views were
read back by its views-check, and the pin edges and supply straps are
measured from R33's LEF. Release 1.1's figures (R27) are given where the
chip needs to know what moved. The one figure that neither run measured
keeps the name of its run (R18, on the earlier routed database of commit
4916742). R33's figures are recorded in ``runs/signoff.csv``, and
sign-off's final verdict on them is given in the README (section 7).

1 Views
=======

1.1 Files
---------

``make views`` writes the views of the routed database to ``build/views/``,
each from a session of its own, and ``make views-check`` reads each back in
the tool that consumes it. R33's views-check, run at cb8eab1, passed all
6 of its steps. The files are listed in Table 1.

Table 1. Hand-off views

=========================  ==============================================================
File                       Content
=========================  ==============================================================
``kyanite_me.gds``         Layout. The SRAM macros are empty cells, since the kit
                           ships no layout for them.
``kyanite_me.lef``         Abstract: outline, 668 signal pins (R33), VDD and VSS on M9,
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
netlist and SPEF, they gave setup at SS of +12.1 ps and hold at FF of
+8.1 ps in the functional mode, and +623.0 ps and +8.1 ps in the shift
mode (R33). Sign-off read +12.0 ps, +8.1 ps, +623.0 ps and +8.1 ps, so the
views agree with it to 0.2 ps.

ASAP7's ICG cells condition their GCLK arcs on ``(ENA) + (!ENA * SE)``.
With ``scan_en`` held at 1, OpenSTA then passes only the falling clock edge
through a gate, and 9,043 of the 10,514 registers were left without a
rising clock in shift mode (R18). Sign-off and the view scripts read the
kit's sequential libraries with that condition removed
(``flow/seq_liberty.tcl``), and the chip must do the same to time the
shift mode.

2 Clocks
========

2.1 Clock pins
--------------

Both clocks enter on the south edge, on M5, where R27 placed them.
``clk`` reaches 1,488 fewer flops and 53 fewer clock gates than in R27
(10,520 flops and 674 gates), and ``clk_reg`` the same 37 flops. The clock
of each mode is given in Table 2, with the pin places and loads of R33.

Table 2. Clocks (R33)

===========  ===========  ===========  ===========  =========================
Clock        Pin at x     Functional   Scan shift   Reaches
===========  ===========  ===========  ===========  =========================
``clk``      96.300 um    800 ps       10 ns        9,032 flops, 8 macros,
                                                    621 clock gates
``clk_reg``  92.748 um    5 ns         10 ns        37 flops of the register
                                                    port
===========  ===========  ===========  ===========  =========================

The clocks are asynchronous to each other in both modes, and every signal
between them passes the register port's synchronizers (Kyanite-ME
specification, section 5.1). The block's ``clk`` tree measured 246.2 ps
of latest insertion and 18.8 ps of skew over the flops at SS, and the
``clk_reg`` tree 55.3 ps and 1.9 ps (R33, ``make clock-report``), within
the specification's 300 ps and 30 ps. Against R27 (262.9 ps and 19.4 ps,
54.8 ps and 1.4 ps), the latest insertion of ``clk`` is 16.7 ps shorter
and its skew 0.6 ps smaller, and the insertion and skew of ``clk_reg`` are
each 0.5 ps larger.

The tree stage splits the 120 clock gates of the netlist into copies near
their loads, which gives the 621 gates of Table 2. Each gate drives its
flops directly, with no buffer below it, and its output net keeps the
default routing rule. Each is sized to the smallest ICG that holds 40 ps
of slew at its slowest flop at SS, from ICGx2 to ICGx8DC. The groups of
flops are balanced on the placement estimate, again on global routes, and
once more in the ECO stage on the extracted parasitics by threshold swaps
of their own clock cells, so the gates come in three threshold flavours.
The worst clock slew at a flop was 43.5 ps at TT (R33, sign-off), 3.1 ps
more than R27's 40.4 ps and within sign-off's limit of 60 ps. Against
R27's 674 gates (264 SL, 258 L and 152 R), there are 92 more SL gates,
30 fewer L gates and 115 fewer R gates. The sizes and flavours of R33's
gates are given in Table 3.

Table 3. Clock gates by size and flavour (R33)

=========  =====  =====  =====  =====
Size       SL     L      R      All
=========  =====  =====  =====  =====
ICGx2      74     29     18     121
ICGx3      46     57     10     113
ICGx4      106    83     4      193
ICGx5      71     52     1      124
ICGx8DC    59     7      4      70
All        356    228    37     621
=========  =====  =====  =====  =====

2.2 Arrival at the registers
----------------------------

Every port budget counts from the mean arrival of the port's clock at the
block's registers, at each corner, and not from the clock pin. The mean
arrivals, from ``make clock-arrival`` on the routed databases of R35
(release 1.3) and R33 (release 1.2), are given in Table 4 with release
1.1's (R27). R35's agree with sign-off's own means to 0.1 ps.

Table 4. Mean clock arrival at the registers

===========  ======  ============  ============  ============  ==========
Clock        Corner  Release 1.3   Release 1.2   Release 1.1   Change
                     (R35)         (R33)         (R27)         from 1.2
===========  ======  ============  ============  ============  ==========
``clk``      SS      241.0 ps      240.4 ps      250.8 ps      +0.6 ps
``clk``      TT      180.9 ps      180.4 ps      187.6 ps      +0.5 ps
``clk``      FF      148.5 ps      148.1 ps      153.4 ps      +0.4 ps
``clk_reg``  SS      54.1 ps       54.2 ps       54.1 ps       -0.1 ps
``clk_reg``  TT      40.8 ps       40.9 ps       40.9 ps       -0.1 ps
``clk_reg``  FF      33.6 ps       33.7 ps       33.8 ps       -0.1 ps
===========  ======  ============  ============  ============  ==========

The chip's clock tree must clock the registers on the far side of every
port at the block's pin arrival plus these figures, at each corner, within
the skew that the chip's own budget allows. A tree balanced to the clock
pins instead takes the block's insertion delay from every input budget.
Sign-off's port skew items place the block's registers on port paths
within 6.0 ps of the mean at SS, 7.7 ps at TT and 10.9 ps at FF for
``clk`` (598 registers), and within 1.18 ps at SS, 1.13 ps at TT and
1.14 ps at FF for ``clk_reg`` (35 registers) (R35, sign-off's figures).
In R33 the spread of ``clk`` was 5.8, 6.1 and 7.8 ps, and in R27 12.0,
9.6 and 13.4 ps.

The mean arrival of ``clk`` in release 1.3 is within 0.6 ps of release
1.2's, and 4.9 to 9.8 ps earlier than release 1.1's, so a chip clock tree
planned from release 1.1's figures must be planned again. The same holds
for one planned from release 1.0's (290.2 ps at SS in R22). The arrivals
of ``clk_reg`` moved by at most 0.1 ps.

3 Ports
=======

3.1 Pin placement
-----------------

Each interface has its own edge. The pins are 24 x 84 nm, 96 nm apart at
the least, and the LEF gives the place of each. The edges are given in
Table 5, with the span along each edge as R33's LEF places it. Every
signal pin of R33's LEF has the layer, size and place that it had in
R27's, so no pin moved against release 1.1.

Table 5. Pin edges (R33, the same as R27)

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

The constraints are those of release 1.1, unchanged. The external delays
of the functional mode are given in Table 6. Each is the chip's share of
the period outside the pin, counted from the edge at the mean arrival of
Table 4, which for ``clk`` is earlier than in release 1.1. Every minimum
is 0, so the chip must hold an input until that edge and may capture an
output from it.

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
read latency of 200 cycles (R33).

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
repeating every 21.6 um, on the frozen outline (R33's LEF, where every
strap is as in R27's). The grid below them has M8 straps east to west, M7
straps north to south, M5 and M6 straps, M1 and M2 rails, and M5 straps
over each SRAM. M6 and M8 both run east to west, so the M7 straps join
them.

The chip joins each strap from above, through V9 from its Pad-layer
straps, which run east to west across the block. Sign-off fed every strap
as an ideal supply over its whole length (R33), so the chip should connect
each strap at as many points along its length as its own grid allows. The
chip may route on M9 between the straps, and on no layer below.

4.2 Power at each corner
------------------------

The power of the block at the workload's toggle rates (``test=workload``,
525 cycles a block) is given in Table 8, from ``make corner-power`` on
R33's database, with release 1.1's total (R27) and the change. The bank
figures rest on the SRAMs' typical-only Liberty, the same at every corner,
and on the specification's 3 mW for each 256x64 bank and 2 mW for each
128x64, and are estimates. They are the same as in R27, so the whole
change is in the cells. The figures are rounded to 0.1 mW.

Table 8. Power (R33, against R27)

========  ========  ===============  =================  ========  ========  =========
Corner    Cells     Banks, Liberty   Banks, 3 and 2 mW  Total     Total,    Change
                                                                  R27
========  ========  ===============  =================  ========  ========  =========
SS        19.6 mW   28.0 mW          22.0 mW            69.6 mW   75.8 mW   -6.2 mW
TT        22.8 mW   28.0 mW          22.0 mW            72.7 mW   80.2 mW   -7.5 mW
FF        30.2 mW   28.0 mW          22.0 mW            80.1 mW   90.1 mW   -10.0 mW
========  ========  ===============  =================  ========  ========  =========

Sign-off gave 72.9 mW at TT (R33), 7.5 mW below R27's 80.4 mW. The cells
took 22.8 mW of it against 30.3 mW, 24.7% less. Most of the saving is in
the flops (7.7 mW against 11.5 mW) and the clock tree (8.7 mW against
11.8 mW), and the combinational cells took 6.4 mW against 7.0 mW. The
clock tree's 8.7 mW is 2.1 mW in the clock gates, 4.0 mW in the tree
buffers, 2.4 mW in the delay chains and 0.2 mW in the dummy loads. The
workload ran for the same 17,733.6 ns in both runs and took 1,293.6 nJ in
R33 against 1,426.4 nJ in R27, 9.3% less. The workload sends a block every
525 cycles, faster than a 2160p60 stream needs, so it bounds the power of
sustained operation from above.

4.3 Static IR drop
------------------

The specification allows 3% of the supply on each rail, and the drops of
the block and of the chip's grid add. The block's own drop, with every M9
strap held at the supply, is given in Table 9.

Table 9. Static drop of the block at TT (R33)

======  ========  ==========  ===============================  ==================
Rail    Drop      Of 0.70 V   Worst at                         Left for the chip
======  ========  ==========  ===============================  ==================
VDD     13.0 mV   1.86%       ``u_cur_bank_1`` (9.44, 66.96)   1.14% (8.0 mV)
VSS     9.4 mV    1.34%       ``u_cur_bank_1`` (9.44, 66.58)   1.66% (11.6 mV)
======  ========  ==========  ===============================  ==================

The worst points are those of R27, and each drop is within 0.1 mV of R27's
(13.1 mV and 9.4 mV), so the chip's share on VDD grows from 7.9 mV to
8.0 mV and that on VSS stays at 11.6 mV. The chip's grid must therefore
hold each strap within 8.0 mV of its supply (VDD) and 11.6 mV (VSS) at
72.9 mW, or the sum misses 3%. The drop rests on the banks' estimated
currents and is an estimate.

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

Table 11. Scan chains (R40)

=======  ===========  ========  ==========
Chain    Clock        Flops     Inverting
=======  ===========  ========  ==========
0 to 3   ``clk``      1,291     yes
4        ``clk``      1,293     yes
5        ``clk``      1,291     yes
6        ``clk``      1,286     no
7        ``clk_reg``  37        yes
=======  ===========  ========  ==========

The chains hold 9,071 flops in all, the two spare flops that release 1.4
uses among them (section 7.3). Release 1.3 held 9,069, 1,488 fewer than
R27. Each chain was flushed through the final netlist in simulation
with both clocks in phase at 100 MHz, ``scan_en`` high and both resets
released (``make scan-flush``, R33). The clock gates of the final netlist
come in the SL, L and R flavours (Table 3), so a simulation of the netlist
needs the kit's models of all three. No test patterns or fault coverage
are delivered.

6.2 Shift mode
--------------

In the shift mode both clocks run at 100 MHz, ``scan_en`` is held at 1,
and every port has half its clock's period on either side. The resets and
the register port's crossings keep their functional bounds, and the
crossings from the pins 5.8 ns. The shift mode's setup at SS was
+623.0 ps, on a register port crossing (``u_reg_bridge/read_data_core[8]``
to ``u_reg_bridge/read_data_port[8]``), and its hold at FF +8.1 ps, on the
same path as in the functional mode, from ``u_select/blk_cx[53]`` to
``u_seq/desc_cx[53]`` (R33). Chains 0 to 6 shift on ``clk`` and chain 7
on ``clk_reg``, so no chain crosses between the clocks.

7 Spare cells and decap
=======================

7.1 Spare cells
---------------

The block carries 59 clusters of spare cells in its base layers, so that a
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
``spare_NN_lo``. An unused flop is off the clock tree and the scan chains. The
clusters' places are given in Table 13, generated from R35's routed
database. Every logic cell of the control units lies within 19.0 um
(Manhattan) of a complete cluster, and every cell of the datapath within
22.5 um (R35, ``make spare-reach``).

Table 13. Spare clusters (R35)

.. include:: spare_clusters.rst

The 944 spare cells take 111.8 um2 and draw only leakage: 1.03 uW at TT
and 8.79 uW at SS (R35, ``make corner-power``).

7.2 Decap
---------

The block holds 6,546 DECAP cells (LVT), 1,012.7 um2 and 15.6 pF at TT by
an ngspice run of the kit's netlists, beside the clock tree's buffers and
gates, among the SAD array's cells and around the banks (section 6.6 of
the specification, R35). They have no Liberty view, so the block's timing
models and the power in section 4.2 leave them out. Their leakage is
56 nW at TT and 70 nW at SS (ngspice). They bring no static current, so
the drop in section 4.3 is unchanged. No dynamic drop analysis was run.

7.3 A metal-only fix
--------------------

Releases 1.4 and 1.4.1 add one status bit, given in Table 12a, in metal
alone on the spare cells of release 1.3. Releases 1.3 and earlier do not
carry it: on a part built from release 1.3's masks without the fix,
STATUS[2] is an unused bit, reads 0 and ignores writes, so software that
reads DROP_ERROR there sees no dropped error beat. Its function is specified in the interface
specification (sections 2.1, 5.3 and 7.1). Software that resets the core
alone (section 5.3 above) reads STATUS once more after IDLE reads 1, since
the error bits of the last beats follow IDLE by up to three edges.

Table 12a. Register bit of release 1.4

====  ======  =====  ======  =====  ==============================================
Addr  Name    Bits   Access  Reset  Description
====  ======  =====  ======  =====  ==============================================
0x04  STATUS  [2]    rw1c    0      DROP_ERROR: an error beat of a window that the
                                    final set or HALT drops was accepted and
                                    discarded
====  ======  =====  ======  =====  ==============================================

The fix is written as a patch (``eco/drop_error/drop_error.patch``),
which make applies to a copy of the project, and as a delta on the
released netlist (``eco/drop_error/drop_error_delta.v``), mapped onto the
spare kinds, and made on release 1.3's routed database by
``make metal-eco``. The stage takes the spares listed in Table 12b. No cell
is added, removed, moved, resized or swapped to another threshold
flavour, and only metal and vias change (sign-off's frozen check, R40).

Table 12b. Spares used by release 1.4 (R40)

=======  ==========  ===================================  ========================================
Cluster  Place (um)  Spares used                          Function
=======  ==========  ===================================  ========================================
18       (95, 14)    INVx2, NAND2x1, NOR2x1               STATUS address decode
22       (102, 6)    NAND2x1, NOR2x1                      address decode, write strobe
25       (113, 34)   SDFHx1, OAI21x1, two INVx2           ``drop_error_set`` register, flag update
26       (115, 8)    NAND2x1, NOR2x1                      address decode
27       (115, 21)   SDFHx1, AOI21x1, OAI21x1, two        ``drop_error`` register, clear, read
                     NOR2x1, INVx2                        data, address decode
32       (129, 9)    INVx2, NOR2x1                        address decode, read data
33       (137, 54)   NOR2x1                               beat flags of ``u_fetch``
38       (147, 51)   INVx2, NAND2x1, NOR2x1               beat flags of ``u_fetch``
=======  ==========  ===================================  ========================================

The two flops take the nearest ungated leaf of ``clk`` and are stitched
into chain 4 ahead of a flop of the same leaf. Of the 59 clusters,
two (25 and 27) no longer hold a free cell of every kind, and the reach of
every logic cell to a complete cluster still meets the specification's
limits (farthest control cell 19.7 um, datapath 22.5 um, R40). Of the 944 spare cells, 921 are left unused.

The stage rewires 54 nets, and the router lays exactly those again, in
three passes and 19.2 minutes on 8 threads (5.6 of them in pin access),
and ends with no marker. Sign-off counts 85 nets rerouted, the 54 and 31
clock nets whose wires were written back shape for shape (R40). For the route, the double-spacing rule of the
tree's 31 root, bank and delay chain nets is lifted and the rewired nets
keep double spacing on M4 to M7, and the stage checks that no clock net
that it did not rewire moved and that no rerouted shape stands within the
double spacing of those 31 nets. The new paths' slack is given in Table
12c. A later fix is made the same way, from its own patch and delta, on
the database of the release that it changes.

Table 12c. Slack of the new registers (R40, stage's timing at SS and FF)

The setup is taken at SS and the hold at FF on extracted parasitics. A
new flop's scan input and the scan input of the flop after it in its
chain are timed in the functional mode with ``scan_en`` free.

==================  =============  ========  =======  =============  =================
Register            Spare          Setup     Hold     Hold, own SI   Hold, next flop's
                                   (ps)      (ps)     (ps)           SI (ps)
==================  =============  ========  =======  =============  =================
``drop_error``      spare_27_flop  +366.3    +29.8    +16.9          +24.1
``drop_error_set``  spare_25_flop  +254.3    +65.6    +28.3          +22.5
==================  =============  ========  =======  =============  =================

8 Release state and open items
==============================

Release 1.4.1 is R43's ECO database, built with release 1.3 from one
clean checkout of commit ee65361 with ``build/`` empty. The frozen design
is release 1.3, whose RTL and scripts are kept as they were; the fix is
``eco/drop_error/drop_error.patch``, applied by make to a copy of the
project, and the metal-only stage on the frozen database. Both sign-off
configurations, ``signoff/kyanite_me.toml`` for release 1.3 and
``signoff/kyanite_me_drop_error.toml`` for the fix, ended in SIGNOFF
PASS, and every own check passed on its database. The fix's layout
equals release 1.4's in every layer (digest), and its recorded figures
equal R40's. ``signoff run --release`` passed on both configurations at
ee65361. The hand-off views are the fix's (``build/eco/drop_error/views``).

Release 1.4 is R40's database, the rebuild of commit f8e919a from a clean
checkout of bccfb4e with ``build/`` empty (the checkout was moved during
detailed routing, before the ECO stage). Its ``make signoff`` ended in
SIGNOFF PASS with 32 checks passed, antenna and levels not applicable,
and every own check passed. Its base layers equal release 1.3's, and its
figures equal release 1.3's within 0.04 ps of slack and 0.01 mW of
power. Releases 1.2 and 1.3 are described below.

Release 1.0 is tagged v1.0 on commit d1fdbc5, the commit that R22 built,
and it is not signed off. R22's sign-off ended in SIGNOFF FAIL, with 27
checks passed and the slack and electrical checks failed, and the
project's clock report failed as well. The views of release 1.0 are R22's
and carry those misses.

Release 1.1 is tagged v1.1 on commit d2f5552 and is R27's database, built
from a clean checkout of commit a4a63f7. Its ``make signoff`` at d2f5552
ended in SIGNOFF PASS, with 29 checks passed, and every own check passed.
A sign-off run with ``--release`` on the same inputs also ended in
SIGNOFF PASS.

The block described here is R33's database, the rebuild for release 1.2.
It holds the SAD array's E3 registers once for each group of three lanes
and gates the clocks of registers that were clocked in every cycle and
rarely change (commits 445f651, d23f19d and cc96ec8). The flow changes are
a fresh reading of every group in the global-route balance (aaa091a), scan
enable leaves found anywhere in the hierarchy (69ebfc0), and the ECO
stage's hold round fixed in cb8eab1. The ECO stage's margins were raised
to 12 ps for setup and 8 ps for hold, so that neither slack falls below
release 1.1's. R33 ran ``make signoff`` on 8 threads from a clean checkout
of cc96ec8 with ``build/`` empty. Its ECO stage stopped on a signal 11,
because the hold round read timing paths that an earlier search or swap
had freed. Commit cb8eab1 lists the cells of every path before the first
swap. The ECO stage and every stage after it then ran again at cb8eab1 on
the same build, and the earlier stages were taken from it by their content
hash.

That run's sign-off passed 28 checks, with frozen, antenna, rebuilt,
levels and faults not applicable, and failed only record. The record check
compared R33's figures with ``runs/signoff.csv``, which still held R27's,
and found cell area, power, synthesized cells, timed endpoints and wire
length outside their tolerances. The own checks passed 8 of 9:
check-floorplan, xcheck, scan-flush (8 chains, 9,069 flops), slvt-share
(2.81% SLVT), stall-slack, clock-report, views-check (6 of 6) and
corner-power. The one that failed is the sign-off run itself, on record.
R33's figures are recorded in ``runs/signoff.csv``, and sign-off's final
verdict on R33's database is given in the README, which carries the
release table.

The four items that release 1.0 left open were closed in R27 and stay
closed in R33. They are listed in Table 14 with the changes in the flow
that act on each. No single change was traced as the cause of a closure.

Table 14. Items of release 1.0, closed in R27 and in R33

=============  ==========================  ==========================  ==========================  ================================
Item           Release 1.0 (R22)           Release 1.1 (R27)           Release 1.2 (R33)           Changes acting on it
=============  ==========================  ==========================  ==========================  ================================
Hold at FF     -1.4 ps on one scan path,   +4.1 ps in both modes, on   +8.1 ps in both modes, on   The ECO stage, whose clock
               in both modes               ``wd_in[56]`` of the        ``u_seq/desc_cx[53]``       balance and setup swaps took
                                           co-located bank                                         hold from -1.7 ps to +4.1 ps in
                                                                                                   R27 (its hold round swapped
                                                                                                   none), and whose hold round
                                                                                                   swapped 37 cells in R33 at its
                                                                                                   8 ps margin
Slew           339 ps against 320 ps at    301.7 ps at SS at the       295.5 ps at SS at the       Repair on global routes with
               SS on 4 pins of a scan      worst pin, none over        worst pin, none over        a 10% slew margin, and the ECO
               hop                         320 ps                      320 ps                      stage's threshold swaps of
                                                                                                   slew drivers (5 in R27, none
                                                                                                   in R33)
Capacitance    23.26 fF against 23.04 fF   16.86 fF at the worst pin   15.96 fF at the worst pin   Repair on global routes with
               on                          (``u_project/_10313_/Y``),  (``u_project/_09970_/Y``),  a 20% capacitance margin (24
               ``u_cur_intake/_265_/Y``    none over 23.04 fF          none over 23.04 fF          misses repaired in R27, 17 in
                                                                                                   R33)
Clock target   ``clk`` 310.5 ps            262.9 ps insertion,         246.2 ps insertion,         The reworked clock tree
               insertion, 36.8 ps skew     19.4 ps skew at SS          18.8 ps skew at SS          (section 2.1)
               at SS
=============  ==========================  ==========================  ==========================  ================================

None of the four is open on R33's database, and ``signoff/pending`` is
empty. The die is the frozen 194.508 x
121.500 um, with every goal met (R33). The static drop passes for the
block alone, and leaves the chip 1.14% (VDD) and 1.66% (VSS) of the 3%
(section 4.3). The SRAM timing, power and drop figures rest on
typical-only models and are estimates throughout.

9 The 1.333 GHz grade
=====================

9.1 Drop-in
-----------

The grade ``kyanite_me_1333`` runs ``clk`` at 750 ps and is built from
release 1.3's netlist, with the fetch unit's logic behind ``axi_rvalid``
split by that input's value (specification, section 9.3), with the same outline (194.508 x 121.500 um), signal
pins, M9 supply straps, macro places, spares and decap, so its LEF takes
the same place on the chip as release 1.3's. Its function is release
1.3's, and STATUS[2] reads 0. Its port budgets are those of the interface
specification, section 1.3. The grade is released as part of release
1.5 (section 9.5).

9.2 Clock arrival
-----------------

The chip's clock tree built for release 1.3 serves the grade, because the
grade's threshold stage brings the mean arrival of ``clk`` at its
registers to release 1.3's. Table 15 gives the arrivals of ``make
clock-arrival-match`` on the grade's routed database (run R55, the
release run) against release 1.3's database of the same run (equal to
R35's).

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
