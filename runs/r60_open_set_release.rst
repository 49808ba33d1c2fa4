=====================================================================
R60 Open sets: release of early windows on the previous block's search
=====================================================================

1 Runs
======

* R60a: ``signoff run signoff/kyanite_me.toml --only design,bench -j 8`` on
  release 1.7's RTL (fbc641b) with the case ``left_drops`` extended by
  input C (commit bf1dfc8): three bands whose tops are (0, 12) pixels, with
  GMV0 (30, 0) and GMV1 (-30, 0), whose blocks are displaced by 30 pixels
  in even columns and not in odd ones, so that each block's best lies in
  the range of the previous block's zero or GMV0 candidate.
* R60b: the bench, coverage and mutants of ``signoff run
  signoff/kyanite_me.toml --only lock,design,bench,mutants,coverage -j 8``
  as ``make ci`` runs them on a clean clone of commit 2a4ae57 (the RTL of
  the change), with ``HOME`` empty.
* Trials between the two, on copies of the testbench built by hand with a
  monitor of the selection unit's releases, the sequencer's candidate
  starts and the fetcher's slot drops (not part of the project), each
  running ``no_temporal``, ``left_drops``, ``workload``,
  ``left_displace``, ``edges_small``, ``projection``,
  ``regs_next_frame``, ``short_band`` and ``edges_w256``. They read the
  causes given in section 3.

Reads have 200 cycles of latency in every figure below. LANES 6 was not
run, and no layout was built from the new RTL.

2 Results
=========

R60a::

  FAIL  bench        15 of 16 items passed, 222 s
        fail run/test=no_temporal,then=left_drops: BENCH FAIL, after: ERROR cycle 338848: a band takes 671 cycles a block, over 640

R60b::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 209 s
  PASS  coverage     3 of 3 items passed, 210 s

No item takes more cycles a block than before but ``no_temporal``, one
more in its slowest band.

Cycles a block, from the result of column 0 of each band (average over
the run, slowest band):

=====================================  ==============  ==============
Item                                   R60a            R60b
=====================================  ==============  ==============
``workload``                           526, 584        525, 584
``no_temporal``                        594, 636        593, 637
``left_drops`` (inputs A, B and C)     584, 671        574, 629
``left_displace``                      556, 618        556, 618
``left_displace``, long latency        743, 836        730, 828
``edges_small``                        578, 662        578, 662
``row_past_height``                    380, 488        326, 398
``edges_w256``                         313, 313        300, 300
``projection``                         405, 468        400, 466
``regs_next_frame``                    338, 358        327, 346
``read_error``                         477, 532        475, 528
``reset_core``                         505, 696        505, 696
``stalls``                             654, 759        654, 759
``short_band``, paced                  695, 702        690, 702
=====================================  ==============  ==============

3 What limited the trials
=========================

The first form of the release, in kind order of request, left input C at
647 cycles a block: the previous block searched its windows by candidate
index, so its left, arriving last, was searched before a window filled
earlier, and its best, in the range of its GMV0 candidate, was found only
in its last search. The sequencer now searches in the order in which
windows become ready. A reserve window that left could bring back then
held the last window of each full set of input C; a reserve window
overlapped by an early window that left cannot drop (top-right equal to
top) no longer counts. With these, input C took 624 and ``no_temporal``
646: its blocks of smooth motion find their best in the previous block's
left, searched last, so the best so far of the earlier searches keeps
every early window in reach until that block ends and none is released.

A release therefore often comes too late for the window to be written
before the final set; the final set then waits for the held windows at
the head of the port. The sequencer now starts a window that is being
written once its first row is in (each read waiting for its row), which
brings such a block close to 627 cycles when the head window is kept.
Placing the last window of a full early set first in its group cost
``no_temporal`` 46 cycles in each block whose final set drops that window
for count; it now goes behind its group unless the previous block's left
range lies within an early window's overlap, and ``no_temporal`` takes
637 cycles a block in its slowest band. Clamping the best so far as the
block's candidates are removed the two slot drops that ``no_temporal``
had at its right edge.

Three orders of request were tried at the same stage (kind order, every
kind in one group, reverse kind order): each failed ``left_drops`` or
``no_temporal``, because input C needs the top or the last window first,
input B the last window before top-right, and ``no_temporal`` the last
window after the others when its previous block's left range is not
covered.

4 Checks
========

R60b's mutants check passed (2 of 2 items, 557 s) with seven survivors.
Three are the ones that the project's proofs show equivalent (the
fetcher's ``response_ptr[2]`` and the two of the projection unit). Four
are new, all in the selection unit's release logic, and have no test yet:

* survivor 15: ``reached[6]`` stuck at 1 (GMV0 counted as reached by a
  range of the previous block, which moves it in the order of request);
* survivor 22: bit 3 of ``a_y - b_y`` stuck at 1 in ``close()`` as used for
  the best so far (``best_close``);
* survivor 23: ``held_keep[7]`` stuck at 1 in ``pick_pending`` (the order of
  request outside open sets);
* survivor 104: ``state == S_CANDIDATES`` stuck at 0 in the reach logic
  (the reach counters not restarted for a block).

Each changes only when windows are written, not what is searched, so the
bench's results stay exact and no band of the bench crosses 640 cycles a
block; a test that measures the rate where each matters is still to be
written. ``make xcheck`` passed. The rest of ``make ci`` is in section 6.

5 Weakness
==========

A window is released only when the previous block's search shows that
left cannot drop it. When every early window stays in reach of the best
so far or of a range not yet searched until the previous block ends, none
is released, and the block's first search waits for its held windows at
the head of the port, 46 cycles for each that the final set drops. A band
of such blocks can take more than 640 cycles a block; no bench case has
one. The order of request is fixed when the windows are requested, before
the previous block's search has begun, and a window that is not released
holds up every window behind it.

The locked proof that the fetcher's mutant of ``response_ptr[2]`` is
equivalent connects the fetcher by name and leaves the release inputs at
zero, so it does not cover the release path.

6 make ci
=========

``.ci/run`` on a clean clone of 2a4ae57 with ``HOME`` empty: 7 passed,
0 failed (model, cases, bench with lock not applicable there, design,
bench, coverage and mutants, xcheck, DROP_ERROR mutants 14 of 14, the
800 ps part's placement flow and the grade's), 29 minutes. The commits
after it change documents and run records only.
