==============================================================
R30 Power of release 1.1 by unit, group and clock gate
==============================================================

Run
===

``make signoff THREADS=8`` from a clean checkout of 200f7c0 (release 1.1
and its records) with ``build/`` empty, started 2026-12-21 13:00 UTC. The
flow repeated R27 exactly: the same router passes (15,937 to 0), setup
-6.6 ps and hold +4.4 ps at global route, and sign-off's power at TT on
the workload 80.437 mW. The tables below come from that run's
``power/instances.tsv``, its activity file and its final database, read by
``scripts/power_table.py``, and from a simulation of the testbench's
``+test=workload`` run on the RTL by ``scripts/gate_activity.py``
(Verilator, 22,160 ``clk`` cycles from reset release, 525 cycles a block).
The two scripts sum to sign-off's figures exactly.

Sign-off adds the specification's 22 mW for the banks to their Liberty
power, so ``power_mw`` less ``macro_power_mw`` is the cells' share:
30.343 mW.

Power by group
==============

Cells are grouped from the database. Clock cells are those reached from
the ``clk`` and ``clk_reg`` ports through any cell that is not a register
or a bank: the tree's BUFx12 buffers (``clkbuf*``), the balancing chains
of BUFx2 (``clkdly*``) and the tree builder's dummy inverters
(``clkload*``).

=================  =======  ========  =========  =======  ========
Group              Cells    Internal  Switching  Leakage  Total
                            (mW)      (mW)       (mW)     (mW)
=================  =======  ========  =========  =======  ========
Flops              10,557   10.189    1.310      0.029    11.528
Clock gates        674      0.989     1.628      0.013    2.629
Tree buffers       365      3.821     1.950      0.013    5.784
Delay chains       1,307    1.688     1.464      0.001    3.153
Dummy loads        571      0.224     0          0.003    0.226
Combinational      45,692   3.516     3.453      0.053    7.023
Cells              59,166                                 30.343
Banks              8        26.920    0.143      1.031    50.094
=================  =======  ========  =========  =======  ========

The clock network (11.792 mW) is the tree and chains above the gates
(6.69 mW), the 674 gate copies (2.63 mW), the chains that feed only one
gate's copies (903 buffers, 2.38 mW) and the dummy loads. A flop costs
about 1.5 uW in every cycle in which it is clocked, whether its value
changes or not, and leakage is 0.11 mW of the 30.34.

Power by unit
=============

Cells without a unit prefix (the tree, most chain buffers, repair
buffers) are counted as top level.

==============  ======  =====  =====  =====  =====  ======
Unit            Flops   Gates  Tree   Chain  Comb.  Total
                (mW)    (mW)   (mW)   (mW)   (mW)   (mW)
==============  ======  =====  =====  =====  =====  ======
u_sad_array     8.815   2.292  0      0.179  5.351  16.637
top level       0       0      5.562  2.703  1.088  9.579
u_fetch         0.825   0.182  0      0.095  0.267  1.369
u_project       0.745   0.064  0      0.023  0.019  0.851
u_select        0.494   0.040  0      0.050  0.030  0.614
u_result        0.097   0.032  0      0.040  0.208  0.378
u_regs          0.284   0.008  0      0.005  0.002  0.299
u_reg_bridge    0.126   0      0      0      0.001  0.127
u_seq           0.093   0.005  0      0.003  0.023  0.124
u_cur_intake    0.043   0.007  0      0.004  0.031  0.084
==============  ======  =====  =====  =====  =====  ======

Clock gates
===========

The 106 gates of the netlist clock 9,074 flops. A gate group's power is
that of its flops, its copies and the chains that feed only them. Open is
the share of workload cycles with an edge on the gate's output, measured
on the RTL and equal to the netlist's toggle rates within 0.001.

==================================  ======  =====  ======  ======  ========
Gate (copies merged)                Copies  Flops  Total   Open    Holding
                                                   (mW)            when open
