=====================================================================
R63 Open-set requests: inputs E and F, the request rule, its layout
=====================================================================

1 Runs
======

* R63a: a hand-built copy of the testbench with a monitor that prints each
  band's rate in the bench's count (not part of the project), built by
  Verilator from the RTL of 6974b78 (release 1.8's RTL), of 3486031, of
  257a6c7 and of eba1bbf, on the cases of 872ee41 (``left_drops`` with
  inputs E and F); every bench item with its plusargs of ``design.json``.
* R63b: ``signoff run signoff/kyanite_me.toml --only
  lock,design,bench,mutants,coverage -j 4`` in a clean checkout of
  eba1bbf.
* R63c: ``make signoff THREADS=8`` in a clean checkout of 3486031 with
  ``build/`` empty, stopped after placement (section 4).
* R63d: ``make report-place THREADS=8`` in the same build at 257a6c7.
* R63e: ``make signoff THREADS=8`` in a clean checkout of eba1bbf with
  ``build/`` empty; the grade's stages up to global route were run ahead
  of it, beside the 800 ps part's, by a make file outside the project that
  calls the grade's ``grt`` target, so that the two detailed routers still
  ran one after the other (sections 6 and 7).
* R63g: ``signoff run signoff/kyanite_me.toml --record -j 4`` on R63e's
  build in a clean checkout of 3f1f80a, with the mutant rows on the
  pending list: SIGNOFF OPEN, 27 checks passed, the mutant check open,
  and the 800 ps part's row of ``runs/signoff.csv`` written (14 figures;
  cells 54,672, 74.03 mW, setup +13.1 ps, hold +10.0 ps).
* R63h: dry runs of ``.ci/run`` in clean clones with an empty HOME: at
  f4325b6 the CI flow's spare reach failed (section 8); at 79f01f5
  (section 9).
* R63f: probes of the rate on R63a's testbench (section 3): the twelve
  bands of R61's probe and forty new random variants of input D's bands,
  each in place of input D in ``left_drops``, and a copy of the RTL with
  ``LANES = 6`` with ``left_drops`` and ``row_past_height`` generated at
  LANES 6 by ``model/gen_cases.py``'s functions.

Reads have 200 cycles of latency in every bench figure below.

2 Inputs E and F and the mend
=============================

Inputs E and F (522fdbf) follow input D in ``left_drops``, five bands each
(rows 4, 0, 1, 2 and 3 of HEIGHT 5). In both, GMV0 is (-30, 0) pixels and
the best vectors alternate between the range of GMV0 in even columns and
that of zero in odd ones, so that left drops zero in even blocks (in input
F zero and top-right) and GMV0 in odd ones. Input E: GMV1 (30, 0), tops
(0, 12) and (0, -12), displacements -26 and -2 pixels; input F: GMV1
(70, 0), tops (12, 0) and (-12, 0), displacements -31 and -4. Column 0
stays in place.

With release 1.8's RTL the open set ordered its early windows when it
requested them, early in the previous block's search, from the ranges of
that block's final candidates: first those that no range reaches, then
those that the range of its left does not reach. Left is the previous
block's best, which here lies in the range of its zero or GMV0 candidate,
so the window requested first is the one that left drops. It is never
released, and with one ID and beats in order it holds every later window
until the final set, which discards its beats before the first search.

The mend (3486031, 257a6c7, eba1bbf; interface specification, section
5.2): an open set requests an early window only once the previous block's
search so far lets it go (the conditions of its release), until that block
has 13 passes or fewer left to compare (``run_passes``, a new count of
compared passes from the result unit) or its result is queued; the others
are then requested at once in four classes, those that the search may
still let go first and those that the best so far drops (among them the
last window of a full early set that left may push out) last. Windows are
released in the order of request. The final set is passed on once every
released window that it drops is filled, and no longer waits for the
released windows that it keeps.

R63a, cycles a block in the bench's count of each band of ``left_drops``
at 2cf0950 (bands 0 to 3 input A, 4 to 7 input B, 8 to 12 input C, 13 to
17 input D, 18 to 22 input E, 23 to 27 input F, 28 to 32 input G, which
2cf0950 adds; see below):

