==============
Table of runs
==============

Every run that decided something is listed below, with the stage it
reached. Slack is setup at SS in functional mode (ideal clocks before the
tree), and area is the standard-cell area after the stage. A dash marks a
figure that the stage does not give.

======  ==========  ===================  ==========  =========  ======  ========  ======  ===========
Run     Commit      Stage reached        WNS (ps)    TNS (ps)   Hold    Overflow  DRC     Area (um2)
======  ==========  ===================  ==========  =========  ======  ========  ======  ===========
R01     9d0fc37     synthesis, LANES 8   --          --         --      --        --      11,374
R01     2a8233a     synthesis, LANES 9   --          --         --      --        --      11,796
R02     2a8233a     bench, mutants       --          --         --      --        --      --
R04     9d0fc37     placement, LANES 8   -86.3       -24,506    --      --        --      --
R04     d01b938     placement, LANES 9   -120.0      -8,810     --      0         --      8,016
R03     5b57d33     placement            -36.1       -670       --      0         --      8,022
R05     eb44a41     placement            -76.1       -893       --      0         --      8,047
R06     cd42f32     placement            -1.5        -1.5       --      0         --      8,150
R07     cd42f32     clock tree, repair   -7.8        -34.0      -2.0    --        --      --
R08     cd42f32     detailed route       --          --         +9.4    0         21,864  --
R09     9efe19b     clock tree, repair   -1.1        -5.8       +8.8    --        --      --
R09     9efe19b     global route         -1.7        -5.1       +10.0   0         --      --
R10     4916742     clock tree, repair   -0.6        -1.8       +8.3    --        --      --
R11     4916742     detailed route       -6.8        -21.1      +1.8    0         1       8,942
R11     4916742     ECO, GDS, views      +3.8        0          +1.8    0         1       8,942
R12     4916742     sign-off             +3.8        0          +1.8    0         1       8,942
R14     5e158b1     bench                --          --         --      --        --      --
R15     ac5bbbf     synthesis, rtl       --          --         --      --        --      12,009
R16     ff6aabf     bench, mutants       --          --         --      --        --      --
R17     4916742     stall fanout check   +60.5       --         +43.5   --        --      --
R18     4916742     views, read back     +3.4        --         +1.8    --        --      --
R19     3667474     global route         -2.8        -16.2      +2.3    0         --      9,367
R20     06e9062     detailed route       -19.4       -38.3      +5.1    0         0       9,358
R20     06e9062     ECO, sign-off        +4.3        0          +5.7    0         0       9,358
R21     64bc39f     bench, mutants       --          --         --      --        --      --
R22     d1fdbc5     global route         -2.6        -6.0       +9.1    0         --      --
R22     d1fdbc5     detailed route       -3.3        -3.3       -1.4    0         0       9,449
R22     d1fdbc5     ECO, sign-off        +3.9        0          -1.4    0         0       9,449
R23     4410938     ECO, sign-off        +3.9        0          +2.2    0         0       9,449
R24     2db34d4     tree, trial          -1.5        -5.1       +8.1    --        --      --
R24     a6afb4f     global route, trial  -2.1        -4.5       +7.0    0         --      --
R24     862721e     ECO on R22, trial    +3.5        0          +4.2    0         0       --
R25     041cd26     global route         -2.1        -4.5       +7.0    0         --      --
R25     d6482d5     detailed route, cut  --          --         --      --        23      --
R26     e51406b     global route, trial  -6.6        -13.8      +4.4    0         --      --
R27     a4a63f7     global route         -6.6        -13.8      +4.4    0         --      --
R27     a4a63f7     detailed route       -15.4       -34.5      -1.7    0         0       8,895
R27     d2f5552     ECO, sign-off        +7.9        0          +4.1    0         0       8,895
R28     6c97ba1     bench, mutants       --          --         --      --        --      --
R29     a4a63f7     global route, probe  --          --         --      --        --      --
R30     200f7c0     sign-off, power      +7.9        0          +4.1    0         0       8,895
R31     aaa091a     global route, trial  -7.3        -34.1      +9.2    0         --      --
R31     69ebfc0     clock tree, trial    -0.7        -1.0       +6.2    --        --      --
R32     445f651     placement, trials    -2.5        -3.0       --      --        --      7,655
R33     cc96ec8     global route         -0.4        -0.4       +1.2    0         --      --
R33     cc96ec8     detailed route       +2.7        0          +1.4    0         0       8,117
R33     cb8eab1     ECO, sign-off        +12.0       0          +8.1    0         0       8,117
R34     cb8eab1     sign-off, rebuild    +12.0       0          +8.1    0         0       8,117
R35     fed98c0     global route         --          --         --      --        --      --
R35     d40542d     sign-off, rebuild    +13.0       0          +8.0    0         0       8,233
R36     cdf780d     metal ECO, trial     +13.2       0          +8.0    0         133     8,233
R37     89a5483     sign-off, rebuild    +13.0       0          +8.0    0         0       8,233
R38     05040fa     router markers       --          --         --      --        121     8,233
R39     f8e919a     metal ECO, 4 trials  +13.1       0          +8.0    --        0       8,233
R40     f8e919a     sign-off, rebuild    +13.1       0          +8.0    0         0       8,233
R41     8c081f5     metal ECO, probe     +13.0       0          +8.0    --        0       8,233
R42     ee65361     sign-off, cut off    +13.1       0          +8.0    0         0       8,233
R43     ee65361     sign-off, both       +13.1       0          +8.0    0         0       8,233
R44     ee65361     slack count, 750 ps  -37.0       --         --      --        --      --
R44     --          global route, grade  -22.7       -151       +6.2    0         --      --
R45     --          clock tree, grade    -15.8       -53        +8.0    --        --      7,751
R48     ef5dfc4     sign-off, grade      -22.6       -129       +8.2    0         1       8,261
R49     275aece     sign-off, grade      -25.5       -161       +8.0    0         1       8,261
R50     --          clock tree, split    +16.4       0          +6.9    --        --      --
R51     5dbc915     sign-off, grade      +12.1       0          +6.9    0         0       8,240
R52     2e34a1a     sign-off, grade      +15.5       0          +10.0   0         0       8,240
R53     2e34a1a     sign-off, rebuild    +13.0       0          +8.0    0         0       8,233
R54     6e7f505     sign-off, grade      +16.7       0          +9.6    0         0       8,239
R55     6e7f505     sign-off, all three  +16.7       0          +9.6    0         0       8,239
R56     2a565b7     bench, mutants       --          --         --      --        --      --
R57     d3441c6     sign-off, 800 ps     +13.3       0          +6.2    0         0       8,501
R57     d3441c6     sign-off, grade      +14.1       0          +6.9    0         0       8,491
R58     5b85f5e     sign-off, 800 ps     +12.5       0          +8.1    0         0       8,528
R58     5b85f5e     sign-off, grade      -6.8        -6.8       +9.5    0         0       8,534
R59     089022d     sign-off, 800 ps     +12.5       0          +8.1    0         0       8,528
R59     089022d     sign-off, grade      +15.1       0          +9.5    0         0       8,534
R60     bf1dfc8     bench                --          --         --      --        --      --
R60     2a4ae57     bench, mutants       --          --         --      --        --      --
R61     0bfd6e4     placement, stopped   -301.5      -12,045    --      --        --      --
R61     b2e2e19     bench, mutants       --          --         --      --        --      --
R61     41814a1     sign-off, 800 ps     +6.3        0          +5.4    0         0       8,994
R61     41814a1     sign-off, grade      -13.0       --         +6.5    0         0       9,046
R62     18da607     sign-off, 800 ps     +6.3        0          +5.4    0         0       8,994
R62     18da607     sign-off, grade      -13.0       -25.6      +6.5    0         0       9,046
R63     3486031     placement, stopped   -283.8      -19,277    --      --        --      --
R63     257a6c7     placement            +0.6        0          --      --        --      --
R63     2cf0950     bench, mutants       --          --         --      --        --      --
R63     eba1bbf     sign-off, 800 ps     +13.1       0          +10.0   0         0       9,001
R63     eba1bbf     flow, grade          +15.3       0          +8.8    0         0       --
======  ==========  ===================  ==========  =========  ======  ========  ======  ===========

