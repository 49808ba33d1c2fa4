===========================
Kyanite-ME design review
===========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. Every finding, its fix in the Kyanite-ME
specification and the test or run that covers it are listed in Table 1. Model
tests are named as unittest names of ``model/test_kme_model.py``.

Table 1. Findings

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Block x has co-located (0,0), top (16,0), top-right (32,0), GMV0 (0,16)
       and left (-16,0). Writing the early set and then left takes 642 cycles,
       and 665 with two displaced windows.
     - Serious
     - Only final-set windows are written. Co-located and projected windows
       are prefetched, other early-set beats are held and then written or
       dropped. Budget 620 (636).
     - ``test=left_displace``, and ``bench_cycles_per_block`` of
       ``test=workload``
   * - 2
     - Band 0 of frame n+1 starts loading during block 239 of band 134, and
       the single shadow set gives block 239 the new REF_BASE, GMV0 and GMV1.
     - Serious
     - Two shadow sets. The seed set is taken at a band's first seed and the
       search set from it when block 0 is selected.
     - ``test=regs_next_frame``,
       ``EngineTest.test_shadow_set_taken_at_first_seed``
   * - 3
     - An object moving right 16 px a frame (stored (-64,0), factor 256)
       lands one block to the left.
     - Serious
     - Landing at ``(64 sx + 32 - u) >>> 6`` with u scaled by LAND_SCALE.
       The SCALE product stays the candidate.
     - ``test=projection``,
       ``ProjectionTest.test_motion_right_lands_right``,
       ``test_motion_left_lands_left``, ``test_motion_up_lands_above``,
       ``test_motion_down_lands_below``,
       ``test_land_scale_differs_from_scale``, ``test_land_scale_half``
   * - 4
     - At W = 240 top-right of block 239 reads the unwritten column 240. At
       W = 256 the column address wraps to 0. A landing at column -1 passes
       "below W" and is written at column 255.
     - Serious
     - Top-right of column W-1 is absent. Landing columns are compared in
       full signed width with 0 <= column < W. Columns without a neighbour
       record are absent.
     - ``test=edges_w256``, ``test=edges_small``,
       ``SelectionTest.test_top_right_absent_at_w240``,
       ``test_no_wrap_at_w256``,
       ``ProjectionTest.test_landing_at_minus_one_dropped``,
       ``test_landing_at_width_dropped``
   * - 5
     - A core reset with 30 reads outstanding. The interconnect then returns
       30 old beats and every later row is 30 beats off, or the channel
       blocks.
     - Serious
     - ``rst_n`` is the AXI port's reset, and the interconnect is reset with
       it. A core-only reset follows CTRL.HALT and STATUS.IDLE.
     - ``test=reset_core``
   * - 6
     - A read is acknowledged and ``reg_req`` is still high at ``rst_n``. The
       core repeats the read after the reset and returns the reset value.
     - Serious
     - The core half of the handshake is reset by ``rst_reg_n`` through a
       synchronizer. An acknowledged access stays acknowledged and a pending
       one is performed once after the reset.
     - ``test=reset_core``, ``test=reset_reg``
   * - 7
     - Current banks and a field bank on the 103 um west edge cover 85 um,
       leaving 17.8 um for 198 pins that need 19 um.
     - Serious
     - Field banks on the south edge, at least 40 um of the west edge kept
       free, reference banks about 20 um below the north edge.
     - First floorplan run (pin placement), floorplan check script (pin
       sides)
   * - 8
     - Swapping 7,000 flops to SDFHx1 after the floorplan adds about
       510 um2 and takes utilization from 56% to 59%. The 165 x 103 um
       outline is 63% used.
     - Serious
     - Starting utilization counts every flop as SDFHx1. Estimate
       174 x 109 um, fixed from the trial area at RTL freeze.
     - Trial synthesis area, floorplan check script (utilization)
   * - 9
     - Window rows at the right or bottom edge request 32-byte words wholly
       outside the picture, which a protected buffer answers with an error.
     - Minor
     - Only words that hold window pixels are requested.
     - ``test=edges_small``, ``SearchTest.test_window_words``
   * - 10
     - A band without ``seed_last``, or with fewer neighbour records than W,
       leaves columns unwritten.
     - Minor
     - A count of neighbour records marks the valid columns. The band closes
       only at ``seed_last``.
     - ``test=short_band``,
       ``SelectionTest.test_absent_columns_of_short_band``
   * - 11
     - The pin counts of the plan are off by one or two.
     - Minor
     - North 308, west 198, east 66, south 96.
     - First floorplan run, floorplan check script (pin sides)
   * - 12
     - The stall has about 500 ps to the clock gates, whose clocks arrive
       about 100 ps early, against 450 ps planned.
     - Minor
     - Flag registers replicated for each lane and control group and kept
       apart in synthesis.
     - Stall fanout slack report at every placement, ``test=stalls``
   * - 13
     - The changeover takes at least 11 cycles (E0 to R3 and selection).
     - Minor
     - Budget table corrected.
     - ``bench_cycles_per_block`` of ``test=workload``

