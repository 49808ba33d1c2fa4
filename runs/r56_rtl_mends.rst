=====================================================================
R56 Two RTL faults: band rows past HEIGHT and left dropping writes
=====================================================================

1 Runs
======

R56 ran the testbench and the RTL checks that need no layout, with
STATUS.DROP_ERROR in the RTL of record (commit 53e7389), before and after
the two mends.

* R56a: ``signoff run signoff/kyanite_me.toml --only design,bench`` on
  53e7389's RTL with the two new cases and their runs of commits 6e11f5b
  and 2a565b7 (``test=edges_small +then=row_past_height`` and
  ``test=no_temporal +then=left_drops``), that is with the selection unit
  as it was before either mend.
* R56b: ``signoff run signoff/kyanite_me.toml --only
  lock,design,bench,mutants,coverage -j 8`` on the RTL of commit 2a565b7,
  which holds the span bits as one flat vector so that Icarus, and so
  ``make xcheck``, reads it; then ``make xcheck``,
  ``tb/formal/drop_error_mutants.sh`` and ``make synth``. An earlier form
  of the same logic, with the span bits as a two-dimensional array, gave
  the same bench figures and the synthesis count of section 4.
* The same bench, built with a monitor of the selection unit's requests,
  final sets and the sequencer's candidate starts added to a copy of the
  testbench, gave the block-level figures of section 3. The monitor is
  not part of the project.
* LANES 6: a copy of the project with ``LANES = 6`` in
  ``rtl/kyanite_me.sv``, with the cases ``left_drops`` and
  ``row_past_height`` generated at LANES 6 by ``model/gen_cases.py``'s
  functions (the other cases of the generator do not build at LANES 6),
  and the bench run on each.

Reads have 200 cycles of latency in every item that these figures come
from.

2 Results
=========

R56a::

  FAIL  bench        14 of 16 items passed, 168 s
        fail run/test=no_temporal,then=left_drops: BENCH FAIL, after: ERROR cycle 232011: a band takes 686 cycles a block, over 640
        fail run/test=edges_small,then=row_past_height: BENCH FAIL, after: ERROR cycle 16197: AXI request 0x10000800 is not among the 19 reads left of block 6, other early-set windows

Both new items fail on the RTL before the mends: the band at row 2 with
HEIGHT 2 requests rows past the picture (0x10000800 is row 32 of a
picture of 32 rows at a stride of 64 bytes), and ``left_drops`` takes 686
cycles a block in its slowest band.

R56b::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 219 s
  PASS  coverage     3 of 3 items passed, 221 s
  PASS  mutants      2 of 2 items passed, 561 s
        note: survivor 0 (all): rtl/kme_fetch.sv:310: u_fetch.response_ptr[2] stuck at 0 ...
        note: survivor 98 (control): rtl/kme_project.sv:558: 'read_valid | buffer_write' stuck at 1 ...
        note: survivor 102 (control): rtl/kme_project.sv:158: u_project.record_valid stuck at 1 ...
  figures: bench_cycles_per_block=526

The three survivors are the ones that the project's proofs show
equivalent (``tb/formal/mutant_proofs.sh``, ``scripts/mutant_proof_102.sh``);
no mutant of the selection unit survives. ``make xcheck``: XCHECK PASS.
``tb/formal/drop_error_mutants.sh``: DROP_ERROR MUTANTS PASS, 14 of 14
caught, 400 s.

Cycles a block, from the result of column 0 of each band (average over
the run, slowest band):

=====================================  ==============  ==============
Item                                   R56a            R56b
=====================================  ==============  ==============
``workload``                           525, 584        526, 584
``no_temporal``                        593, 634        594, 636
``left_drops``                         615, 686        580, 625
``left_displace``                      556, 618        556, 618
``left_displace``, long latency        739, 834        743, 836
``edges_small``                        578, 662        578, 662
``edges_w256``                         309, 309        313, 313
``projection``                         403, 468        405, 468
``regs_next_frame``                    331, 353        338, 358
``stalls``                             654, 759        654, 759
``short_band``, paced                  694, 702        695, 702
=====================================  ==============  ==============

Elsewhere the figures move by at most seven cycles a block, in items
whose blocks are short (picture edges, small frames). The new comparison
state delays each block's early requests by twenty cycles, and the new
split writes other windows than before; which of the two moved each
figure was not measured. At LANES 6, ``left_drops`` takes 582 cycles a block
and 625 in its slowest band, and ``row_past_height`` passes.

3 Blocks
========

In ``left_drops`` after the mend, 179 of the 320 blocks take 627 cycles,
2 take 650 and 4 take 699, the last at band starts. Before it, each block
past column 0 of the first bands had its written zero window dropped by
left (650 cycles a block, 23 row writes for nothing), and each block past
column 1 of the last bands both written windows, top-right and zero, and
waited for its held windows at the final set.

In ``no_temporal`` after the mend, 17 blocks take 627 cycles, 4 take 628,
4 take 604, 6 take 650, 2 take 651, one 653, one 664 and two 676. The
blocks of 650 are those where left drops a written GMV0 window, which the
rule writes because no range of the previous block's local candidates
reaches it; those of 676 also wait for held windows.

4 Synthesis
===========

The flow's synthesis counts 8,331 cells in ``kme_select`` and 48,941 in
all on 53e7389's RTL, 9,858 and 50,364 on the earlier form of the mend,
and 9,907 and 50,952 on 2a565b7's RTL (R57's synthesis stage). The SAD
array, whose RTL did not change, counts 19,606, 19,606 and 20,053 in the
three runs, so the totals move by a few hundred cells between syntheses
of the same units.

5 Weakness
==========

The rule writes a window only where left is unlikely to drop it: left is
the previous block's best, and the rule assumes that it lies in the range
of one of that block's candidates that follow the local motion. Where the
previous block's best lies in the range of its zero or global candidate
instead, a written window can still be dropped, at 23 cycles, and a block
whose early windows are all within reach writes the former split. A band
in which that happens in every block can take more than 640 cycles a
block; no case of the bench has such a band, and none was measured.