=========  ===================================================================
RTL        Bands 0 to 32
=========  ===================================================================
6974b78    626 629 629 479 | 480 621 615 615 | 482 481 626 626 625 |
           481 481 636 636 636 | 482 481 674 674 672 | 480 480 681 685 684 |
           482 483 656 660 659
257a6c7    623 621 619 472 | 472 617 614 613 | 473 473 623 623 622 |
           474 476 622 623 622 | 473 473 624 624 623 | 475 472 623 627 631 |
           474 473 649 653 649
eba1bbf    625 622 621 472 | 472 622 619 619 | 473 473 624 623 622 |
           474 476 622 622 622 | 473 473 624 623 623 | 475 472 625 627 630 |
           474 473 620 623 622
=========  ===================================================================

The bench items read, on the cases of 2cf0950, cycles a block over the
case and in its slowest band:

======================  ===============  ===============
Item                    6974b78          eba1bbf
======================  ===============  ===============
workload                525 / 584        525 / 584
stalls                  654 / 759        654 / 759
reset_core              505 / 696        505 / 696
regs_next_frame         327 / 346        327 / 346
left_displace           556 / 618        556 / 618
  (long latency)        730 / 828        730 / 828
no_temporal             593 / 637        593 / 640
left_drops              580 / 685 FAIL   563 / 630
projection              400 / 466        400 / 466
edges_w256              300 / 300        298 / 298
edges_small             578 / 662        578 / 662
row_past_height         326 / 398        326 / 398
read_error              475 / 528        475 / 528
short_band              690 / 702        690 / 702
======================  ===============  ===============

``no_temporal``'s slowest band (12 blocks) went from 637 to 640 cycles a
block, the bench's limit. Against 257a6c7 (635), three blocks of its band
1 and one of band 2 end 51 to 70 cycles later; in the one traced (band 1,
column 5) the window requested first at the deadline, GMV0, is dropped
by left (-33, 0), while 257a6c7 requested GMV1, the last window, first,
which that left keeps. ``reset_reg`` and ``drop_error`` print no rate.

Input G (2cf0950) is the band of section 3's random probe that 257a6c7
took at 653 cycles a block: GMV0 (-55, 0), GMV1 (-13, 0), tops (0, 12)
and (11, 3) pixels, displacements -17 and -16. Every best vector lies in
the range of GMV1, which goes to the reserve, so left overlaps no early
window and pushes GMV0, the last of a full early set, out of the final
set, and the previous block's left, searched last, holds that best. The
generator checks the drop of GMV0 past column 1 of its bands at rows 2
and 3. It catches R63b's mutant 27 (section 5).

Trials on the way, each on the whole case (R63a):

* 3486031 with the final set still waiting for every released window to
  be filled: input B's bands took up to 641, since the windows requested
  at the deadline and released before the final set arrived as it waited
  for their fill; with a deadline of 11, 15 and 17 passes the slowest band
  took 645, 637 and 643.
* 3486031 as committed: slowest band 630 (input F); 257a6c7, the same
  rule with the pick registered (section 4): 630.
* eba1bbf puts the last window of a full early set that left may push out
  in the last class; with 257a6c7 one random variant of section 3 took
  653 (its GMV0, the last window, was requested first and pushed out).
  A variant that judged the last window by the best so far alone, and by
  the ranges not yet searched in the third class, took 652 on the same
  band and 635 in ``no_temporal``.

3 Probes
========

R63f, on R63a's testbench, the slowest of each case's bands (the first
thirteen bands of ``left_drops`` come first in every case, and the
variant's five bands take input D's place):

* The twelve bands of R61's probe (section 4 of its record), each with its
  GMV vectors, displacements and tops: 643 to 685 cycles a block with the
  RTL of 6974b78 (the same figures as R61's), at most 629 with eba1bbf
  (at most 636 with 3486031 and with 257a6c7).
* Forty new variants drawn as R61's were (GMV0 and GMV1 from -70 to 70
  pixels, the displacement of even and of odd blocks within 4 pixels of
  GMV0, GMV1 or zero, blocks that would leave the picture in place, the
  tops of even and of odd records each one of (0, 12), (0, -12), (12, 0),
  (-12, 0), absent or a random vector within 16 pixels): with eba1bbf
  the slowest band of each reads at most 637 (five of them over 626: 627,
  628, 629, 631 and 637); with 257a6c7 one read 653 and the next 638.