2 Checked and found sound
=========================

The reviewers also checked these points and found no fault: the macro area
(4,936 um2), SRAM clock to output (218 ps, 240 ps derated), four cycles from
read to difference, the E1 skid on single, back-to-back and alternating
stalls, the window width at LANES 6, 8 and 10, slot addressing, the 16-bit
SAD bound (65,280), the overlap rule, the tie-break as a total order,
collision results that do not depend on record order, the AXI load (about
29%), the tracks of the reference-bank channel, and 1.95 million blocks a
second against the 1.94 million needed.

3 Second review
===============

A second review of the plan, made once the RTL was written, worked five more
cases through it. Each case was then run as a test on the design, with its
cycle counts reworked for LANES 9. The cases that held for the plan are listed
in Table 2, in the form of Table 1.

Table 2. Findings of the second review

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Block x-1 waits for current rows, or the output queue is full and the
       pipeline frozen, while block x's early-set beats are held for x-1's
       result. The host has stopped the streams and sets CTRL.HALT, which
       only stops new requests. The held beats are never accepted, so
       STATUS.IDLE never rises and the core cannot be reset safely.
     - Serious
     - While HALT is set the fetcher accepts and discards every held beat.
       The final set of a block whose beats were dropped requests its kept
       windows again with left, so clearing HALT loses nothing.
     - ``test=reset_core`` (streams stopped with a beat held, HALT, IDLE,
       resume, then HALT, IDLE and core reset)
   * - 15
     - The plan holds read data only in a ``clk_reg`` register, loaded from
       the live read multiplexer one or two port cycles after the core
       raises the acknowledge. A counter stepping from 0x00FF to 0x0100 can
       be read as 0x01FF or 0x0000, and a core reset in that time can replace
       the data of an acknowledged read.
     - Serious
     - None needed. The design captures read data in a ``clk`` register when
       the access is performed and holds it until the request falls. Its
       reset is the handshake's, not ``rst_n``. An assertion now checks that
       it holds while acknowledged, and both specifications say where read
       data is held.
     - Assertion ``a_read_data_held`` of ``kme_reg_bridge`` in every run,
       ``test=reset_reg`` (core reset in each phase of a read)
   * - 16
     - Block x has co-located (40,0), no projected, left (12,12), top and
       top-right (6,6), zero, GMV0 (12,0) and GMV1 (0,12). Top drops
       top-right, zero and both GMVs, so the early set is {co-located, top}.
       Left drops top, and the final set {co-located, left, zero, GMV0}
       requests three windows after x-1's result. At LANES 9 with 200 cycles
       of read latency such a block takes 711 cycles, and a band of them
       650 a block.
     - Serious
     - The reserve, every other candidate clear of a kept co-located or
       projected one, is requested and held with the early set, and held
       windows get their slots at the final set. Only left is requested
       late. Such a block takes 628 cycles and the band 611 a block.
     - ``test=left_displace`` (fails over 640 cycles a block in any band),
       ``SelectionTest.test_reserve_when_left_drops_early_windows``,
       ``test_final_set_within_early_set_and_reserve``
   * - 17
     - At W = 20 the last block of a frame adds its left window, 46 requests
       that the interconnect takes one in two cycles. The next frame's first
       band has no top vectors to wait for, and its block 0 copies the new
       REF_BASE into the search set while 19 of those requests remain.
       A fetcher that read the search set would send them to the wrong frame.
     - Serious
     - None needed. Selection passes each window's address to the fetcher
       with the window, and block 0 is selected only after the previous
       block's windows are passed on. The interface specification now says
       so.
     - ``test=regs_next_frame`` (W = 20, half the requests refused, 19
       requests of the last block left when the search set is copied)
   * - 18
     - The plan gives port delays without a clock reference. Against the
       edge at the ``clk`` pin, 300 ps of insertion, the 440 ps AXI output
       delay and 27 ps of uncertainty leave 33 ps of the 800 ps for the
       flop and its output buffer, and inputs with no minimum delay need
       about 300 ps of hold delay. Against an equally late external clock
       the block signs off, but the chip works only if it clocks its
       neighbouring registers that late, which the plan never told
       integration.
     - Moderate
     - The constraints already count every port delay from the mean clock
       arrival at the block's registers at each corner. The interface
       specification now states that reference, gives the routed block's
       mean arrival at SS and FF, and makes matching it a condition of
       integration.
     - Sign-off ``clocks`` (registers at ports near their mean arrival) and
       ``sdc`` (port budgets), run R12

