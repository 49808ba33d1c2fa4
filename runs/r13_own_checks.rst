=================================
R13 Own checks and their failures
=================================

Run
===

The project's own checks, each on the routed database of R11 after its ECO
(commit 4916742), run one by one with the arguments that ``make signoff``
gives them, and each once on a bad input made for it. The bad inputs were made by hand in a scratch folder and are not part
of the repository.

Results
=======

The result of each check on the routed database is given below.

======================  ===================================  ================================
Check                   Target                               Routed database (R11)
======================  ===================================  ================================
``scan-flush``          every chain shifts its pattern       pass, 8 chains, 10,506 flops
``xcheck``              no unknown control output            pass, 7 control outputs known
``slvt-share``          at most 32% of cells                 pass, 4.62% of 58,882 cells
``stall-slack``         slack on the stall fanout >= 0       pass, +60.5 ps over 12 flags
``clock-report``        300 ps insertion, 30 ps skew at SS   fail, 332.5 ps, 48.6 ps
``check-floorplan``     56% starting utilization, 1.6:1      56.02%, 1.601 (R10 placement)
======================  ===================================  ================================

Seen to fail
============

Each check was run once on an input that it must reject, with the result
below.

``scan-flush`` on the clock tree database of R09 with the scan input of
``u_sad_array/g_lane[0].e4_difference[104]`` disconnected::

  SCAN FLUSH FAIL: chain trace or netlist failed (Error: scan_flush.tcl, 91
  chain 2: 0 shift loads after u_sad_array/g_lane\[0\].e4_difference\[105\]$_DFF_P_)

``xcheck`` on a copy of the RTL whose ``res_valid`` register lost its reset::

  res_valid    unknown in 1 of 485 samples, first at 51.2 ns
  XCHECK FAIL: xcheck: 1 of 7 control outputs unknown, 1 s

``slvt-share`` on the same database with two in five LVT cells swapped for
their SLVT twins::

  SLVT SHARE FAIL: 42.20 % of 58510 cells, above 32 %

``stall-slack`` on the R09 placement with the constraints' ``clk`` period
cut to 400 ps::

  STALL SLACK FAIL: -299.9 ps over 12 flags, ideal clocks, at u_cur_bank_0/u_macro/addr_in[3]

``check-floorplan`` on the R09 placement with a netlist in which every cell
of the SAD array is counted twice::

  starting utilization (%)           73.02
  FLOORPLAN CHECK FAILED:
    starting utilization is 73.02 %, not 56 %

``clock-report`` fails on the design itself, whose skew and insertion miss
their targets (R09, R10, R11).

Not checked
===========

The scan flush was seen to fail at its chain trace, before simulation. No
bad input was made that passes the trace and fails only in simulation.