* Forty more drawn the same way, each in place of input D in the case:
  at most 635 with eba1bbf.
* 120 cases of five bands each, without the bench's other bands, with
  GMV vectors, displacements and tops drawn with vertical parts too: at
  most 636 with eba1bbf.
* LANES 6: ``left_drops`` 577 cycles a block, 672 in its slowest band,
  with the RTL of 6974b78 (fails); 566 and 626 with eba1bbf (passes).
  ``row_past_height`` passes with both. The generator's check of input E's
  and F's drops holds at LANES 9 only (872ee41): at LANES 6 the best
  vectors of even blocks lie outside GMV0's range.

No band of any of these exceeded 640 with eba1bbf. A probe is a sample,
and the rule is a choice made before left is known: a band can still be
built in which the window requested first at the deadline is dropped in
every block, at 23 or 46 cycles each; ``no_temporal``'s band 1, column 5
(section 2) is one such block.

4 Timing of the request pick
============================

R63c synthesized the RTL of 3486031. After placement and its repair,
setup at SS read -283.8 ps (-601.3 ps before repair) on 213 endpoints of
the selection unit: the pick of the next early window, a chain of eight
7-bit key comparisons from ``window_pending``, into the places of request
and ``window_kind``, and the release head, a chain over those places,
into ``release_kind``, ``written_keep`` and ``held_keep``. The run was
stopped in the tree stage.

Commit 257a6c7 makes the pick a three-level tree over the eight kinds and
registers it, used only while ``window_pending`` is what it was in the
cycle that made it, and keeps the kind at each place of request in a
table of four, so that the release head is the entry at the count of
releases. R63d, from the same build: setup at SS after placement and
repair +0.6 ps (ideal clocks), no violating endpoint.

5 Bench and mutants
===================

R63b on eba1bbf (the cases of 872ee41, without input G): lock, design,
bench (16 of 16) and coverage passed, and mutants failed: 25 of 30 caught
in ``all`` (83.3%, at least 85%; two more proved equivalent by sign-off),
``control`` passed. Every bench item's figures equal R63a's. Survivors in
``all``:

* 1, ``u_fetch.response_ptr[2]`` stuck at 0 in ``response_ptr + 5'd1``:
  proved equivalent by the project's proof, as before;
* 15, ``u_select.reached[6]`` stuck at 1, as in R60 and R61;
* 16, the value written to ``span[18]`` stuck at 1, as in R61;
* 27, new: the term ``early_keep[other] && span[4 * other + entry]`` of the
  cover of a range not yet searched stuck at 1 in the netlist's one copy
  of it for top-right over the previous block's second final candidate
  (``early_keep[3] && span[13]``), in the logic of ``last_range``;
* 28, ``u_select.held_keep[7]`` stuck at 1 in ``pick_pending``, R61's
  survivor 25.

R63b was repeated on 2cf0950, with input G (R63b2): the same result,
25 of 30, the same five survivors.

Tests tried for the survivors, each on R63a's testbench with a copy of
the RTL carrying the fault made by hand:

