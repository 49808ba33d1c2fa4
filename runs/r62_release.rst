=====================================================================
R62 Release 1.8 built again: the 800 ps part and the grade
=====================================================================

1 Runs
======

R61's build was lost when its machine was shut down, before the 800 ps
part's release run and while the grade's own checks ran. R62 built both
parts again on a new machine:

* R62a: ``make signoff THREADS=8`` once, from 20:58 UTC on 2026-12-24, in
  a clean checkout of commit 18da607 with ``build/`` empty (a link to an
  empty folder), in a folder beside the project's so that sign-off finds
  the lock. 18da607 differs from R61e's 41814a1 and b2e2e19 in the
  floorplan check (2e5795b), records and documents alone, so every flow
  stage had R61e's inputs.
* R62b: a second make in the same checkout, started once the 800 ps
  part's synthesis was done, ran the grade's stages up to global route
  (``$(GRADE_MAKE) grt``, the recipes that ``make signoff`` runs), so
  that the grade's placement could be read while the 800 ps part was
  routed. R62a's grade then found those stages' inputs unchanged and
  took them.
* R62c: ``.ci/run`` on a clean clone of 18da607, with an empty HOME and
  only PATH in the environment: 7 passed, 0 failed (model, cases, bench,
  xcheck, DROP_ERROR mutants, ci-flow and grade-ci-flow).

Detailed routing of the 800 ps part took 78.7 minutes on this machine,
against R61e's 45.8.

2 800 ps part
=============

R62a repeated R61e's 800 ps part stage by stage: 54,536 synthesized cells
in the flow's count, 84 spare clusters, setup at SS -0.8 ps and hold at
FF +7.9 ps after the tree with 2,659 hold buffers, -2.7 ps and +9.3 ps
after global-route repair with no overflow, router passes of 17,377,
2,442, 1,718, 52, 4, 4 and 0 violations, and the threshold stage's
three clock rounds (725, 579 and 104), 203 setup swaps, 89 hold swaps and
two measured hold swaps to RVT, ending at setup +6.3 ps and hold +5.4 ps.

``signoff run signoff/kyanite_me.toml -j 8`` in R62a::

  SIGNOFF PASS kyanite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals R61e's (``runs/r61_release.rst``, section 5), and the
record passed 16 of 16 against R61's row (7f2eae6). Setup at SS +6.346 ps
(``u_select/round_x[4]`` to ``u_select/g_candidate[5].stored_x[14]``),
hold at FF +5.379 ps (the scan hop from ``u_select/run_cy[10]`` to the SI
pin of ``u_fetch/g_job[15].addr[24]``), 74.776 mW at TT on the workload
with 24.665 mW in the cells, static drop 13.00 mV (VDD) and 9.36 mV (VSS),
54,528 synthesized cells, 62,955 placed, 395,590 um of wire, no router
or judged deck marker (40,738 stock markers), 525 cycles a block;
mutants 86.7% in ``all`` and 90% in ``control``, coverage 100% of lines
and 97.28% of branches.

Own checks in R62a, 11 of 11, with R61e's figures: the floorplan check
passed with its listed miss (starting utilization 57.32%, placed
57.92%); four-state reset; DROP_ERROR mutants 14 of 14; scan flush, 8
chains of 9,388 flops; spare reach, 84 of 84 clusters complete; SLVT
3.72% of 62,955 cells; stall slack setup +93.1 ps and hold +46.6 ps;
clock report ``clk`` 245.7 to 264.7 ps, mean 255.5 ps, skew 19.0 ps;
views-check 6 of 6; corner power cells 21.31 / 24.60 / 32.65 mW at SS /
TT / FF.

``scripts/spare_list.tcl`` on R62a's routed database wrote the spare
cluster table of the integration notes unchanged, and ``make
layout-image``'s two commands drew ``runs/kyanite_me_layout.png`` equal
to R61's byte for byte.

3 Grade
=======

R62b ran the grade's stages up to global route beside the 800 ps part;
R62a took them, then routed the grade once the 800 ps part's threshold
stage was done. Stage by stage the grade repeated R61e: 86 spare
clusters, starting utilization 57.28%, setup at SS -27.0 ps and hold at
FF +8.8 ps after the tree (2,887 hold buffers), -48.3 ps and +8.4 ps after
global route, no overflow, router passes down to 0 violations in 66
minutes, and setup -13.0 ps and hold +6.5 ps after the threshold stage.