4 Findings after RTL freeze
===========================

Cases found after the RTL freeze are run as tests on the design first, and
an RTL change is made only for a test that fails. They are listed in
Table 3, in the form of Table 1.

Table 3. Findings after RTL freeze

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The first inter frame after an intra frame, or a scene cut, has no
       co-located or projected candidate, and every block searches four
       windows from left, top, top-right, zero, GMV0 and GMV1. All early
       windows of such a block are held until its final set, so the array
       waits up to the first kept window, behind top when left drops it.
       At LANES 9 with 200 cycles of read latency a block takes up to 699
       cycles and the slowest band 676 a block (run R14).
     - Serious
     - A block without a co-located or projected window writes its early
       windows into free slots as they arrive and holds only the first of
       them, the last of a full early set and the reserve, requested after
       the written ones. Left and the added windows take the free slots at
       the final set. A block takes 627 or 628 cycles, or 650 when left drops
       a written window, and the slowest band 634 a block (R14). The
       written windows are now those whose range no vector in the ranges of
       the previous block's local candidates overlaps (specification,
       section 4.3), since left dropped the written ones in every block of
       ``test=left_drops`` (686 cycles a block, R56a; 625 after, and
       ``test=no_temporal`` 636, R56b). An open set now writes an early
       window only once the previous block's search so far shows that
       left cannot drop it (interface specification, section 5.2), since
       left still dropped them where the previous block's best lay in the
       range of its zero or GMV0 candidate (``test=left_drops`` input C,
       671 cycles a block, R60a; 629 after, R60b).
     - ``test=no_temporal`` and ``test=left_drops`` (each fails over 640
       cycles a block in any band), ``test=left_displace`` (slot release, second pass at 600 cycles of
       read latency, R21)

5 Review of the power changes
=============================

The changes of release 1.2 (the E3 copy for each group of three lanes and
the new clock gates, section 4.1 of the specification and run R30) were
reviewed by a reviewer who had no part in them and had the requirements,
the specification and the RTL change. The findings are listed in Table 4,
in the form of Table 1.