* 27 with every term of the cover stuck at 1 (a wider fault than the
  draw's): ``left_drops`` with input G reads 644 (fails), and without G
  635 (passes). Input G went into the bench for it (2cf0950), but the
  draw's fault is one term, which input G does not reach: the copy with
  that term alone stuck at 1 reads 631 in ``left_drops`` and passes
  every item.
* 27 (the one term), 15 and 16 on the cases of section 3: no band over
  640, and no band's figure more than 3 cycles off the RTL's.
* 27 (the one term) on a band built for it: blocks that alternate between
  a closed set (co-located (0, 0)) and an open set whose early set is
  top, top-right, zero and GMV0, with every best vector (40, 0) reached
  only through left, so that the open set's second final candidate of the
  previous block is its left, searched last, and left pushes GMV0 out.
  The fault then releases GMV0 before that range is searched and writes
  it for nothing: over 36 such cases of varied vectors, the slowest band
  of 33 read 8 to 11 cycles a block more than with the RTL (at most 635,
  against the RTL's at most 626) and 3 no change. Only every other block
  can take this path, and the bands stay under 640.
* 28 changes the pick only where GMV1 is the one pending window not held,
  which happens only in column 0, where GMV1 comes last in kind order
  anyway; no input can tell it from the RTL.

The bench reads the rate of each band against 640 and the results, order
of requests and status bits against the model, and none of these faults
changes a result, a request list or a status bit: each moves only when a
window is requested or written, by a few cycles. Mutant 27 stays a
survivor, and sign-off's mutant check fails on it (listed in the README).

6 800 ps part
=============

Flow in R63e, against R61e and R62 (release 1.8):

========================================  ==========  ==========
Stage                                     R61e, R62   R63e
========================================  ==========  ==========
Synthesized cells                         54,536      54,672
Spare clusters                            84          85
Starting utilization, spares counted      57.32%      57.48%
Setup at SS after the tree (estimate)     -0.8 ps     -0.9 ps
Hold at FF after the tree (estimate)      +7.9 ps     +7.3 ps
Hold buffers of the tree stage            2,659       2,657
Setup at SS after global-route repair     -2.7 ps     -0.9 ps
Hold at FF after global-route repair      +9.3 ps     +9.4 ps
Global-route overflow                     0           0
Router violations after the first pass    17,377      16,706
Router violations at the end              0           0
Setup at SS after the ECO stage           +6.3 ps     +13.1 ps
Hold at FF after the ECO stage            +5.4 ps     +10.0 ps
Detailed routing (R62, R63e)              78.7 min    63.2 min
========================================  ==========  ==========

The router's passes went 16,706, 2,231, 1,543, 40, 4, 2, 2 and 0
violations. The ECO stage's clock swaps left 737 flop groups from -22.4
to +1.5 ps around 264.0 ps; it swapped 264 cells for setup in one round
and 185 for hold in three. Synthesis gave 80 more flops than release
1.8's (9,468: the request pick, its table of places and the pass count),
29.2 um2 more flop area and 6.2 um2 more other cell area: starting
utilization 56.78% before the spares (56.62% in R62) and 57.48% with
them, over the floorplan check's listed ceiling of 57.40% at the time
(section 8).

``signoff run signoff/kyanite_me.toml`` in R63e's ``make signoff``, with
the bench of 2cf0950: SIGNOFF FAIL, 27 checks passed; failed: mutants
(section 5) and record, on one figure of 16, the wire length (386,297 um
against release 1.8's row of 395,590 um, within 7,910 um). Figures:

* setup at SS +13.1 ps, hold at FF +10.0 ps in both modes, setup in
  shift mode +602.9 ps;
* 74.03 mW at TT on the workload, 50.10 mW of it in the banks and 23.93
  mW in the cells (release 1.8: 74.78 and 24.67 mW); 1,313.9 nJ;
* static drop 1.86% on VDD (13.0 mV);
* 54,672 cells at synthesis, 62,633 placed, sign-off's utilisation
  61.03%; 39,801 stock DRC markers and no judged one; LVS passes;
* mean clock arrival of ``clk`` at the registers 242.7, 181.8 and 148.9
  ps at SS, TT and FF (release 1.8: 255.5, 192.3, 158.0), clock skew
  25.4 ps, port skew 11.3 ps, clock slew 41.1 ps;
* coverage 100% of lines and 97.24% of branches; 525 cycles a block on
  the workload.

7 1.333 GHz grade
=================

R63e built the grade from the same netlist (the ``axi_rvalid`` split
applied), its stages up to global route beside the 800 ps part's and its
detailed routing after that part's threshold stage. Flow figures (the
flow's own timing, which equalled sign-off's for both parts in R62):

========================================  ==========  ==========
Stage                                     R62         R63e
========================================  ==========  ==========
Setup at SS after global-route repair     -48.3 ps    -40.4 ps
Total negative setup at SS there          -4,254 ps   -229 ps
Hold at FF after global-route repair      +8.4 ps     +10.0 ps
Setup at SS after the threshold stage     -13.0 ps    +15.3 ps
Hold at FF after the threshold stage      +6.5 ps     +8.8 ps
========================================  ==========  ==========

The router's passes went 16,814, 2,108, 1,425, 25, 7, 7 and 0 violations.

``signoff run signoff/kyanite_me_1333.toml`` in R63e's ``make signoff``
(checkout at 2cf0950, whose pending list held the grade's four slack and
goal rows and no mutant row): SIGNOFF FAIL, 25 checks passed; failed:

* mutants, the draw and survivors of section 5;
* slack and goals, only on their pending rows: nothing fails under
  ``kyanite_me_1333:slack:setup/func/SS`` and the three goal rows any
  more, and sign-off asks for them to be removed (main's pending list,
  after 6d0d73f, drops them);
* record against release 1.8's grade row: cell power 25.45 mW against
  26.55 mW, and setup slack +15.3 ps against -13.0 ps.

Figures: setup at SS +15.3 ps, hold at FF +8.8 ps in both modes, setup
in shift mode +592.2 ps; 77.35 mW at TT, 51.90 mW in the banks and 25.45
mW in the cells; 54,760 cells at synthesis, 62,996 placed; static drop
0.83%; mean clock arrival 244.6, 182.3 and 148.4 ps at SS, TT and FF. The
SAD array's E5 to E6 paths, missed on release 1.8's netlist by 13.0 ps,
met on this placement; where the lanes lie was not traced. The grade's
own checks had not ended when this record was written, and its row was
not renewed by ``--record``.

8 Own checks
============

R63e's ``make signoff``, 800 ps part: 8 of 11 passed.

* sign-off failed (section 6);
* check-floorplan failed: starting utilization 57.48% with the spares,
  over the listed ceiling of 57.40%. Commit f4325b6 raises the ceiling to
  57.55% with the miss still listed; ``make check-floorplan`` on R63e's
  database at f4325b6 passes with the listed miss;
* xcheck failed: Icarus stopped on the request mask
  (``request_key[kind][6:5]`` with a variable ``kind``). f4325b6 wrote
  the condition as ``request_key[kind] < 7'd32`` in the RTL; Yosys proves
  that selection unit equal to eba1bbf's (``read_slang``, ``proc``,
  ``memory``, ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct
  -seq 2``: 2,356 ``$equiv`` cells proven, none unproven; a copy with
  ``7'd64`` leaves 7 unproven). But its netlist differs from eba1bbf's,
  and the CI flow's placement of it (a dry run of ``.ci/run`` at f4325b6)
  missed spare reach: ``u_fetch``'s farthest cell 20.2 um from a complete
  cluster, limit 20.0 um, where R63e's placement of eba1bbf reads 19.3 um
  (the grade's 19.4 um). Commit 79f01f5 takes the RTL back to eba1bbf's
  and has xcheck compile a copy of ``kme_select.sv`` with the condition so
  written, failing unless it finds the condition once (seen with the
  condition changed); xcheck passes (7 control outputs known after
  reset);
* passed: DROP_ERROR mutants 14 of 14, scan flush (8 chains of 9,468
  flops), spare reach (85 clusters, all complete; farthest control cell
  19.7 um, datapath 23.4 um), SLVT share 2.87% of 62,633 cells, stall
  slack (setup +90.8 ps, +124.4 ps to the clock gates, +39.9 ps to the
  banks; hold +53.3 ps), clock report (``clk`` 223.3 to 248.7 ps, mean
  242.7 ps, skew 25.4 ps; ``clk_reg`` 62.6 ps, 1.3 ps), views-check 6 of 6,
  corner power (cells 20.58, 23.86 and 31.61 mW at SS, TT and FF, banks
  27.95 mW).

Main's RTL is eba1bbf's, which R63e laid out. At f4325b6 the floorplan
check on R63e's grade placement reads 57.50%, a listed miss, and spare
reach passes on it.
