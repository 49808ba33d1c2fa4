==========================================================
R23 Hold and slew by threshold swaps on R22's database
==========================================================

Run
===

``make signoff THREADS=8`` at commit 4410938 in a build folder that holds
a copy of R22's flow results. Every stage up to ``6_final`` read its inputs
unchanged, so R22's routed and filled database was taken as it stood, and
the ECO stage, GDS, views, sign-off and the project's own checks ran
again. The run is therefore no rebuild from a clean checkout. Every figure
on an SRAM path rests on a typical-only view and is an estimate.

Cause and fix
=============

R22's ECO stage swapped only combinational cells, to SLVT, on paths near
setup and at drivers of pins over the slew limit, so it left R22's hold
miss and the slew of one scan hop. It also found its cells by name in
odb, whose ``findInst`` misses names with brackets. The stage now takes
its cells by OpenSTA's handles and adds two things:

- the driver of each pin within 5% of its slew limit is swapped to SLVT
  even when it is a flop, since a scan hop from an SDFHx1 has no other
  cell to swap (``u_fetch/beat_data[57]$_DFF_P_``);
- each path within 3 ps of hold at FF gets one cell of its data path one
  threshold slower, where setup through that cell keeps 60 ps at SS and
  its output slew stays under 150 ps. The scan path of R22 has no cell
  between its flops, so its launching flop ``u_seq/read_candidate[0]``
  became RVT.

A swap keeps footprint and pins, so no wire moved::

  setup round 1: 33 cells on paths, 13 slew drivers, 30 swapped
  setup round 2: 0 cells on paths, 0 slew drivers, 0 swapped
  hold round 1: 1 paths within 3.0 ps, 1 swapped
  hold round 2: 0 paths within 3.0 ps, 0 swapped

Results
=======

==============================  ==============  ==============
Figure                          R22             R23
==============================  ==============  ==============
Setup at SS (func)              +3.9 ps         +3.9 ps
Hold at FF (func and shift)     -1.4 ps         +2.2 ps
Slew, pins over at SS           4 (339 ps)      0
Capacitance, pins over          1 (23.26 fF)    1 (23.26 fF)
Power at TT, workload           92.1 mW         92.1 mW
Sign-off                        SIGNOFF FAIL    SIGNOFF OPEN
==============================  ==============  ==============

Sign-off passed 28 checks, with electrical open on the capacitance row
of ``signoff/pending``. Of the project's own checks, the floorplan, the
four-state reset check, the scan flush (8 chains, 10,557 flops), the SLVT
share (10.81%), the stall fanout (unchanged from R22) and the views read
back (6 of 6) passed, and the clock report failed as in R22 (310.5 ps,
36.8 ps). ``runs/signoff.csv`` was then written again by ``signoff run
--record`` on R23's database at commit b9d1e84, which read SIGNOFF OPEN
with electrical open as above. The flow's own timer read +3.9 ps of hold at FF
after the stage, and sign-off +2.2 ps on another endpoint.

Capacitance
===========

``u_cur_intake/_265_`` (AOI21x1) still drives 23.26 fF against 23.04 fF.
No threshold twin has a higher limit, so the net needs a buffer and new
wires. A stage that placed a BUFx4 beside the driver on the routed
database, rerouted the net by incremental global routing and ran the
detailed router was tried first and stopped: the router's first pass over
the block read 728,673 violations at 40% and 1,173,149 at 60%, where the
block had none, so it was taking the unchanged wiring apart. The stage was
not committed. With both corners loaded, the report's ``-violators``
option listed no capacitance miss, while the plain report named this one.
The next attempt
is to keep a larger capacitance margin at global-route repair, which needs
detailed routing again.

Not run
=======

The clock targets are still missed (R22's tree is unchanged). No rebuild
from a clean checkout has been run at this commit.