Table 4. Findings of the power change review

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The requirements accept LANES 6 to 10, and the first version of the
       E3 groups elaborated only for a multiple of three. At LANES 8, the
       module's default, elaboration stopped on its own check.
     - Medium
     - The last group holds the lanes left over (commit cc96ec8). The
       design's LANES stays 9.
     - Elaboration at LANES 6 to 10 (Yosys ``read_slang``), and the
       testbench at LANES 9. The groups were compared lane by lane with the
       array of release 1.1 only in the reviewer's scratch simulation.
   * - 21
     - The floorplan check failed outside 56% plus or minus one point. The
       outline was fixed at RTL freeze, and the smaller netlist of release
       1.2 fills it to about 54%, so the check was changed in the same
       series to hold the frozen outline and fail above 57%.
     - Medium
     - The change is kept and stated in the specification (section 6.1) and
       the README: the outline stays as frozen, and the 56% stands for the
       netlist at freeze (56.02%, R10). The die area is held by the locked
       limits.
     - ``make check-floorplan`` on the rebuild; it still fails on a netlist
       with the SAD array counted twice
   * - 22
     - The gate of an E3 group took the stall copy of the group's first
       lane, and that copy then drove the E3 gate copies of three lanes.
     - Low
     - Each group's gate takes the copy of its middle lane (cc96ec8),
       stated in section 4.2.
     - ``make stall-slack`` on the rebuild, ``test=stalls``
   * - 23
     - The specification's counts of flops and clock gates, and the
       integration notes, still gave release 1.1's figures.
     - Low
     - Updated from the rebuild.
     - Review of the documents
   * - 24
     - RTL changed after the signed-off release with no run of its own.
     - Medium
     - The block is rebuilt with ``make signoff`` from a clean checkout
       before release 1.2 is named, and release 1.1 stays the signed-off
       design until then.
     - The rebuild's run record

6 Review of the spare cell and decap plan
=========================================

The plan for release 1.3 (sections 6.5 and 6.6 of the specification) and
the stages and checks that carry it out were reviewed by a reviewer who had
no part in them and had the requirements, the specification and the
scripts, before the rebuild. The reviewer ran the stages' trial outputs on
release 1.2's databases through the placement, floorplan and reach checks.
The findings are listed in Table 5, in the form of Table 1.

Table 5. Findings of the spare cell and decap review

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - Each spare flop's clock is tied low, so ``check_setup`` lists 57
       unclocked register pins, and the placement check of CI failed on
       them.
     - Serious
     - The placement check accepts exactly the clock pins of spare flops
       that are on their cluster's tie net, and fails unless every spare
       flop is counted (commit d40542d). Section 6.5 says so.
     - ``make check-place`` in CI; it prints the count of tied spare clocks
   * - 26
     - The reach check counted a cluster only while every input of every
       cell was tied, so one used inverter took the whole cluster away.
       Leaving out any one cluster failed the check in 22 of 57 cases
       (u_project's farthest cell 43.1 um from the next cluster).
     - Serious
     - A cluster counts as complete while it holds an unused cell of every
       kind, and as intact while no cell is lost or changed (d40542d). The
       reach is stated as a figure of the unused plan. A fix that uses a
       kind of which a cluster holds one cell still leaves its neighbours
       farther from a complete cluster, which is listed.
     - ``make spare-reach`` on the rebuild, and its failing case with
       clusters left out
   * - 27
     - The decap stage kept one row segment for each row height, and the
       banks cut 335 of 442 rows. The west segments, with 7,959 SAD array
       cells and the west bank edges, got no decap, and the stage's figure
       of room beside the flops was wrong (95th percentile 20 um, against
       0 um measured over every segment).
     - Medium
     - Rows are taken segment by segment and spans clipped to each
       (d40542d). The report gives the number of segments.
     - The decap stage's report on the rebuild
   * - 28
     - The plan stitched a used spare flop between any two neighbours of the
       nearest chain, but chains are ordered by clock leaf because a link
       between leaves needs a hold buffer, which a metal fix cannot add.
     - Medium
     - The flop joins the chain next to a flop of its own leaf, or where the
       chain passes from one leaf to another (section 6.5).
     - Shift-mode hold at FF of the new links, in a fix's record
   * - 29
     - The decap stage matched tree buffers by the start of the full name,
       and missed 246 of the 2,874 clock drivers, which are named inside
       modules, 78 of them in the SAD array.
     - Low
     - Clock cells are the gates, the cells that drive clock nets and the
       tree buffers by the last part of their name (d40542d).
     - The decap stage's report (2,874 clock cells on release 1.2's tree)
   * - 30
     - The decap estimate gave no droop and no corner, so it could neither
       pass nor fail, and it used TT although FF draws 33% more.
     - Low
     - The estimate is made at FF with a droop of 5% of VDD, and is stated
       as an estimate that sets no pass or fail, since no dynamic analysis
       backs a limit (section 6.6).
     - The rebuild's record
   * - 31
     - The plan's wording differed from the scripts: the spare flop was said
       to be kept by a name rule that only the ECO stage applies, the bank
       rule named supply pins where the script takes the outline, and the
       scan flush and floorplan checks took different definitions of an
       unused spare flop.
     - Low
     - The wording follows the scripts, and both checks take a spare flop
       as unused only while every input is on its tie net (d40542d).
     - Review of the documents

