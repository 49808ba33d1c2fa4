==============================================
R17 Stalled workload and stall fanout slack
==============================================

Run
===

Requirement 6 asks for the sustained workload with stalls injected, results
that match the reference model bit for bit, and the worst slack on the stall
fanout. This record holds both on the routed database of R11 after its ECO
(commit 4916742), with the bench figures of the sign-off run R12. The same
figures from the release run R22 (commit d1fdbc5) and from R27, the
rebuild with the reworked clock tree, follow in sections of their own.
R27's are the current ones. Both runs made them with these commands::

  signoff run signoff/kyanite_me.toml        (bench and gatesim)
  make stall-slack PLACED_DB=build/flow/results/asap7/kyanite_me/base/6_2_eco.odb \
                   CHECK_SPEF=build/flow/results/asap7/kyanite_me/base/6_final.spef

``make signoff`` runs both. The stall report is kept in
``build/checks/stall_slack.txt`` and the bench logs under
``build/signoff/kyanite_me/bench/``.

Stalled workload
================

The bench runs ``test=stalls +seed=1`` and ``test=stalls +seed=2`` send the
36 blocks of the workload case (three bands of 12) with both stall sources
firing: window fills and the full output queue. Against the plain
``test=workload`` run they add the disturbances below.

* ``res_ready`` alternates runs: with a chance of 50% a ready run of 1 to
  600 cycles, else 15% a stop of 500 to 2,499 cycles, else 25% a stop of 1
  to 400 cycles, else a stop of 1 to 8 cycles. Stops longer than a block
  fill the two-entry queue, so the stall meets window fills in every phase.
* The AXI model answers after 1 to 200 cycles, lowers ``axi_arready`` in
  30% of cycles, withholds ``axi_rvalid`` in 30% of cycles and drives junk
  on the idle data channel.
* After each transfer the current block and seed streams pause with a
  chance of 1% for 200 to 1,699 cycles, else 4% for 1 to 120 cycles, else
  25% for 1 to 4 cycles, with junk on their data while not valid. The
  register port drives junk while idle.

Each run checks all 36 results bit for bit against ``expect.hex``, which
the reference model generated. The figures that the runs print are given
below, on the RTL (bench) and on the final netlist (gatesim, the same
figures from all four starting states).