Read on R62b's global-route database (placement parasitics, ``clk`` at
750 ps), the worst setup path runs from lane 7's ``e5_quad[20]`` at (68,
50) um through adders at about (90, 49) um and then (116, 103) um to
``e6_row[10]`` at (162, 101) um, 187 um Manhattan over 18 cells; lane 6's
worst jumps 50 um from its adders at (113, 104) um to its E6 registers at
(162, 95) um. The other paths within 10 ps at that stage are in the
selection unit's overlap and rounding logic, the projection multiplier
and ``axi_arready`` to the fetch unit's port words. This is the lane
stretch that R32 found (``runs/r32_lane_placement.rst``).

``signoff run signoff/kyanite_me_1333.toml -j 8`` in R62a, with
``signoff/pending`` of 18da607 (R58's rows)::

  SIGNOFF FAIL kyanite_me_1333 (not signed off): 26 passed; failed: goals, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

* slack (open): setup at SS -12.957 ps, ``u_sad_array/g_lane[7].e5_quad[20]``
  to ``g_lane[7].e6_row[10]``, 13 of 20,031 endpoints, 25.6 ps in all;
  the views-check's own reading lists ``u_fetch/beat_shift[0]`` at
  -3.3 ps and ``u_fetch/beat_row[1]`` at -0.1 ps next;
* goals: setup (goal +12 ps), and hold at FF in both modes, +6.452 ps on
  the scan hop from ``u_fetch/port_word[13]`` to the SI pin of
  ``u_fetch/g_lane[1].lane_data[15]`` (goal +8 ps), which 18da607's
  pending list did not hold;
* record: seven figures against release 1.6's row of the grade: cell area
  9,045.9 um2, cell power 26.55 mW, power 78.46 mW, setup, 54,616
  synthesized cells, 40,326 timed endpoints, 391,274 um of wire.

Figures: 78.46 mW at TT on the workload, 26.55 mW in the cells; static
drop 5.81 mV (VDD) and 5.15 mV (VSS); 63,451 placed cells, 9,045.9 um2;
no router or judged deck marker (52,213 stock markers); 525 cycles a
block; workload 1,310.5 nJ over 16,703.6 ns.

Own checks in R62a, 9 of 10: sign-off failed (above). The floorplan check
passed with its listed miss (57.28%); scan flush, 8 chains of 9,388
flops; spare reach, 86 of 86 clusters complete, farthest control cell
19.1 um and datapath 23.0 um, 95th percentiles within 11.0 and 16.5 um;
SLVT 9.16% of 63,451 cells; stall slack setup +83.3 ps and hold +52.0
ps, clock gates +107.2 / +61.6 ps, banks +76.0 / +64.1 ps; clock report
``clk`` 244.3 to 260.1 ps, mean 255.2 ps, skew 15.8 ps; clock arrival
match, ``clk`` -0.3, -1.0 and -1.5 ps at SS, TT and FF against the 800
ps part's of the same build; views-check 6 of 6; corner power cells
23.24 / 26.48 / 35.14 mW at SS / TT / FF, banks 29.75 mW.

R62a took 258 minutes in all.

4 Record and release runs
=========================

* R62d: ``signoff run signoff/kyanite_me_1333.toml --record -j 6`` on
  R62's build, in a second clean checkout of 18da607, beside R62a's
  grade sign-off: it wrote the grade's row of ``runs/signoff.csv`` from
  R62's figures (15 figures written, not compared) and read SIGNOFF FAIL
  on goals (as above, and the pending row of the record's setup figure,
  under which nothing failed any more) and record (that row). The row
  and a pending list without the record's row and with the two hold goals
  are committed after 18da607.
* R62e: ``signoff run signoff/kyanite_me.toml --release -j 4`` on R62's
  build at 18da607::

    SIGNOFF PASS kyanite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  so 18da607 is release 1.8's commit.
* R62f: ``signoff run signoff/kyanite_me_1333.toml -j 8`` on R62's build
  at 7eba7bf, which holds the grade's renewed row and pending list, in a
  clean checkout beside the project::

    SIGNOFF OPEN kyanite_me_1333 (not signed off): 27 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults

  The grade is not signed off: its setup path and its setup and hold
  goals are open.
* R62g: ``.ci/run`` on a clean clone of 7eba7bf, with an empty HOME and
  only PATH in the environment: 7 passed, 0 failed. The commit after it
  changes documents and run records alone.