7 Review of the STATUS.DROP_ERROR change and the metal-only ECO
================================================================

The change of release 1.4 (STATUS.DROP_ERROR in the RTL, the reference
model, the drop_error case and bench item, its proof and the interface
specification, commit 47e1fe6) and the metal-only procedure of section 6.5
of the specification, with ``flow/metal_eco.tcl``, the delta, the mapping
scripts, ``eco/eco.mk`` and the sign-off configuration, were reviewed
against the requirements and both specifications. The bench runs of
sign-off, ``tb/formal/drop_error_proof.sh``, the model's unit tests and
``model/gen_cases.py`` were run on the checkout, and the delta was compared
with the patched units in Yosys. The reports of the stage's first trial on
release 1.3's database were read, and ``scripts/spare_reach.tcl`` and the
timing section of the stage were run on that trial's database. The
findings are listed in Table 6, in the form of Table 1.

Table 6. Findings of the DROP_ERROR and metal ECO review

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - The requirements keep a frozen design's RTL and scripts as they are
       and carry an ECO's RTL and test changes as a patch in ``eco/`` that
       make applies to a copy, under a sign-off configuration of the ECO's
       own. Here the RTL, testbench, model and cases of record carry
       DROP_ERROR (47e1fe6), make reverses ``eco/drop_error.patch`` to
       rebuild the base, the synthesis recipe and FINAL_DB of the Makefile
       follow the ECO, and ``signoff/kyanite_me.toml`` became the ECO's
       configuration. Release 1.3 can no longer be signed off from the
       checkout.
     - Serious
     - Not taken for release 1.4, whose plan made DROP_ERROR part of the
       RTL of record and signed the layout off with
       signoff/kyanite_me.toml and a [frozen] table against a base rebuilt
       from the reversed patch; the README listed it. Done for release
       1.4.1 in 8c081f5: rtl, tb, model, tests, sim, constraints,
       design.json and signoff/kyanite_me.toml equal df4cb6d's, and make
       builds and signs off release 1.3's database as R35 did. Every
       DROP_ERROR change is eco/drop_error/drop_error.patch, which make
       applies to a copy in build/eco/drop_error; the metal-only stage and
       its scripts are in eco/; signoff/kyanite_me_drop_error.toml holds
       the [frozen] table on the frozen database, the release margins as
       goals, and rebuilt checks against release 1.3's base digest and
       release 1.4's all-layer digest, each with a fault.
     - The rebuilt and frozen checks of R40 (release 1.4); make signoff
       from a clean checkout of one commit, both configurations (R43,
       release 1.4.1, with --release on both)
   * - 33
     - The configuration takes its synthesized netlist from ``build/eco``,
       which only ``make eco-synth`` writes, and neither ``make signoff``
       nor any of its prerequisites (views, gds, metal-eco, base-digest)
       calls that target. From a clean checkout the equiv check, and every
       check that reads the netlist, finds no file and fails.
     - Serious
     - Done in bccfb4e: make signoff also depends on eco-synth.
     - make signoff from a clean checkout with build/ empty (R40)
   * - 34
     - ``make signoff`` now runs spare-reach on FINAL_DB, the ECO's
       database. On the trial's database it failed 8 items: 55 of 59
       clusters complete (18, 22, 26 and 31 left incomplete),
       ``u_reg_bridge`` 30.5 um from a complete cluster at the farthest and
       28.2 um at the 95th percentile against 20 and 14 um, ``u_regs``
       22.3 um, ``u_select`` 27.4 um, and the 95th percentiles of
       ``u_fetch``, ``u_project`` and the bank group over their limits.
       Section 6.5 states the reach as a figure of the unused plan, so
       every metal fix fails the own checks.
     - Serious
     - Done differently in bccfb4e. The stage takes the last free cell of
       a kind from a cluster only where the reach of Table 6.5.2 still
       holds without that cluster, and a spare that empties a cluster
       costs 30 um of route. spare-reach stays on the ECO's database, with
       its targets unchanged. R39 took 23 spares from 8 clusters and
       emptied two (25 and 27), and the reach held. Section 6.5 says so.
     - spare-reach on the ECO's database (R39, R40)
   * - 35
     - STATUS.IDLE rises at the edge that accepts the last beat,
       DROP_ERROR two edges later and READ_ERROR three edges after the last
       beat of its row. Under HALT the last beat is often a discarded held
       beat. A STATUS read performed one or two edges after it returns IDLE
       1 with DROP_ERROR 0, and software that follows section 7.1 of the
       interface specification (HALT, wait for IDLE, core reset) clears the
       bit unseen.
     - Medium
     - Interface specification, section 5.4: the read that first returns
       IDLE 1 may not yet show the error bits of the last beats, and any
       later read does. Section 7.1: STATUS is read once more before
       ``rst_n``. Section 5.3 gives READ_ERROR's edge as it gives
       DROP_ERROR's.
     - Interface specification, sections 5.3, 5.4 and 7.1. The
       ``test=read_error +then=drop_error`` run reads STATUS again after the
       IDLE poll under HALT and holds both error bits to the beats accepted
       before the read
   * - 36
     - Every error word of the drop_error case is read by windows of one
       class only, so three outcomes of section 5.3 are never run: a beat
       that HALT discards in a window that the final set keeps (DROP_ERROR,
       then READ_ERROR and bit 62 from the new request), a word read by a
       kept and a dropped window (both bits), and an open set's written
       window that the final set drops (READ_ERROR without bit 62). The two
       error beats that HALT discarded belonged to windows that the final
       set drops, and the one block that requested kept windows again had
       no error word. The testbench could not judge the last two cases,
       since it takes a word as dropped only when every read of it is, and
       compares READ_ERROR with the result flags.
     - Medium
     - ``model/gen_cases.py``: in band 1, a word in every block read only
       by a held window that the final set keeps, a word shared by a kept
       and a dropped window, and an open-set block that drops a written
       window with an error word. ``tb/kyanite_me_tb.sv``: each beat takes
       the class of its request, and the expected READ_ERROR comes from the
       model's STATUS reads.
     - ``test=read_error +then=drop_error`` with the drop_error case. Band
       1 has a kept held error word in each of blocks 9 to 15, and the HALT
       discarded 2 of them (DROP_ERROR) before the block requested the
       window again (READ_ERROR, bit 62). Band 3 has a word of a kept and a
       dropped window (STATUS 0x7, bit 62 on blocks 27 to 29). A copy of
       ``kme_fetch`` that sets DROP_ERROR for kept windows failed the run.
       The open set's written window that the final set drops has no word
       of its own in this frame and is not run
   * - 37
     - The route may rip up released wires anywhere. In the first trial it
       rerouted clock nets and moved the bank clocks, and hold at FF fell
       from +8.0 ps to +6.8 ps on a current-bank write path
       (``u_cur_intake/cur_bank_wdata[101]`` to ``u_cur_bank_1``), with 106
       endpoints within 10 ps against 91. Nothing in the stage bounds this.
       The stage now lifts the double-spacing rule of the tree's root nets
       for the whole route. A root net that the router still rips up is
       laid at the default spacing and breaks the rule once it is set
       again, which neither the stage nor sign-off's routing check (the
       technology LEF's rules) would see.
     - Medium
     - Done in bccfb4e. For the route the rule is lifted from the 31 clock
       nets and given to the rewired nets, so that they keep the double
       spacing from the clock nets, and it is set back afterwards. The
       stage then stops when a clock net that it did not rewire or a ruled
       net changed its wire, or when a rerouted shape stands within the
       double spacing of a ruled net. R39's first route without the second
       step laid two fetch nets 32 nm from an M6 trunk of
       clknet_1_1_0_clk, which this check stopped. Hold and setup of the
       new paths are reported by the stage, and sign-off judges the
       release's targets.
     - The stage's ruled_spacing report (R39, R40), and its stop on R39's
       first route
   * - 38
     - The integration notes (section 6.1, Table 11) give chains 0 to 5 as
       1,291 inverting flops and 9,069 flops in all. The trial stitched a
       spare flop into each of chains 3 and 4, which then hold 1,292 flops
       and no longer invert (9,071 flops). A tester set up from the notes
       expects the complement on those chains.
     - Medium
     - Done: Table 11 of the integration notes gives release 1.4's chains
       from the stage's scan report.
     - scan-flush on the ECO's database (R40)
   * - 39
     - Section 5.3 of the interface specification says that a written
       error beat sets bit 62 of its block's result. An open set's window
       that is written and then dropped sets READ_ERROR, but its slot is
       cleared and no result carries bit 62, as in the model. The list of
       the bit that each beat sets leaves out the window of left and the
       windows requested again after HALT. A block whose held windows are
       queued partly before and partly after HALT is cleared has the later
       ones discarded by its final set whatever it keeps (``decide_keep``
       is 0 while ``held_dropped`` is set), which no item describes. Table
       8 does not say which cycles "in one cycle" means for a beat and a
       write.
     - Minor
     - Section 5.3: bit 62 is set when the flagged window is searched. The
       first item adds left and the windows requested again, and the third
       covers every held beat of a block whose held beats HALT dropped.
       Table 8: a clear performed at or before the second edge after the
       beat is accepted leaves the bit set, and a row for HALT cleared while
       a block's held windows are still queued.
     - Interface specification, section 5.3 and Table 8. Model unit test
       of a word read by a kept and a dropped window
   * - 40
     - On the trial the stage stopped with a Tcl error in its table of
       spare flops, after writing its database, so ``make metal-eco`` has
       not yet run to its end. Run here on the trial's database, the table
       as it now stands prints every slack 10\ :sup:`12` times too large
       (357602174428907.8 for the D input of ``u_drop_error``, 357.6 ps in
       the path report), because the slack of ``find_timing_paths`` is
       already in ps and ``sta::time_sta_ui`` scales it again. It also
       leaves out the link into the spare's own scan input (+24.9 and
       +22.0 ps of hold at FF on the trial).
     - Minor
     - Done in bccfb4e: the slack is taken as read, and the table has a
       column for the spare's own scan input. make metal-eco ran to its
       end in R39.
     - The stage's flops report against its path reports (R39, R40)
   * - 41
     - The 10 um charge for the last free cell of a kind is made whether
       or not its cluster is still complete, so it does not gather a fix.
       The trial took 23 spares from 8 clusters and left 4 incomplete: the
       flop clusters 22 and 31, cluster 18 (its OAI21 and both NOR2 and
       INV) and cluster 26 (both NOR2). The stage also ignores the value of
       ``eco_clock`` and always takes the nearest ungated leaf of ``clk``,
       so a register that needs a gated leaf or ``clk_reg`` would be
       connected wrongly without an error.
     - Minor
     - Done in bccfb4e: only a spare that empties a complete cluster is
       charged, and the stage stops on any eco_clock other than ungated.
       Section 6.5 says so.
     - The stage's spares report and spare-reach (R39, R40)
   * - 42
     - No run record says on which database the committed
       ``eco/release_1_3_base.digest`` was computed, although
       ``eco/eco.mk`` and the configuration call it R35's, so the rebuilt
       check may compare one rebuild with another. The trial was routed on
       four threads, while make runs the stage on eight, so its figures are
       not the ones that make gives. The banner of ``eco/drop_error.patch``
       names ``trial.patch``.
     - Minor
     - Done: the digest was taken from R35's database and equals that of
       R37's rebuild (R39's record). The release figures come from make at
       the flow's thread count (R40). The banner is corrected.
     - R39's record, the rebuilt check of R40