=======================  ============  ============  ============
Figure                   workload      stalls, 1     stalls, 2
=======================  ============  ============  ============
Results matched          36 of 36      36 of 36      36 of 36
Cycles, first to last    18,365        27,367        24,468
result
Cycles a block           525           782           700
Slowest band             584           805           794
Cycles with a result     none          11,646        7,912
held by ``res_ready``
Cycles with a beat held  not printed   13,886        11,402
by ``axi_rready``
``clk`` cycles of the    22,166        31,185        29,610
run (sign-off's count)
Verdict                  BENCH PASS    BENCH PASS    BENCH PASS
=======================  ============  ============  ============

The stalled runs take 49% (seed 1) and 33% (seed 2) more cycles a block
than the workload, and every result matches. In the workload run
``res_ready`` stays high, so no result is held. Sign-off's gatesim passed all twelve runs on the
synthesized and the final netlists (R12).

Stall fanout slack
==================

``scripts/stall_slack.tcl`` times the paths from the twelve stall flags of
``u_seq`` (one for each lane, the array, the result unit and the
sequencer) on the extracted parasitics, setup at SS and hold at FF. It
sorts the endpoints into pipeline registers (flop D pins), clock gates (ICG
enables) and banks (SRAM inputs), and prints the worst path of each. A
flag's path to the next flop's scan input is the chain, not the stall, and
is left out. The summary on the R11 database reads::

  Stall fanout of 12 flags, propagated clocks, extracted parasitics

  Fanout to            Check  Corner Endpoints   Worst (ps)  At
  pipeline registers   setup  ss           189        120.8  u_seq/g_lane_stall[1].stall_copy$_DFF_P_/D
  pipeline registers   hold   ff           189         43.5  u_seq/e0_valid$_SDFFE_PN0N_/D
  clock gates          setup  ss           176        221.8  u_sad_array/g_lane[6].u_e3_gate/u_icg_part2/ENA
  clock gates          hold   ff           176         92.6  u_sad_array/g_lane[1].u_e6_gate/u_icg/ENA
  banks                setup  ss            22         60.5  u_cur_bank_0/u_macro/addr_in[3]
  banks                hold   ff            22        118.8  u_ref_bank_3/u_macro/ce_in

The worst setup path to a pipeline register runs from
``stall_sequencer`` through the current intake's stall term back into a
lane's flag. The clock gate path leaves ``g_lane_stall[6]`` at 409.3 ps and
reaches the gate's enable at 694.3 ps through four BUFx6f repeaters, against
a required time of 916.1 ps, because the gate's clock arrives 135 ps before
the flag's. The bank figures rest on the SRAMs' typical-only Liberty and
are estimates.

The old check (R13) gave only setup at SS, as the worst over all endpoints
and to the gates. The same database reads as follows in both.

=====================  ========================  ============================
Figure                 R13 (setup at SS only)    R17
=====================  ========================  ============================
Worst over the fanout  +60.5 ps (a bank)         +60.5 ps setup, banks
Pipeline registers     not reported              +120.8 ps setup, +43.5 ps hold
Clock gates            +221.8 ps                 +221.8 ps setup, +92.6 ps hold
Banks                  not reported              +60.5 ps setup, +118.8 ps hold
=====================  ========================  ============================

Release run (R22)
=================

R22's ``make signoff`` ran the check on its routed database after the ECO,
on 2 threads::

  env CHECK_DB=build/flow/results/asap7/kyanite_me/base/6_2_eco.odb \
      CHECK_SPEF=build/flow/results/asap7/kyanite_me/base/6_final.spef \
      PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 THREADS=2 \
      openroad -no_init -exit scripts/stall_slack.tcl

It passed with this summary::

  Fanout to            Check  Corner Endpoints   Worst (ps)  At
  pipeline registers   setup  ss           189        146.0  u_seq/g_lane_stall[3].stall_copy$_DFF_P_/D
  pipeline registers   hold   ff           189         37.9  u_seq/e0_valid$_SDFFE_PN0N_/D
  clock gates          setup  ss           424        223.0  u_sad_array/g_lane[4].u_e4_gate/u_icg/ENA
  clock gates          hold   ff           424         63.5  u_sad_array/u_e2_gate/u_icg_part28/ENA
  banks                setup  ss            22         65.6  u_cur_bank_0/u_macro/addr_in[3]
  banks                hold   ff            22        106.7  u_ref_bank_3/u_macro/ce_in

The clock gate endpoints are 424, against 176 on the R11 database, because
the tree stage splits the gates into copies near their loads (674 gates in
R22's netlist). R27's worst paths, which replace R22's, are given in the
section on R27 with the figures of every run.

Every stall fanout slack is positive. R22's sign-off failed elsewhere, on
hold at FF on one scan path and on slew and capacitance, none of them on the
stall fanout.

R22's sign-off ran the stalled bench with seed 1 only, since the design's
run list holds no second seed. The figures of its logs are given below,
against its own workload run.

=======================  ============  ============
Figure                   workload      stalls, 1
=======================  ============  ============
Results matched          36 of 36      36 of 36
Cycles over the last     18,366        30,744
35 blocks
Cycles a block           525           879
Slowest band             584           1,129
Cycles with a result     not printed   17,766
held by ``res_ready``
Cycles with a beat held  not printed   19,933
by ``axi_rready``
``clk`` cycles of the    22,166        35,766
run (sign-off's count)
Verdict                  BENCH PASS    BENCH PASS
=======================  ============  ============

The stalled run takes 67% more cycles a block than the workload, against
49% for the same seed in R17 and 63% in R20, and every result matches.
The testbench changed between R20 and R22. Sign-off's gatesim passed both runs on the synthesized and the
final netlists from all four starting states (R22). The final netlist
printed the figures of the table from every starting state. The
synthesized netlist's stalled run printed other figures from every
starting state (855 cycles a block, 29,908 cycles over the last 35 blocks,
1,071 in the slowest band, 14,714 cycles with a result held and 17,415
with a beat held), and its workload run those of the table.

R28 traced the difference to the testbench. Three ``always`` blocks on the
same ``clk`` edge (the current stream, the seed stream and the
``res_ready`` pattern) drew from one shared random generator, and the
simulator chooses the order of blocks on one edge. Rebuilt with a trace of
the ports and the generator state at every cycle, the two netlists agreed
up to cycle 8 and differed first at cycle 9, the first edge with the
synchronized reset released. Every design output was still equal there,
and only the generator state differed (33c4ceba after the synthesized
netlist's edge with ``res_ready`` at 1, 4784d47a after the final netlist's
with ``res_ready`` at 0). Stepping the generator from its state before the
edge gives both values, with the result block drawing first in the
synthesized build and the seed block first in the final one. The design
then met a different stall pattern on each netlist.

Each source now has its own generator, started from a hashed point of
``+seed``. The main generator keeps its start value and still seeds the
memory model, so every other test keeps its stimulus. The memory model's
generator is seeded from a value of the main sequence and uses the same
xorshift, so it repeats the testbench's numbers a few cycles later. This is
listed as a weakness and has not been changed.

The figures of the stalled run on the new testbench are given below. The
netlists are R22's, built with sign-off's gate-level command lines of R22
on the new testbench and run from all four starting states. The RTL
column's seed 1 figures are those of sign-off's bench check in R28, and
seed 2 was run by hand on the same kind of build (sign-off runs only
seed 1).

=======================  ============  ============  ============
Figure                   RTL           synthesized   final
=======================  ============  ============  ============
Cycles a block, seed 1   654           654           654
Cycles over the last     22,857        22,857        22,857
35 blocks, seed 1
Slowest band, seed 1     759           759           759
Cycles with a result     6,862         6,862         6,862
held, seed 1
Cycles with a beat       11,166        11,166        11,166
held, seed 1
Cycles a block, seed 2   683           683           683
=======================  ============  ============  ============

The stalled run is lighter than before, because the long refusal runs of
``res_ready`` (500 to 2,500 cycles, drawn on 7.5% of the runs) fall
elsewhere and dominate the held count. In R28 sign-off's bench passed 16 of
16 items, coverage read 1,237 of 1,237 lines and 458 of 460 branches (as
before), and the mutants check caught 29 of 30 and 19 of 20 control
mutants with the same two survivors as R22. Gate-level runs of the other
ten bench items on the new testbench were not made in R28.

Rebuilt block (R27)
===================

R27 rebuilt the block with the reworked clock tree from a clean checkout of
commit a4a63f7, and ``make signoff`` then ran again at commit d2f5552 on a
copy of that build, with every flow stage unchanged. The figures below are
those of the second run, which ran the check with the same command on
R27's routed database and the stalled bench on the new testbench. The first
run, on the old testbench, printed R22's stalled figures on every build
(879 cycles a block on the RTL and the final netlist, 855 on the
synthesized one). The check passed with this summary::

  Fanout to            Check  Corner Endpoints   Worst (ps)  At
  pipeline registers   setup  ss           189        172.6  u_seq/g_lane_stall[3].stall_copy$_DFF_P_/D
  pipeline registers   hold   ff           189         40.4  u_seq/e0_valid$_SDFFE_PN0N_/D
  clock gates          setup  ss           424        185.3  u_sad_array/g_lane[4].u_e4_gate/u_icg_part11/ENA
  clock gates          hold   ff           424         63.0  u_sad_array/u_e2_gate/u_icg_part33/ENA
  banks                setup  ss            22         73.5  u_cur_bank_0/u_macro/addr_in[3]
  banks                hold   ff            22        111.5  u_ref_bank_3/u_macro/ce_in

The clock gate endpoints stay at 424, because the tree stage still splits
the gates into copies near their loads. The gates now drive their flops
directly and have sizes from ICGx2 to ICGx8DC. The worst paths of each kind
are these.

* Pipeline registers, setup. ``stall_sequencer`` through the current
  intake's stall term (``u_cur_intake/_473_``) and three BUFx6f repeaters
  back into lane 3's flag, arriving at 813.6 ps against 986.2 ps.
* Pipeline registers, hold. ``stall_sequencer`` to ``u_seq/e0_valid``
  through an AO21 and an AOI21, arriving at 205.0 ps against 164.6 ps.
* Clock gates, setup. ``g_lane_stall[4]`` leaves at 387.8 ps and reaches
  the enable of ``g_lane[4].u_e4_gate/u_icg_part11`` (an ICGx4 of the R
  flavour) at 710.0 ps through an inverter, two buffers, a NOR2 and six
  BUFx6f repeaters, against 895.3 ps. The gate's clock arrives 81.1 ps
  before the flag's, against 92.2 ps in R22.
* Clock gates, hold. ``stall_array`` to ``u_e2_gate/u_icg_part33`` through
  an inverter, a buffer and a NOR2, arriving at 217.2 ps against 154.3 ps.
* Banks, setup. ``stall_sequencer`` through the current intake's logic to
  ``addr_in[3]`` of ``u_cur_bank_0`` at 849.6 ps against 923.2 ps, the
  last AO21 alone taking 111.6 ps.
* Banks, hold. ``stall_sequencer`` to the chip enable of ``u_ref_bank_3``
  at 299.2 ps against 187.7 ps.

The figures of every run are given below.

=====================  ===============  ===============  ===============
Figure                 R17              R22              R27
=====================  ===============  ===============  ===============
Pipeline registers,    +120.8 ps        +146.0 ps        +172.6 ps
setup
Pipeline registers,    +43.5 ps         +37.9 ps         +40.4 ps
hold
Clock gates, setup     +221.8 ps        +223.0 ps        +185.3 ps
Clock gates, hold      +92.6 ps         +63.5 ps         +63.0 ps
Banks, setup           +60.5 ps         +65.6 ps         +73.5 ps
Banks, hold            +118.8 ps        +106.7 ps        +111.5 ps
=====================  ===============  ===============  ===============

The stalled bench ran on the new testbench, with seed 1 only, on the RTL
(sign-off's bench check) and on R27's synthesized and final netlists
(gatesim, from all four starting states). Every run printed the figures
below.

=======================  ============  ============  ============
Figure                   RTL           synthesized   final
=======================  ============  ============  ============
Cycles a block           654           654           654
Cycles over the last     22,857        22,857        22,857
35 blocks
Slowest band             759           759           759
Cycles with a result     6,862         6,862         6,862
held by ``res_ready``
Cycles with a beat held  11,166        11,166        11,166
by ``axi_rready``
``clk`` cycles of the    26,860        26,860        26,860
run (sign-off's count)
Workload, cycles a       525           525           525
block
Verdict                  BENCH PASS    BENCH PASS    BENCH PASS
=======================  ============  ============  ============

The two netlists now agree with the RTL, and the stalled figures equal
those of R28 on R22's netlists. The stalled run takes 25% more cycles a
block than the workload, and every result matches. In R27 sign-off's
bench passed 16 of 16 items, and its gatesim passed 24 of 24, the twelve
bench items on both netlists, which covers the gate-level runs that R28
did not make.

Seen to fail
============

The check was run once on the same database with a copy of the functional
SDC whose hold uncertainty was raised from 8 to 60 ps (passed as
``CHECK_SDC``, made by hand in the build folder). It exited with status 1::

  pipeline registers   hold   ff           189         -8.5  u_seq/e0_valid$_SDFFE_PN0N_/D
  clock gates          hold   ff           176         40.6  u_sad_array/g_lane[1].u_e6_gate/u_icg/ENA
  STALL SLACK FAIL: pipeline registers hold at ff: -8.5 ps at u_seq/e0_valid$_SDFFE_PN0N_/D

Not checked
===========

The testbench cannot look inside the design, so the cycles in which the
pipeline itself was stalled are not counted, only the held results and
beats at the ports. The stalled runs are not timed with delays: the bench
and gatesim are zero-delay simulations, and timing rests on the slack
above. Hold at SS and setup at FF are not reported by this check, since
sign-off covers every corner for all paths.