R01 also decided LANES (9). R02 answered the mutant survivors with tests,
and R16 proved the two that remained equivalent to the design. R22 is the
release run of 1.0 from a clean checkout, and R23 ran the new ECO stage
on its database. R24 tried the reworked tree, the balance on global routes
and the clock balance of the ECO stage on copies of R22's databases. R25
rebuilt the block with them from a clean checkout and was stopped in
detailed routing, where 23 violations on the clock gates' output nets held,
and R26 took the fix for them through global route. R27 rebuilt the
block with that fix from a clean checkout, and sign-off on its database
read SIGNOFF PASS at d2f5552 once its figures were recorded. R28 found the cause
of the stalled bench's different figures on the two netlists in the
testbench's shared random generator, and R29 that of the global-route
balance's stray moves in readings taken before a fresh estimate. R30 rebuilt release 1.1 once more and measured its power by unit, group
and clock gate; R31 took the power changes chosen from it through the tree
and global route, and R32 tried placement plans for the lanes and kept
none. R33 rebuilt the block with the power changes from a clean checkout
for release 1.2, and R34 repeated it from a clean checkout of the fixed ECO
stage. R35 rebuilt the block with spare cells and decap for release 1.3
from a clean checkout of d40542d; its first start, at fed98c0, was stopped
in global routing to take the design review's fixes. R36 tried the
metal-only ECO stage with a trial patch on a copy of R35's database, and
R37 repeated R35 from a clean checkout with every sign-off figure equal.
R38 traced the router's 121 markers on release 1.3's database to its own
double-spacing rule read back on tapered pin accesses, R39 made release
1.4's STATUS.DROP_ERROR in metal alone on a copy of R35's build in four
trials of the stage, and R40 rebuilt release 1.4 from a clean checkout.
R41 routed a probe delta of a constant one and a constant zero on a copy
of the frozen database, outside any release. R42 rebuilt release 1.3
and its metal-only ECO from one clean checkout and passed both, but the
machine was shut down during its record runs and its build was lost;
R43 repeated it from the same commit and is release 1.4.1.
R44 counted release 1.3's endpoints within +12 ps of setup at 750 ps on
its rebuilt routed database and built the 1.333 GHz grade through global
route with release 1.3's scripts; R45 to R47 took the grade's AXI
response logic under its pins and met three faults of the tools at
global route, R48 routed the grade and signed it off, and R49 brought its
mean clock arrival to release 1.3's. The grade's rows give slack at 750 ps.
R44's trial ran release 1.3's scripts with the SDC's period argument and
was never committed as such, and neither were the intermediate scripts
of R45 to R47; ef5dfc4 carries R48's scripts and 275aece R49's threshold
stage.
R50 split the logic behind ``axi_rvalid`` in the grade's netlist by its
value and tried it through the tree with and without the AXI response
move (kept without); R51 built and signed off the grade with the split,
and R52 changed only the threshold stage (constraints read again after
the tree's top buffers move, margins of 15 ps for setup and 10 ps for
hold), which met every goal of the grade. R50's switch for the move was
never committed. R53 rebuilt release 1.3 with the same scripts on
the working build, from the stages whose inputs had changed, and repeated
R35's figures and base-layer digest.
R54 rebuilt the grade from the tree stage with its hold buffers at the
banks' pins moved within the spares' reach and with measured hold swaps in
the threshold stage, and passed spare reach and every goal.
R55 is the release run of 1.5 from a clean checkout of 6e7f505: release
1.3, its metal-only ECO and the grade, each signed off; its row gives the
grade's figures, and release 1.3's and 1.4.1's equal R43's.
R56 ran the bench, mutants and coverage with STATUS.DROP_ERROR in the RTL
of record, before the selection unit's two mends (band rows at or past
HEIGHT, and the early windows that an open set writes), where both new
items failed, and after them, where every item passed.
R57 is the release run of 1.6 from a clean checkout of d3441c6: the 800 ps
part and the grade, both from the RTL with DROP_ERROR and the mends; its
rows give each part's figures (the grade's at 750 ps).
R58 is the release run of 1.7 from a clean checkout of 5b85f5e, whose
flow closes R57's hold and spare reach misses: the 800 ps part is signed
off; the grade fails setup on one path and its clock arrival check.
R60 ran the bench before (R60a, release 1.7's RTL with input C of
``left_drops``, which failed at 671 cycles a block) and after (R60b) the
change by which an open set releases its early windows on the previous
block's search; no layout was built from the new RTL.
R61 laid out the open-set release: its first placement missed setup by
301.5 ps on the release decision and was stopped; with the release and the
reach comparisons pipelined, the 800 ps part passed every sign-off check
but the record of release 1.7's row, and a new bench input caught a
surviving mutant of the pipeline; the grade failed setup at SS by 13.0
ps. Its machine was shut down with the build before the release run.
R62 built both parts again from 18da607 on a new machine and repeated
R61 figure for figure: the 800 ps part read SIGNOFF PASS in the run and
with ``--release`` (release 1.8); the grade's row was recorded, and it
stays open on its setup path and goals.
R59 ran 089022d on R58's build from the fill on, with a route ECO stage
and the grade's arrival steered to the 800 ps part's: the 800 ps part's
database equals R58's; the grade's buffered path met setup and sign-off
failed only stale pending rows, but the stage had removed every decap
cell, so its row is no release.
R21 caught
the survivor of the selection change with a pass at a longer read latency. R14
measured a frame without temporal vectors and carries the selection change
that it needed.
Hold is the worst at FF. Up to R10 slack rests on estimated parasitics,
after the tree with propagated clocks, and from R11 on extracted ones. The
DRC column counts router markers, and R12's deck found 202 more (M6.W.2), R20's and R22's none. R08's DRC figure is the detailed
router's count after its first pass, where the run was stopped. R09's
detailed route was stopped in its second pass to give the machine to R10,
which carries the RTL of the second design review and was taken on to
sign-off.

R63 added inputs E to G to ``left_drops`` and mended the open sets'
request order (3486031; the pick registered in 257a6c7 after R63's first
placement missed setup on it; the last window's class in eba1bbf), and
built both parts from eba1bbf. Its 800 ps part passed sign-off but for
the mutant draw (83.3%) and the record's wire length; the grade's row
gives its flow's figures, since its sign-off was not read. The grade's
slack rows read 750 ps.