8 Review of the 1.333 GHz grade
===============================

The plan of the grade ``kyanite_me_1333`` (specification, section 9) was
reviewed against the budgets before it was built: the port budgets at
750 ps against the paths of release 1.3's routed databases, the static
drop against the chip's share, the slack of release 1.3's endpoints, and
the clock tree against the port budgets. The findings are listed in
Table 7, in the form of Table 1.

Table 7. Findings of the grade review

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - The AXI read inputs do not fit in the 310 ps left inside at 750 ps.
       ``axi_rvalid`` to the fetch unit's beat slot (R33's worst path)
       arrives at 261.3 + 440 + 265.9 = 967.2 ps against 929.2 ps
       required, -38 ps, while the plan named projection as the only
       limit.
     - Serious
     - The AXI inputs are a group of their own. Every cell of the path
       was SLVT already in the trial, where 40 ps went in the wire from
       the pin to the response counters under the banks (R44). Moving
       that logic under the north pins and SLVT flops left it 25.5 ps
       short (R49), with five levels of logic behind the port. The
       grade's netlist splits the logic behind ``axi_rvalid`` by its
       value (``flow/grade_rvalid_split.py``): two copies of the cone,
       for the input low and high, and one gate on each output that
       picks one, proved equal to the cone. The move is dropped.
     - R50's trial and the split's miter, seen to fail on a swapped gate;
       R52: setup at SS +15.5 ps, the AXI response group at +39.1 ps or more;
       R55 (release run): setup at SS +16.7 ps;
       sign-off's equiv and rtl checks on the grade's netlist
   * - 44
     - The static drop was compared with the whole 3% and not with the
       block's share. At 81 mW the block's 13.0 mV and the chip's 8.0 mV
       both scale by 1.11, and 14.4 + 8.9 = 23.3 mV is 3.33% on VDD; VSS
       reads 10.4 + 12.9 = 23.3 mV.
     - Serious
     - The grade's own drop is held to about 12.1 mV (VDD) and 8.1 mV
       (VSS) at its power, by M8 straps every 7.2 um and bank straps
       every 2.7 um with the M9 supply pins unchanged
       (``flow/pdn.tcl``). Where it misses, the integration notes give
       the grade's split and the chip grid that it needs.
     - The grade's ``ir`` check and figures (R52 and R55: 5.80 mV VDD, 5.14 mV VSS
       at 75.2 mW) beside the split (integration notes, section 9.4), and
       the grid estimates of R44
   * - 45
     - The plan rested on one path. Release 1.3's ECO lifted endpoints to
       about +12 ps at 800 ps, the worst path moved between selection, a
       lane, AXI and projection across runs, and R27's lane E4 to E5 path
       would be -42 ps at 750 ps.
     - Serious
     - Every endpoint within +62 ps at 800 ps on release 1.3's routed
       database is counted by unit and register group before the build
       (``make slack-count``): 413 endpoints, of which selection 187 and
       projection 129. Each group's means are written in the trial
       record.
     - R44's slack count (``runs/r44_slack_count.txt``) and trial record
   * - 46
     - Cutting the tree's uncommon insertion moves the ports' reference
       edge. 100 ps less insertion on each side moves the mean arrival
       from 241.0 to about 141 ps at SS, so a chip tree built for release
       1.3 cuts the AXI window from 440 to 340 ps, and outputs change
       about 60 ps early at FF.
     - Serious
     - The grade builds release 1.3's tree, and its threshold stage takes
       the tree's top buffers one threshold slower until the mean arrival
       at SS is within 2 ps of release 1.3's. ``make
       clock-arrival-match`` fails where any clock's mean at SS, TT or FF
       moves by more than 5 ps. The tree with less uncommon insertion was
       not built (specification, section 9.3).
     - ``make clock-arrival-match``: failed on R48 (-7.8 ps at SS),
       passed on R49 (within 2.3 ps), R52 and R55 (within 3.8 ps)
   * - 47
     - The grade's hold repair puts a buffer on each of the projected
       bank's write data nets at the bank's pins, in the bank's module,
       where release 1.3's ``u_project`` inverters alone drive them. 17
       of them stood 20.3 to 22.5 um from a spare cluster, and the banks'
       group reached a 95th percentile of 21.7 um against the spare
       plan's 20 um (R51, R52), so a metal-only fix at those pins would
       have no complete cluster in reach.
     - Moderate
     - After each hold repair the grade moves every hold buffer that
       drives a macro pin toward its nearest spare cluster until it is
       15 um from it, and then legalizes (``flow/hold_reach.tcl``). The
       spare plan and the check are release 1.3's.
     - ``make spare-reach`` on the grade's database: failed on R51 and
       R52 (21.7 um), passed on R54 and R55 (17.1 um)
