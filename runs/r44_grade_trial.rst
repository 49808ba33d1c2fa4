==================================================================
R44 Speed grade at 750 ps: slack count and trial
==================================================================

1 Run
=====

R44 rebuilt release 1.3's routed database with ``make eco`` on 8
threads, from the scripts of ee65361 with the functional SDC's period
read from ``KME_CLK_PERIOD_PS`` (default 800 ps, so every value is
release 1.3's). Its base-layer digest equals
``eco/release_1_3_base.digest`` (R35's), so it is R43's database. The
slack count below was taken on it. R44 then built the grade,
``kyanite_me_1333``, through global route in ``build/grade_1333/`` with
release 1.3's scripts and netlist unchanged but for ``clk`` at 750 ps.

2 Slack count on release 1.3
============================

``scripts/slack_count.tcl`` read the database with the flow's extracted
parasitics at SS, one corner in the session as sign-off loads it, and
listed every endpoint within +12 ps of setup with ``clk`` at 750 ps. The
same 413 endpoints lie within +62 ps at 800 ps, each exactly 50 ps
better there. The endpoints are grouped by unit and register, with the
start of the worst path of each endpoint
(``runs/r44_slack_count.txt``). The groups are given below.

==========================================  =====  =========  ==============================
Group (endpoint, start)                     Count  Worst ps   Need
==========================================  =====  =========  ==============================
Projection ``part`` from ``vector``,        29     -37.0      SLVT on the multiplier's
``factor`` (first multiply stage)                             first stage
Projection ``motion``, ``candidate``,       60     -31.7      SLVT on the second stage and
``product_low`` (second stage, landing)                       the landing adders
Projection ``projected_wdata``,             40     -20.6      SLVT
``buffer_column`` from ``compare_entry``
Selection ``overlap``, ``blk_cx``,          187    -31.8      SLVT on the overlap test and
``blk_cy``, rounding and clamping                             the final-set decode
Lanes ``e5_quad``, ``e6_row`` (E4 to E5,    29     -36.3      SLVT and size; the wire
E5 to E6 adder tree)                                          along the array stays
AXI inputs ``axi_rvalid`` to the fetch      27     -30.0      placement at the north pins,
unit's response counters and beat slot                        then SLVT (G-1)
``axi_arready`` to ``port_word``            26     -23.8      SLVT
AXI outputs ``axi_rready``,                 5      -18.3      SLVT on the launching path
``axi_arvalid`` and ``axi_araddr``
Co-located bank address from                8      -30.4      SLVT
``seed_width``
Result ``r2_sum``                           2      -16.9      SLVT
==========================================  =====  =========  ==============================

By unit: selection 187, projection 129, fetch 53, SAD array 29,
co-located bank 8, ports 5, result 2. The plan's three groups
(projection, the AXI inputs, the lanes' E4 to E5 wire) are among them,
and the selection unit holds the most endpoints. The stream ports
(``cur_``, ``seed_``, ``res_``) have none within the window.

3 Trial at 750 ps
=================

The trial ran release 1.3's scripts with the grade's period only.

===============================  ==========  ==========  ==========
Stage                            WNS (ps)    TNS (ps)    Hold FF
===============================  ==========  ==========  ==========
Placement (ideal clocks)         -3.9        -8.4        --
Clock tree, after repair         -26.4       -206.4      +8.0
Global route, before repair      -44.7       -3,320.8    -0.4
Global route, after repair       -22.7       -150.8      +6.2
===============================  ==========  ==========  ==========

Release 1.3's own stages read -0.9 ps after the tree and -0.6 ps after
global route at 800 ps. After the tree every group but one was within
1 ps of met (estimated parasitics). The exception was the AXI read
inputs: ``axi_rvalid`` to the fetch unit's ``outstanding`` counter at
-25.9 ps, with ``response_row``, ``beat_shift``, ``response_ptr`` and
``beat_slot`` behind it. Its path::

  440.0  713.3 v input external delay
   21.9  742.2 v input294/Y (BUFx12f_ASAP7_75t_SL)
   39.9  782.2 v u_fetch/_07962_/B (NAND2x2_ASAP7_75t_SL)     slew 121.0
   36.5  818.7 ^ u_fetch/_07962_/Y (NAND2x2_ASAP7_75t_SL)
   ...   968.7 v u_fetch/outstanding[4]$_SDFFE_PN0P_/D
         942.7   data required time                          -25.9

Every cell of it was already SLVT. The counters stood at (137 to 168,
48 to 54) um, under the reference banks, and ``axi_rvalid`` enters at
(107.7, 121.4) um, so 40 ps went in the wire to the first gate and its
slow input edge. The port's launch counts from the mean arrival with the
late derate and the capture register's clock with the early one, and the
two clocks part at the root, so 5% of about 250 ps of latency is lost on
every port path (G-4).

The placement picture showed the strip above the reference banks
half-empty east of ``axi_rvalid``.

4 Grid estimate
===============

The static drop estimate of the placement report (activity 0.2 on every
net, SS, M9 straps fed over their length) was taken on the trial's
placed database with the grid rebuilt in each form. The figures are for
comparison only; sign-off judges the drop at the workload's power at TT.

=========================================  ==========  ==========  =============================
Grid                                       VDD mV      VSS mV      Worst point
=========================================  ==========  ==========  =============================
Release 1.3                                9.04        6.47        ``u_cur_bank_1`` pins
M8 every 10.8 um                           6.90        5.59        E1 clock gate east of REF 3
M8 every 10.8 um, bank M5 every 2.7 um     6.68        5.63        E1 clock gate
M8 every 7.2 um, bank M5 every 2.7 um      6.40        5.42        E1 clock gate
M8 every 5.4 um, bank M5 every 2.7 um      6.23        5.34        E1 clock gate
M6 every 2.7 um, M8 every 10.8 um          6.33        5.32        E1 clock gate
=========================================  ==========  ==========  =============================

Current reaches M8 from M9 only where the straps cross, so more M8
straps cut the drop at the banks most. Beyond a 7.2 um pitch the worst
point is the E1 clock gate beside ``u_ref_bank_3``, whose drop lies in
the rails and vias below M6 and falls little with any strap above. M6
straps at 2.7 um would take signal tracks, so they were not taken.

5 Plan
======

- The grade moves the logic from ``axi_rvalid`` to the registers that
  it reaches, but for the read data registers, under the north pins
  once global placement is done (``flow/global_place.tcl``). A placement
  region for the same cells made the global placer diverge (GPL-0307).
- M8 straps every 7.2 um and bank straps every 2.7 um
  (``flow/pdn.tcl``), the M9 supply pins unchanged.
- Threshold first: the flow's repairs already use SLVT, and the ECO
  stage on the routed database takes every cell of a path within 12 ps
  of setup to SLVT, flops included, in up to eight rounds, with its hold
  round after the swaps.
- The clock tree is release 1.3's, so that the mean arrival at the
  registers stays release 1.3's. Moving insertion into a common trunk
  would cut 5% of the uncommon latency from register paths, but not from
  the port paths, whose reference clock parts from the capture clock at
  the root, and it was not tried.

6 Not run
=========

The trial was not routed, and its static drop figures are the flow's
estimate, not sign-off's.