==================================  ======  =====  ======  ======  ========
E3 lane inputs, 9 lanes             167     2,304  5.524   0.670   0.017-0.026
E4 differences, 9 lanes             93      1,296  3.089   0.670   0.017-0.026
u_sad_array.u_e1_gate               23      376    0.943   0.670   0.017
E5 quad sums, 9 lanes               26      360    0.919   0.670   0.017-0.026
u_sad_array.u_e2_gate               37      320    0.888   0.670   0.017
u_fetch.u_beat_gate                 16      256    0.507   0.626   0.505
E7 accumulators, 9 lanes            9       144    0.35    0.670   0.017-0.026
u_sad_array.u_skid_gate             25      376    0.309   0.085   0.013
E6 row sums, 9 lanes                9       108    0.28    0.670   0.021-0.034
u_sad_array.u_token_gate            4       67     0.143   0.879   0.708
u_project.u_intake_gate             8       66     0.058   0.175   0.966
51 gates open in under 5%           241     3,145  1.158   < 0.05
==================================  ======  =====  ======  ======  ========

The SAD pipeline's gates are open in two thirds of the cycles and their
flops change in almost every open cycle, so tighter enables gain nothing
there. Of the 1.16 mW of the rarely open gates, 0.89 mW is their chains,
which are clocked in every cycle ahead of the gate.

Registers behind no gate
========================

1,483 flops of the netlist (1,563 in the RTL) are behind no gate and cost
2.27 mW. Of them, 1,212 flops (1.83 mW) belong to registers that change in
under 5% of the cycles. The largest are given below.

=============================  =====  =====  ========
Register                       Flops  mW     Changing
=============================  =====  =====  ========
u_project.projected_valid      256    0.402  0.002
u_project.compare_entry        64     0.098  0.002
u_project.buffer_entry         64     0.098  0.002
u_regs.gmv0, gmv1              64     0.099  0
u_regs.block_count             32     0.050  0.002
u_project.stored_rank          32     0.049  0.001
u_reg_bridge.read_data_core    32     0.049  0.001
u_reg_bridge.access_wdata      32     0.049  0
u_select.overlap               28     0.042  0.008
u_select.window_addr           27     0.042  0.022
u_select.multiplicand          27     0.042  0.029
u_regs.ref_base                27     0.042  0
=============================  =====  =====  ========

Levers chosen
=============

* E3 lane inputs. Lane l compares reference bytes l to l + 15 with the
  current row, so neighbouring lanes hold 15 of 16 bytes alike and all
  hold the same current row. One copy for each group of three lanes
  (commit 445f651) keeps 816 of the 2,304 flops. Scaled from the table,
  this removes about 3.6 mW (flops 2.6, their gate copies and chains 1.0).
* Registers behind no gate that change in under 5% of cycles get gates
  whose enables are the OR of their registers' load, clear and reset
  conditions (commit d23f19d): 1,015 flops in the projection, selection,
  result, register and fetch units and the sequencer, behind 20 new
  gates. At about 1.5 uW a flop this is about 1.5 mW, less about 0.3 mW
  for the new gates' copies and chains, which are clocked in every cycle. ``u_fetch.job_hold`` and ``job_keep`` were left out, since
  their gate breaks the induction proof of the fetch mutant in
  ``tb/formal/mutant_proofs.sh``, whose gate model leaves ``clk`` free; the
  register port's registers were left out, since ``kme_reg_bridge`` has no
  scan enable port.
* ``u_fetch.u_beat_gate`` holds in half of its open cycles because its
  enable is ``axi_rready`` alone, which keeps the late ``axi_rvalid`` input
  off the enable. The waste is about 0.13 mW and was left.
* The tree buffers (5.78 mW, 365 BUFx12 SLVT, 15.8 uW each) and the
  chains (3.15 mW, 1,307 BUFx2 SLVT, 2.4 uW each) are the largest clock
  items. Fewer flops and gates shorten both, and every chain is as long as
  the latest ungated leaf makes it, which the gating also moves. No change
  was made to the tree builder's buffer list, since the clock targets
  (262.9 ps and 19.4 ps against 300 ps and 30 ps) leave little room for
  slower buffers.
* The 674 gate copies cost 3.9 uW each with their output nets. A copy
  drives its 24 flops or fewer directly, where the tree builder had hung
  two levels of BUFx12 below each gate (R24), so fewer, larger copies
  would bring back buffers that cost four times as much. The split was
  kept.
* The banks' own clock buffers and chains cost 0.03 to 0.05 mW a bank, so
  their delay cells were kept for the write-data hold that they give.

Not measured
============

The flop power cannot be split into clock pin and data from
``instances.tsv``, and clock-net switching is charged to the driver, so
wire and pin capacitance are not separated. The clock port's own net has
no driving instance and is in neither these tables nor sign-off's figure.
Glitch power is left out, as sign-off's activity comes from a run without
cell delays. The savings above are estimates from R30's table, and the
rebuild measures them.
