==========================
Kyanite-ME specification
==========================

1 Design
========

Kyanite-ME is the temporal-predictor motion search engine of a multi-stream
video encoder. One engine searches the frames of one 2160p60 stream, and the
chip carries sixteen of them. The engine is one flat block on ASAP7 at
1.25 GHz, with about 48,000 standard cells (estimate) and eight SRAM macros.

For each 16x16 luma block the engine builds up to eight seed vectors, keeps at
most four search windows, computes the SAD of 8 x LANES integer positions
around each, and sends the best vector with its cost. A 3840x2160 frame has
32,400 blocks, so 60 frames a second need 1,944,000 blocks a second. At
1.25 GHz and 640 cycles a block the engine gives 1,953,125.

The main figures are given in Table 1. The ports, registers and protocols are
specified in the Kyanite-ME interface specification.

Table 1. Main figures

=============================  ===============================
Item                           Value
=============================  ===============================
Top module                     ``kyanite_me``
Core clock                     ``clk``, 800 ps
Register clock                 ``clk_reg``, 5 ns, asynchronous
LANES                          9 (6 to 10 accepted)
Positions a candidate          72 at LANES 9 (8 x LANES)
Candidates searched a block    1 to 4
Cycles a block                 at most 640 sustained
Standard cells                 about 48,000 (estimate)
Macros                         6 x 256x64, 2 x 128x64
=============================  ===============================

2 Function
==========

This section is bit-exact. The reference model (``model/kme_model.py``)
implements it, and its results are the expected results of every test.
Below, L is LANES, h = floor(L/2), W and H are WIDTH and HEIGHT of the shadow
set in use, and y is the band row. Vectors are in quarter pel unless stated.
Shifts written ``>>>`` are arithmetic, so they round towards minus infinity.

2.1 Bands
---------

Each band of W blocks is processed in four steps: projection of its temporal
records, then for each block in column order the selection of candidates, the
search, and the result. The seed records, the band rules and the shadow sets
are specified in the interface specification, sections 2.2 and 4.

2.2 Projection
--------------

Each temporal record carries a stored vector v, a stored cost and its source
block (sx, sy). With f the signed 13-bit SCALE and g the signed 13-bit
LAND_SCALE of the seed set, each component is scaled as in HEVC::

    scale(c, k) = Clip3(-32768, 32767, Sign(k * c) * ((|k * c| + 127) >> 8))

The projected candidate is v' = (scale(vx, f), scale(vy, f)). The stored
vector points from its block back to its match, so the block moves by -u in
one frame, with u = (scale(vx, g), scale(vy, g))::

    column = (64 * sx + 32 - ux) >>> 6
    row    = (64 * sy + 32 - uy) >>> 6

Both are computed in full signed width. The record is kept only if row equals
the band row and 0 <= column < W. Note that a landing at column -1 or W is
dropped and never wraps into the band. On a collision at one column the lower
stored cost wins, then the lower source index 256 sy + sx. A later record
equal in both is ignored. The projected field holds v', cost and source index
for each column, and its result does not depend on record order.

LAND_SCALE is one frame over the distance of the stored vector. It equals
SCALE when both the stored vector and the current search refer to the
previous frame. A stored vector of (-64, 0) at factor 256 lands one block to
the right of its source.

2.3 Selection
-------------

The candidates of block x are taken in the order of the interface
specification, Table 7, and absent ones are skipped.

* Co-located and top come from neighbour record x. Either is absent when its
  x is 0x8000 or when column x is absent.
* Projected is the projected field of column x, absent if nothing landed.
* Left is the result vector of block x-1, absent for block 0.
* Top-right is the top vector of neighbour record x+1, absent for block W-1.
* Zero is (0, 0) and always present. GMV0 and GMV1 come from the search set.

Each candidate is rounded to integer pel and clamped so that its window lies
inside the reference picture of 16W x 16H pixels::

    c  = Sign(v) * ((|v| + 2) >> 2)
    cx = Clip3(h - 16x, 16(W - 1 - x) - (L - 1 - h), c_x)
    cy = Clip3(4 - 16y, 16(H - 1 - y) - 3,           c_y)

A candidate is dropped when ``|cx - cx'| < L`` and ``|cy - cy'| < 8`` for a candidate
(cx', cy') kept before it, so no two search ranges share a position. The first
four kept form the final set. The early set is the same selection made with
left absent.

Left can drop windows of the early set and so bring back candidates that they
had dropped, or that the limit of four had cut. The reserve of block x > 0 is
every present candidate other than left that is not in the early set and does
not overlap a kept co-located or projected candidate. Every window of the final
set except left is in the early set or the reserve. Block 0 has no reserve.

2.4 Search
----------

Around each candidate of the final set the positions dx = -h to L - 1 - h and
dy = -4 to 3 are searched, 8L positions in all. The SAD of a position is::

    SAD = sum over i, j = 0..15 of |cur(i, j) - ref(16x + cx + dx + i, 16y + cy + dy + j)|

where cur(i, j) is pixel i of row j of the current block and ref(X, Y) the
byte at REF_BASE + Y * REF_STRIDE + X. The SAD is at most 256 x 255 = 65,280,
so it fits 16 bits. A pixel of a word that returned an error beat reads 0.

The window of a candidate is (15 + L) x 23 pixels, from column
xf = 16x + cx - h and row 16y + cy - 4. It is stored as 32 x 23 pixels from
the 8-pixel column x0 = xf & ~7, so the window starts at byte offset xf & 7.
The widest case, offset 7 with 15 + L pixels, needs 22 + L <= 32 bytes, which
limits LANES to 10.

2.5 Result
----------

The vector of a position is (4 (cx + dx), 4 (cy + dy)). The lowest SAD wins.
Ties go to the lower ``|x| + |y|``, then the lower y, then the lower x, with x and
y signed. This is a total order, and search ranges do not overlap, so the
result does not depend on the order in which candidates are searched. The
result record carries the vector, its SAD, the block column, the kind of the
winning candidate, the number of candidates searched and the read error flag
(interface specification, Table 6).

3 Memories
==========

The eight macros are single-port and sit behind the wrappers
``kme_sram_256x64`` and ``kme_sram_128x64``. The kit's 256x64 simulation
model ORs writes into the array and the 128x64 has none, so the wrappers
carry their own models. A write stores the word, a read returns it one cycle
after the edge, and the output is unknown after an edge with ``ce`` low, as in
the kit's model. The content and addressing of each macro are given in
Table 2.

Table 2. Macros

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Instance
     - Macro
     - Content and address
   * - ``u_ref_bank_0`` to ``_3``
     - ``fakeram_256x64``
     - Bank j holds pixels x0 + 8j to x0 + 8j + 7 of window row r of slot s
       at {s[2:0], r[4:0]}, pixel x0 + 8j in bits [7:0]. Eight slots of 23
       rows.
   * - ``u_cur_bank_0``, ``_1``
     - ``fakeram7_128x64``
     - Bank b holds pixels 8b to 8b + 7 of row j of current slot s at
       {s[2:0], j[3:0]}. The k-th block since a core reset uses slot k mod 8.
   * - ``u_colocated_bank``
     - ``fakeram_256x64``
     - The neighbour record of column x at address x. A count of the band's
       neighbour records marks the valid columns.
   * - ``u_projected_bank``
     - ``fakeram_256x64``
     - The projected vector, cost and source index of column x at address x.
       Its 256 valid bits are flops, cleared in one cycle at band start.

A block uses at most four of the eight window slots. Block x-1 holds four
slots and block x the other four.

4 Pipeline and stall
====================

4.1 SAD pipeline
----------------

The SAD datapath has the registers of Table 3. A window row read at E0
reaches its registered difference in every lane at E4, four cycles later.

Table 3. SAD pipeline

=========  ================  =========================================================
Stage      Register          Content
=========  ================  =========================================================
E0         read address      window row dy + j of the slot, current row j
E1         bank output       256 reference bits and 128 current bits, one-entry skid
E2         aligned row       15 + L bytes from the window's byte offset, current row
E3         lane inputs       a copy for each group of three lanes of its 18 reference
                             bytes and the current row
E4         differences       16 absolute differences a lane
E5, E6     adder tree        row SAD
E7         accumulator       16-bit SAD over 16 rows
R1 to R3   result            minimum over lanes, then against the running best
=========  ================  =========================================================

Lane l compares reference bytes l to l + 15 of the aligned row with the
current row, so neighbouring lanes share 15 of their 16 bytes. The E3
registers are therefore held once for each group of three lanes (18
reference bytes and the 16 current bytes, 272 flops), and each lane takes its
16 bytes from its group's copy. One copy in each lane needed 2,304 flops at
LANES 9 and this needs 816. Every E3 register is clocked in nearly every
cycle of a search, so the 1,488 flops saved are among the block's most
active, and their clock gates and tree branches go with them (run R30).
At a LANES that is not a multiple of three, the last group holds the lanes
left over.

4.2 Stall
---------

The stall is the OR of registered flags: a window row write due, the
output queue full, and a read of a window still being written whose row is
not yet in (section 4.3). It drives the enable of every pipeline clock gate and
every enabled pipeline flop in the same cycle. The flag registers are
replicated, one copy for each lane and each control group, and kept apart in
synthesis so that each copy drives a local fanout. The gate of each E3 group
takes the copy of the group's middle lane.

A window row write uses the reference banks in the stall cycle. The bank
output cannot be frozen, because a write or an idle cycle changes it, so the
read in flight when a stall starts is caught by the E1 skid and loaded into
E1 after the stall. Each row written therefore costs exactly one cycle.

4.3 Window fetch
----------------

A window is written into the banks only once it is in the final set of its
block, so a block writes at most 4 x 23 = 92 rows. The one exception is the
open set described below. The fetcher merges the two
AXI beats of a row in a 256-bit staging register and writes all four banks
in one cycle. Current rows are written in window write cycles when one is
due.

Selection of block x needs the result of block x-1. The co-located and
projected candidates come before left, so they are in both the early and the
final set. Their windows are fetched and written during block x-1, and the
first passes of block x search them. The other early-set windows and the
reserve are requested during block x-1 too, but their beats are held until the
final set is known. Each is then written into a slot of the block if the final
set keeps it, or dropped. Only the window of left is requested after the final
set, and it is searched last, behind at least one pass of 128 cycles when a
co-located or projected candidate exists. CTRL.HALT drops held beats, and a
block whose held beats were dropped requests its kept windows again with
left. The request order and the handling of held beats are specified in the
interface specification, section 5.

Block x can hold up to five windows (top, top-right, zero, GMV0 and GMV1), but
keeps at most four windows in all, so a held window gets its slot only when
the final set is made. The held beats stand at the port when the final set is
made and drain at one a cycle, so a kept window is written within 46 cycles
per held window in front of it. With a co-located or projected window to
search first, the array waits only when three dropped windows stand in front
of the first kept one.

A block with neither a co-located nor a projected window (an open set) would
have no window of its own at the final set. It requests its early windows
held and releases each, to be written as it arrives, once left cannot drop
it. Left is the best vector of the previous block, whose search
runs meanwhile, so it is the previous block's best so far or a vector in the
range of one of its final candidates not yet searched to the end. The rule
is stated in full in the interface specification, section 5.2: a window is
released when neither of these overlaps it, when no reserve window that left
can bring back before it overlaps it or pushes it out of the final set, and,
for the last window of a full early set, when each of these overlaps another
early window. Since the port returns beats in order of request, windows are
released in that order, and a window that is never released holds every
window requested after it until the final set. An open set therefore
requests an early window only once the previous block's search so far
lets it go, until that block has 13 passes left to compare; it then
requests the others at once, those that the search so far may still let
go first and those that left is likeliest to drop last, so that they
arrive, at 200 cycles of latency, as that block's search ends (the
interface specification, section 5.2, gives the classes). The checks
run as a pipeline of three cycles on registered state (the best so far is
clamped, then compared with each candidate, then each window's condition is
registered), and a window is released only while the previous block's
search so far has stayed the same over the pipeline's cycles, so a release
comes at least four cycles after each change of it. The comparisons of the
ranges with the previous block's final candidates (reach and span, one pair
a cycle over twenty cycles) run as a pipeline of three cycles too, whose
last pair is written as the early-set requests start. A released window is never dropped
by the final set, except where clamping at a picture edge moves a vector of
a range that was not yet searched onto it; its slot is then marked empty as
before. The final set keeps the slots of the released windows and gives left
and the windows that it adds the free slots in kind order. It is passed on
to the fetcher and the sequencer only once every released window that it
drops is filled, so that no beat of one is in flight when its slot is
given to a window that the final set adds; released windows that it keeps
may still be arriving and are searched while they are written. Releases
stop once the previous block has compared every candidate.

The sequencer searches a block's windows in the order in which they become
ready: those filled when it takes the block in candidate order, then each
window once its first row is written. A read of a window still being
written waits for its row (section 4.2), so a held window that the final set
keeps is searched while it is written and costs about one row time more than
a filled one. A block whose held windows at the head of the port are dropped
waits 46 cycles for each of them to be discarded before its first search.

Projection takes two cycles a temporal record and overlaps the last block of
the previous band.

4.4 Cycle budget
----------------

Each candidate needs 8 passes of 16 row reads, one pass for each dy, while
all lanes work on the L values of dx. The budget of a block at LANES 8 is
given in Table 4, with the cycles measured in the testbench at LANES 9 for a
block of four candidates without a co-located or projected window (run R14,
``test=no_temporal``, band 1, column 1).

Table 4. Cycle budget of a block

=========================================  ========================  ========
Item                                       Budget                    R14
=========================================  ========================  ========
Reads, 4 candidates of 128 rows            512                       512
Window row writes, 4 windows of 23 rows    92                        92
Current row writes                         0 (16 if none is hidden)  1
Changeover, E0 to R3 and selection         11                        23
Band load, spread over the band            5                         --
Total                                      620 (636)                 628
=========================================  ========================  ========

The budget leaves 20 cycles of the 640, or 4 when the current rows cannot be
hidden. The read count does not depend on LANES, so the budget holds at every
accepted LANES. The measured changeover, from the last read of a block to the
first read of the next, is 23 cycles, 12 more than budgeted, so a block of
four candidates leaves 12 cycles of the 640. The band load is left out of
the measured column, because the testbench counts a band from the result of
its column 0.

The budget counts no wait for window data, and the figures below are with
reads of 200 cycles of latency. A block of four candidates with a co-located
window takes 627 cycles (R14), and ``test=workload`` takes 525 cycles a block
with 584 in its slowest band (R60). In bands 3 and 4 of
``test=left_displace`` every other block has left bring two windows back from
the reserve, behind one and three dropped held windows; the slowest band
takes 618 cycles a block (R60).

In ``test=no_temporal`` no block has a co-located or projected window. Most
of its blocks of four candidates take 627 or 628 cycles; a block whose
early windows the previous block's search lets go only late, or not at
all, waits for their beats, and up to 46 cycles more for each dropped held
window at the head of the port. The slowest band takes 640 cycles a block
(R63). In ``test=left_drops`` left drops the zero window of every open set
in its first bands, top-right and zero in the next, and in the bands of
inputs C to F, where the previous block's best lies in the range of its
zero or a GMV candidate, zero and GMV0 or GMV1 in turn, and in input F
top-right too; in input G left pushes GMV0, the last early window, out of
every set. The slowest band takes 630 cycles a block (R63), and inputs
E's, F's and G's slowest 624, 630 and 623.

An open set whose early windows all stay within reach of the previous
block's best so far, or of its ranges not yet searched, until that block
has 13 passes left requests them then in the order of section 5.2 of the
interface specification; its first search then waits where the window
that it requests first is dropped, while that window's 23 or 46 beats are
discarded. A probe of the twelve bands that
exceeded 640 cycles a block with release 1.8's RTL (643 to 685) and of
forty new random variants of input D's bands, each in place of input D in
``left_drops``, took at most 629 and 637 cycles a block (run R63, section
3); no band of either exceeded 640.

5 Clocks, resets and test
=========================

5.1 Clocks
----------

The modes and their clocks are given in Table 5.

Table 5. Modes

=======  ==============  ==============  ============================
Mode     ``clk``         ``clk_reg``     Use
=======  ==============  ==============  ============================
func     800 ps          5 ns            Functional operation
shift    10 ns           10 ns           Scan shift
=======  ==============  ==============  ============================

``clk`` reaches about 9,300 flops, the eight macros and 120 clock gates of
the RTL. The tree stage splits the larger gates by region, so that no copy
drives more than 24 flops or spreads over more than 20 um. The tree is driven from the pin at the centre of the south edge and
routed on M5 and above. The SRAM clock pins are taken off the macro tree and
hung on the register tree. The targets are 300 ps of insertion delay and
30 ps of skew at the slow corner, with skew taken over the flops.
``clk_reg`` reaches only the port side of the register bridge.

The banks are clocked early on purpose, because their write data needs
50 ps of hold and their inputs and outputs have setup slack to spare. The
offsets from the flops' arrival are given in Table 6.

Table 6. Bank clock offsets

======================  ==========  ==========================================
Bank                    Offset      Limit
======================  ==========  ==========================================
``u_ref_bank_*``        50 ps       write data hold, 250 ps of input setup
``u_cur_bank_*``        40 ps       address setup, 57 ps before the offset
``u_projected_bank``    30 ps       write data hold
``u_colocated_bank``    0 ps        address setup, missed before repair
======================  ==========  ==========================================

Port delays count from the mean clock arrival at the registers, as the
interface specification, section 1.2, states.

The register request crosses into ``clk`` as a level through a two-flop
``kme_sync``, and the acknowledge returns the same way. Address and write
data are held by the protocol and sampled when the synchronized request is
seen. Read data is captured in a ``clk`` register when the access is
performed and held there until the request falls, and the port copies it into
a ``clk_reg`` register once the synchronized acknowledge arrives. No other
signal crosses between the domains.

5.2 Resets
----------

``rst_n`` and ``rst_reg_n`` are asynchronous inputs, each synchronized in its
own domain by a two-flop ``kme_reset_sync``. Every flop has a plain D input
and a synchronous reset. The core half of the register handshake is reset by
``rst_reg_n`` synchronized into ``clk``, not by ``rst_n``. What each reset
alone does, and the exact cycles at which the ports stop and resume, are
specified in the interface specification, section 7.

5.3 Scan
--------

Every flop is scanned. Chains 0 to 6 are on ``clk`` and chain 7 is on
``clk_reg``, so no chain crosses a domain. ``scan_en`` drives every scan
enable and the SE pin of every clock gate. The flow's ``scan_replace`` fails on
ASAP7, so an odb script replaces each DFFHQN with an SDFH after the floorplan
and stitches the chains by location after global placement. SDFH has only a
QN output, so the chains invert. Clock gates are SLVT ICG cells behind
``kme_clock_gate``, one for each pipeline stage of each lane (E3 for each
group of three lanes) and each register group. A register that is written in
few cycles has a gate of its own even outside the pipeline, since a flop
costs about 1.5 uW at TT in every cycle that clocks it (run R30).

6 Floorplan
===========

6.1 Outline
-----------

The outline is 1.6:1 at 56% starting utilization. Starting utilization counts
the synthesized cells with every flop taken as its scan flop (SDFHx1,
0.36 um2), and the macros over the core. The core area and outline follow
from::

    A_core = (A_logic + N_flop * 0.36 um2 + A_macro) / 0.56
    width  = sqrt(1.6 * A_core)
    height = width / 1.6

With the plan's estimates of about 5,800 um2 of standard cells (48,000 cells
at 0.12 um2 each, of which about 2,500 um2 are 7,000 scan flops) and
4,936 um2 of macros, A_core is about 19,200 um2. The estimated outline is
174 x 109 um. The trial synthesis gives the area that fixes the outline at
RTL freeze, and the outline then joins the locked limits.

The trial netlist at LANES 9 (run R06) has 10,421 flops, or 3,799 um2 as
SDFHx1, 4,082 um2 of other cells and the 4,936 um2 of macros. A_core is
then 22,864 um2, the core 192.0 x 119.1 um and the die, with a 1.08 um
margin on every side, 194.2 x 121.2 um. This is the trial outline until RTL
freeze.

The outline was frozen at 194.508 x 121.500 um with 56.02% starting
utilization (run R10). The power changes of release 1.2 removed 1,488 of
the E3 flops, and their netlist fills the frozen outline to 53.79% (run
R33). The outline is not reopened for them, so the floorplan check holds
the frozen die and fails only a netlist above 57%.

6.2 Pins
--------

The pins are placed by edge as given in Table 7.

Table 7. Pin edges

=======  =====  ======  ======================================================
Edge     Pins   Layer   Interfaces
=======  =====  ======  ======================================================
north    308    M5      ``axi_``
west     198    M4      ``cur_``, ``seed_``
east     66     M4      ``res_``
south    96     M5      ``reg_``, clocks, resets, scan
=======  =====  ======  ======================================================

The place_pins step keeps pins off any edge stretch that a macro touches. The
198 west pins need about 19 um of edge, so at least 40 um of the west edge
are kept free of macros.

6.3 Placement
-------------

The first placement follows the data flow, as sketched below. ::

                           axi_* (north)
  +-----------------------------------------------------------+
  |        AXI port registers, row merge (strip of ~20 um)     |
  |  CUR0  |   REF0 |ch| REF1 |    | REF2 |ch| REF3 |  fetch  |
  |  CUR1  |   +----+--+------+----+------+--+------+         |
  | cur_*  |   E1 skid, E2 align, stall source                 |
  | seed_* |   lane 0  lane 1  ...  lane LANES-1   | result    | res_* (east)
  | (west) |   (E3 to E7)                          | queue     |
  |  COL |ch| PRJ |  project, select, seq, regs               |
  +-----------------------------------------------------------+
                  reg_*, clk, rst, scan_* (south)

The reference banks stand about 20 um below the north edge, in two pairs
whose pin edges face a shared channel (orientations MY and R0). The strip
above them holds the AXI port registers and the row merge, so the AXI pins
can use the whole north edge. The current banks stand on the west edge with
their pins facing east. The field banks stand as a pair flush with the south
edge, west of the middle, facing a shared channel under the projection and
selection logic. The register port and the clock, reset and scan pins use the
south edge east of them.

Channels are about 10 um wide and carry a hard placement blockage. Any row
beside a macro is either blocked or at least 14 um long, and each macro has a
2 um halo. The lanes stand side by side under the alignment stage, so the
aligned row and the current row run along the array and each group's E3 copy
is placed among its three lanes. The result unit is at the east edge.

6.4 Power and layers
--------------------

Signals route on M2 to M7. The grid has M1 and M2 rails and straps on M5 to
M9, with the block's supply pins on M9. M6 and M8 both run east-west, so
they are joined through the M7 straps, which carry almost no signal wire.
M5 straps cross the macros to their M4 supply pins.
Static drop is held to 3% a rail (18.9 mV at 0.63 V) at the workload's power,
counting 3 mW for each 256x64 macro and 2 mW for each 128x64, 22 mW for the
eight. Cells are LVT, with SLVT used for repair on at most 32% of cells.

6.5 Spare cells
---------------

Spare cells let a late fix of the control logic be made in metal alone,
after the base layers are made. They are placed in clusters by a stage of
their own after global placement (``flow/spares.tcl``), so that detailed
placement legalizes them with the rest. Every cluster holds the kinds in
Table 6.5.1, all LVT, the flavour that synthesis maps the logic to. A used
spare keeps its flavour, since a threshold swap changes the implant layers.

Table 6.5.1. Contents of a spare cluster

=======================  =====  ===================================================
Cell                     Count  Use in a fix
=======================  =====  ===================================================
NAND2x1, NOR2x1          2, 2   Inverting two-input gates
AOI21x1, OAI21x1         1, 1   And-or and or-and terms of an enable or a select
AOI22x1, OAI22x1         1, 1   Two-term selects and compares
XOR2x1                   1      One bit of an equality or magnitude comparator
AO22x1                   1      Two-input multiplexer, with an inverter on the select
INVx2                    2      Polarity, a select's complement
BUFx6f                   1      Driver of a long or heavily loaded net
SDFHx1                   1      A new register bit
TIEHIx1, TIELOx1         1, 1   Constants, and the tie of the cluster's inputs
=======================  =====  ===================================================

Every input of a cluster, the flop's clock, data, scan input and scan enable
included, is tied to the cluster's own TIELO cell, so no gate floats and
every output rests at a known level. The TIEHI output is left open for a fix
that needs a constant one. The gates, ties and tie nets carry dont_touch, so
no repair resizes or removes them, and the threshold swaps of the ECO stage
pass over every cell whose name starts with ``spare_``. The flop carries no
dont_touch, which stops the tree builder (ODB-0370). No stage acts on it
before the ECO stage, since it has no timing path and repair never maps to
scan flops, and the ECO stage passes over it by name. An unused spare flop is
off the clock tree, so it adds no sink and no clock power, and off the scan
chains. The placement check accepts its tied clock pin, and only that, as an
unclocked register pin.

A fix that uses the spare flop connects its CLK in metal to the leaf net of
the clock gate (or of the ungated tree) that the new register's enable and
domain call for, which adds one sink to that leaf. The fix also stitches it
into a scan chain next to a flop of the same leaf, or at a point where the
chain passes from one leaf to another (its scan input, QN and scan enable are
rewired in metal). Chains are ordered by clock leaf (section 5.3) because a
link between leaves of different arrival needs a hold buffer, which a metal
fix cannot add. The scan flush and floorplan checks allow only an unused
spare flop, all of its inputs on its tie net, outside the chains. SDFHx1 has
only QN, so the chain's inversion count changes, which the flush reads from
the netlist.

Clusters sit on two grids of tiles over the core: 15 um for the control
units (fetch, selection, sequencer, result, registers and register bridge)
and 21 um for the datapath (SAD array, projection, current intake). A tile
takes a cluster at the cell nearest to the centre of its class's cell area
where that class fills at least 16% of the tile. A datapath cluster within
8 um of a control cluster is dropped. Where a unit straddles tile edges and
ten or more of its cells are still farther than 12 um (control) or 22 um
(datapath) from any cluster, one more cluster goes at their centre. The
control cover lies 2 um inside the reach limit of 14 um, since
legalization, repair and the tree move cells after the spares are placed;
with a cover of 14 um the grade's register bridge came to 14.1 um at the
95th percentile (run R57). On release 1.2's placement the cover of 14 um
gave 59 clusters with 112 um2 of cells, 1.5% of the standard-cell area
before repair; release 1.7 has 78 clusters with 148 um2, 1.9% (run R58). The SAD array gets clusters in both of
its regions, north-west of the reference banks and in the strip south of
them.

The figure of 1 to 2% follows from the fixes that a block of this kind
needs late. A changed enable, select or compare takes a few gates, and a fix
rarely takes more than 40 gates in two or three places. Each cluster holds
15 gates and a flop, so a fix of that size has two or three clusters within
reach in each unit. More clusters cost placement room in the dense SAD array
and leakage (given in run R35's record).

The reach of Table 6.5.2 keeps a fix's new wire short against the 800 ps
cycle. R27's worst path spent about 100 ps in 108 um of wire (0.93 ps/um).
A fix's wire runs from the logic to the cluster and back, so a control cell
at the 95th percentile adds about 26 ps of wire, and the farthest about
37 ps. The datapath's fixes are expected in its lane control, whose paths
have more slack than the array's adder trees.

Table 6.5.2. Reach from a logic cell to the nearest complete cluster
(Manhattan)

==========  =============  =========================
Class       Farthest cell  95th percentile of a unit
==========  =============  =========================
Control     20 um          14 um
Datapath    30 um          20 um
==========  =============  =========================

``scripts/spare_reach.tcl`` (``make spare-reach``) measures the reach on the
routed database. It fails when a cluster lost or changed a cell or a limit
is missed, and counts a cluster as complete while it holds an unused cell of
every kind, with all inputs on its tie net. A fix that uses a kind of which
a cluster holds one cell leaves the cells around it to the next cluster, so
the reach is a figure of the unused plan. The 95th percentile is judged for
units of 100 cells or more. Repair buffers named under the banks and the
reset synchronizers form one group.

A fix in metal alone is made by a stage of its own on the released routed
database (``eco/metal_eco.tcl``, ``make metal-eco``), which reads that
database and never writes it. The RTL of record stays the released
design's, and make rebuilds its database. The fix is written twice. A
patch (``eco/drop_error/drop_error.patch`` for releases 1.4 and 1.4.1)
carries the RTL, model, case, bench and proof changes; make applies it to
a copy of the project, whose synthesized netlist gives the function that
sign-off proves. A
delta on the released netlist (``eco/drop_error/drop_error_delta.v``) gives the same
function as the smallest set of new gates, each of its ports bound to a
net, a pin, a buffered copy of a net, a net whose loads it takes over, or
a clock leaf of the database. Yosys and ABC map the delta for area onto
the kinds of Table 6.5.1 alone. A constant zero of the mapped delta joins
the tie net of the cluster of each spare that reads it, and a constant one
takes a free TIEHI, so constants cost no other cell.

Each gate of the delta takes the free spare of its kind with the lowest
route cost to the pins that it joins. The cost of a pin is the length of
an L-shaped path in um, the cheaper of the two, in which every bin of
2.28 um whose released wires use more than 30% of the M2 to M5 tracks of
the leg's direction counts up to eight times over. The horizontal tracks of
the SAD array's rows near y = 51 um are the most used of the block (40 to
49%), and a net laid along them could not be routed beside the released
wires (R36). A spare that is the last free cell of its kind in a complete
cluster empties that cluster for the reach check. It is taken only where
the reach of Table 6.5.2 still holds without that cluster and the ones
emptied before it, and it costs 30 um more, so a fix gathers in few
clusters. The reach therefore holds after a fix as before it.

A used spare flop takes the nearest ungated leaf of ``clk``, the only
leaf that the stage carries out so far, and it stops on any other. The
flop is stitched in metal into a chain ahead of the chained flop of the
same leaf that stands nearest to it. Its scan input takes that flop's
scan input net, its scan enable the nearest leaf of the scan enable tree,
and that flop's scan input moves to the spare's QN. Both new links stay
between flops of one leaf and need no hold buffer. The stage prints the
chain lengths before and after.

Every net that the stage rewires loses its wires, and the router lays them
again after an incremental global route. It may rip up and reroute
released wires where it needs them, and never moves, adds, removes or
resizes a cell or swaps its threshold flavour. The tree's 31 root, bank
and delay chain nets carry a rule of double spacing. The router tapers
their pin accesses to the default rule and writes them without the rule,
and reading the database back it judges them at the double spacing, which
gives about 120 markers that it would clear by rerouting clock nets (R38).
For the route the rule is therefore lifted from those nets and set back
afterwards, and the rewired nets keep double spacing on M4 to M7, where
the clock trunks run. The stage stops with an error when the router ends with any
marker, when a clock net that it did not rewire changes its wire, when a
rerouted shape stands within the double spacing of a clock net with the
rule, or when any instance, master or place differs from the released
database. The fix has a sign-off configuration of its own
(``signoff/kyanite_me_drop_error.toml``) with the same locked limits.
Its frozen check compares base layers, pins and outline with the frozen
database, which ``make`` rebuilds from the RTL of record and proves equal
to the released one by a digest of its cells, places, rows, pins and
supply grid (``eco/layout_digest.tcl``, sign-off's rebuilt check); a
second digest, of every layer, holds the fix's database to the released
fix's. Equivalence is proved against the patched copy's synthesized
netlist, and the scan flush counts the used spare flops on their chains.

6.6 Decap
---------

The kit's DECAP cells (LVT, x2 to x10) are placed by a stage of their own
after the clock tree's last detailed placement and before global routing
(``flow/decap.tcl``), where the supply current switches hardest:

* in gaps within 1.5 um of a clock tree buffer or gate, in its row or the
  rows next to it,
* in 5 um bins where SAD array cells are most of the cells,
* in 5 um bins within 3 um of a bank's outline, since its supply current
  enters through the M4 pins over the whole macro.

Rows that a bank cuts are taken segment by segment. Half of each such gap,
from its middle, takes decap, and gaps narrower than two DECAPx2 are left
alone. Clock cells are the clock gates and every cell that drives a clock
net or carries a tree buffer's name, at any level of the hierarchy. The other half stays free, so the repair at
global route still finds room beside its endpoints, and the decap cells are
placed, not fixed, so legalization can move them. The stage reports the
distance from every flop to the nearest free span that holds a BUFx2 before
and after the decap. The ECO stage swaps thresholds only and needs no room.

The amount is set by room, and its effect is an estimate, since no dynamic
drop analysis is run. Each region's switched charge per cycle is taken from
sign-off's per-instance power on release 1.2 (run R33), as Q = P / (VDD f),
at FF, where the cells draw the most (30.20 mW against 22.77 mW at TT).
Against it stand the charge that the decap gives up within a droop of 5% of
VDD, from its capacitance in an ngspice run of the kit's cell netlists
(``scripts/decap_spice.py``), and the same for the quiet cells' own
capacitance. The estimate sets no pass or fail and is given with the
rebuild's record. The kit gives no Liberty view of the DECAP cells, so
sign-off's power leaves out their leakage, which the same ngspice run gives
at TT and SS.

7 Budgets
=========

7.1 Timing
----------

The effective period at the slow corner is about 730 ps, from 800 ps less
27 ps of uncertainty with 5% derating. The planned stage delays are given in
Table 8, and each leaves margin.

Table 8. Stage budgets at SS

=============================================================  =========
Path                                                           Planned
=============================================================  =========
SRAM clock to output (218 ps, 10% typical-only derate) to E1   300 ps
E1 to E2, byte alignment                                       350 ps
E2 to E3, broadcast across the array                           450 ps
E3 to E4, absolute difference                                  300 ps
Stall flags to every clock gate                                450 ps
Projection multiply, from registered operands                  450 ps
=============================================================  =========

A clock gate's clock arrives about 100 ps before its flops' clock, so the
stall flags have about 500 ps to reach the gates and not the whole period.
The SRAM figures rest on a typical-only model and are estimates. The port
budgets are those of the interface specification, section 1.2.

7.2 Area and cells
------------------

The first cell estimates of the units totalled about 33,000 at LANES 8,
below the 48,000 of the requirements, so the count of the trial synthesis
decided LANES. The trial synthesis (ORFS Yosys, LVT, SS corner, before scan
and buffering) gave 46,523 cells at LANES 8 and 49,109 at LANES 9. LANES 9 is
nearer 48,000 and is the design's setting. Table 9 gives the plan's estimate,
the trial count of each unit at LANES 9 (run R01) and the count of the frozen
RTL (run R10, commit 4916742).

Table 9. Cells of the units

===================  ================================================  ========  =========  =========
Module               Function                                          Estimate  Trial      Frozen
===================  ================================================  ========  =========  =========
``kme_reg_bridge``   Register port side in clk_reg, level handshake    300       532        532
``kme_regs``         Registers, two shadow sets, status, counters      1,800     2,051      2,051
``kme_project``      Seed intake, two 13x16 multipliers, landing,      3,500     6,196      7,197
                     projected bank update with write bypass
``kme_select``       Candidate list, rounding, clamping, overlap,      3,000     7,941      7,851
                     early and final sets, reserve
``kme_fetch``        Slots, AXI requests, held and dropped beats,      2,500     5,897      6,260
                     row merge, bank writes, HALT and IDLE
``kme_cur_intake``   Current block slots and row writes                700       397        397
``kme_sad_array``    Skid, alignment, lanes, adder trees,              17,500    21,576     21,610
                     accumulators
``kme_result``       Minimum over lanes, tie-break, output queue       2,000     3,650      3,692
``kme_seq``          Block and candidate sequencer, stall              1,500     699        700
Top level            Synchronizers, bank port multiplexers, wrappers             170        172
Total                                                                  32,800    49,109     50,462
===================  ================================================  ========  =========  =========

The projection, selection and fetch units came out two to three times their
estimates, and the sequencer and current intake below theirs. The total at
LANES 9 lies 2% above the 48,000 of the requirements, so the planned size of
the block is taken as the trial count, about 49,000 cells. The frozen RTL,
with the projection multipliers split over two stages and the selection
reserve, synthesizes to 50,462 cells (run R10). The RTL of release 1.8,
with STATUS.DROP_ERROR and the open-set release of section 4.3 with its
pipelines, synthesizes to 54,528 cells in sign-off's count (54,536 in the
flow's, 13,200 of them in ``kme_select``; R62), so the planned size is
taken as about 54,500 cells.

Standard cells take about 5,800 um2 (estimate), of which scan flops are
about 2,500 um2, and the macros 4,936 um2.

7.3 AXI load
------------

A final set reads at most 4 windows of 23 rows of two words, or 184 beats a
block. At 640 cycles a block this is 29% of the read data channel. Discarded
held beats add to it. A block requests at most eight windows, co-located,
projected, the five held and left, or 368 beats, which is 58% of the channel.
The workload requests 7,015 words for 36 blocks, 195 a block, or 30% at 640
cycles a block.

8 Verification
==============

8.1 Model and cases
-------------------

The reference model ``model/kme_model.py`` uses the Python standard library
only. Its unit tests run with ``python3 -m unittest discover -s model``.
``model/gen_cases.py`` writes the test cases into ``tests/cases/<case>/`` from
fixed seeds, and every generated file says so in its first line. LANES is
read from ``rtl/kyanite_me.sv``, so the cases must be generated again when
LANES changes. The case files are listed in Table 10. All are readable with
``$readmemh``, one word a line, with a comment only on the first line.

Table 10. Case files

==============  ======  ============================================================
File            Width   Content
==============  ======  ============================================================
``meta.hex``    32      memory base, memory words, ops, current beats, results, LANES
``mem.hex``     256     word i at base + 32i, byte k in bits [8k+7:8k]
``err.hex``     1       1 where the AXI model answers the word with SLVERR
``ops.hex``     96      ops, in order (Table 11)
``cur.hex``     128     current beats in stream order
``expect.hex``  64      expected results in order
``reads.hex``   51      AXI words of each block: [50] kept, [49:48] group, [47:32] block,
                        [31:0] address
==============  ======  ============================================================

The words of a block in ``reads.hex`` fall into four groups, issued in this
order: co-located and projected windows, the other early-set windows, the
reserve, and the windows that the final set adds. The order inside a group is
that of the interface specification, section 5.1. Kept marks the words of
a held window (groups 1 and 2, block column
above 0) that the final set keeps. A block whose held windows were dropped by
CTRL.HALT requests exactly these words again in its last group, so the
testbench takes them there, all or none, for the blocks from the last request
before HALT is set to two blocks past the last request before it is cleared.
The request order is checked across HALT and a register port reset, and starts
again from the first word after a core reset, when the frame is sent again.

An address outside the memory image is a testbench error, because the design
must never request it. The ops are run in order on one thread, and the
current beats are sent on their own thread. The ops are coded as in Table 11,
with the opcode in bits [95:88].

Table 11. Ops

======  ======================  ==================================================
Code    Op                      Fields
======  ======================  ==================================================
0x00    end                     none
0x01    register write          [39:32] address, [31:0] data, done before next op
0x02    seed record             [65] ``seed_last``, [64] ``seed_kind``, [63:0] data
0x03    wait                    until [31:0] results have been received
0x04    register read           [39:32] address, [31:0] expected value
======  ======================  ==================================================

8.2 Testbench runs
------------------

The testbench ``kyanite_me_tb`` is written from this specification and the
interface specification, and checks every result bit for bit against
``expect.hex``. Its runs take under 40 seconds together. The runs and their
cases are given in Table 12.

Table 12. Testbench runs

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 52

   * - Run
     - Case
     - Blocks
     - Purpose
   * - ``test=workload``
     - workload
     - 36
     - Sustained motion, three bands of 12 blocks, no injected stall. Prints
       ``FIGURE cycles_per_block N`` and gives the activity for power.
   * - ``test=stalls``
     - workload
     - 36
     - The same with random ``axi_rvalid``, ``res_ready`` and input gaps, so
       both stall sources fire
   * - ``test=left_displace``
     - left_displace
     - 60
     - Left displacing one and two prefetched windows, and two bands in
       which left brings two windows back from the reserve in every other
       block. Fails when a band takes more than 640 cycles a block after its
       column 0. Then a core reset and the frame sent again at 600 cycles
       of read latency, where a late window is reached by the search before
       its first beat arrives
   * - ``test=no_temporal``
     - no_temporal
     - 48
     - The first inter frame after an intra frame, with no co-located or
       projected candidate and four windows a block from left, top,
       top-right, zero, GMV0 and GMV1, and a band in which GMV0 comes back
       from the reserve between written windows. Fails when a band takes
       more than 640 cycles a block after its column 0
   * - ``test=regs_next_frame``
     - regs_next_frame
     - 80
     - Register reset values and masks, and the next frame's REF_BASE, GMV0
       and GMV1 written during the last blocks of a frame at W = 20. The AXI
       model takes about one request in two cycles, so the next band starts
       while the last block still requests its left window
   * - ``test=projection``
     - projection
     - 84
     - Motion in every direction, SCALE equal to and different from
       LAND_SCALE, collisions by cost and by source index, shuffled records.
       Then four bands with SCALE at 4095 and -4096 and LAND_SCALE at
       4095 and -4096, in which candidates clip to 32767 and -32768 in x and
       y, and the cheapest records have landing motions that clip and are
       dropped. Fails unless each factor limit and each clip of each factor
       and axis is reached
   * - ``test=edges_w256``
     - edges_w256
     - 256
     - W = 256, landings at columns -1 and 256, a 257th neighbour record,
       top-right of column 255
   * - ``test=edges_small``
     - edges_small
     - 17
     - W = 3 and W = 4 frames with candidates clamped at every edge, SLVERR
       on every word outside the picture
   * - ``test=read_error +then=drop_error``
     - read_error, then drop_error
     - 12, 32
     - One picture word answers SLVERR, results flagged, STATUS cleared.
       Then both resets are asserted together, the testbench clears its
       state and loads the second case, and the run passes only when both
       items pass. The second item has error words in held windows that
       the final set drops and in co-located windows, with STATUS read at
       random points during traffic. CTRL.HALT is set with a beat held so
       that it discards error beats, the register port is reset while
       DROP_ERROR is set, and a core reset clears it at the end
   * - ``test=short_band +paced``
     - short_band
     - 40
     - Bands with 8, 5, 3, 1 and no neighbour records and an early ``seed_last``,
       with current blocks that arrive after their windows and gaps in the
       seed stream
   * - ``test=reset_core``
     - reset_core
     - 16
     - HALT with results and current blocks stopped and a beat held, IDLE,
       then HALT cleared and the streams resumed with every result
       unchanged. Then the same ended by a core reset alone, an access in
       the first cycle after it, and the frame sent again
   * - ``test=reset_reg``
     - reset_reg
     - 16
     - Register port reset alone in mid-traffic, during an access, with an
       access in the first cycle after it

8.3 Project checks
------------------

The project's own scripts cover a scan flush through every chain, a short
four-state simulation in Icarus in which no control output is unknown after
reset, the floorplan and scan targets (utilization, keep-outs, pin sides,
macro orientation, chains and layers), the SLVT share, clock skew and
insertion delay, and the worst slack on the stall fanout. The checks of the
sign-off command are configured in ``signoff/kyanite_me.toml`` and are not
repeated by the project.

Three of the mutants that no testbench run catches are proved equivalent
to the design: the projected bank enable held high and the fetch unit's
``response_ptr[2]`` cleared in ``next_open`` by
``tb/formal/mutant_proofs.sh`` (Yosys and ABC, run R16), and the
neighbour count's update condition held high by
``scripts/mutant_proof_102.sh``. The proof of the fetch mutant assumes the
AXI4 rule that the interconnect returns a beat only for a read that it has
accepted, and that it is reset with ``rst_n``. The other survivors, in the
selection unit's ordering and release of an open set's early windows,
change only when a window is requested or written, and the README lists
them.

The set, clear and reset rules of STATUS.DROP_ERROR (interface
specification, section 2.2) are proved by induction on ``kme_regs`` with
every input free by ``tb/formal/drop_error_proof.sh`` (Yosys). The proof
covers a set and a clearing write in the same cycle, which the testbench
cannot aim for from the register port, and checks that a read of STATUS
returns the bit. The script also runs the proof on a copy of ``kme_regs``
in which the clear wins over the set, and fails unless that copy is
rejected.

9 Speed grade at 750 ps
=======================

9.1 Reason
----------

The grade ``kyanite_me_1333`` runs ``clk`` at 750 ps (1.333 GHz), so that
one engine serves one DCI 4K stream (4096x2160 at 60 frames per second).
Such a frame has 256 x 135 = 34,560 blocks, so a stream needs 2,073,600
blocks a second, and at 640 cycles a block the clock must be at least
1.327 GHz. The grade gives 2,083,333 blocks a second at 640 cycles a block,
and the workload's 526 cycles a block leave the same margin as at
1.25 GHz.

The grade is a second implementation of the RTL of record and of the
800 ps part's netlist, with the same LANES, testbench, cases, outline,
signal and supply pins, macro places, layers, spares and decap, so that it
takes the same place on the chip. Its netlist is the 800 ps part's
synthesized netlist with one change of structure and none of function,
the split of section 9.3. Its function is the 800 ps part's, STATUS[2]
DROP_ERROR among it (interface specification, section 2.1). It is built by
``flow/grade_1333.mk`` in ``build/grade_1333`` from the 800 ps part's
scripts, each of which takes the grade's settings as arguments whose
defaults give the 800 ps part's, and it is signed off by
``signoff/kyanite_me_1333.toml``.

9.2 Clocks and budgets
----------------------

The grade's modes are those of Table 5 with ``clk`` at 750 ps in func.
Corners, derates, uncertainty and the external delays of every port are
release 1.3's, so the AXI inputs keep 310 ps inside the block and the
streams 390 ps. The crossing bounds of the functional constraints are one
core period, 750 ps. The effective period at SS is about 680 ps against
730 ps. The release margins are release 1.3's: setup at SS at least
+12 ps and hold at FF at least +8 ps in both modes.

Table 13 gives the stage budgets at 750 ps against those of Table 8.

Table 13. Stage budgets at SS, 750 ps grade

=============================================================  =========  =========
Path                                                           800 ps     750 ps
=============================================================  =========  =========
SRAM clock to output (218 ps, 10% typical-only derate) to E1   300 ps     300 ps
E1 to E2, byte alignment                                       350 ps     350 ps
E2 to E3, broadcast across the array                           450 ps     450 ps
E3 to E4, absolute difference                                  300 ps     300 ps
Stall flags to every clock gate                                450 ps     400 ps
Projection multiply, from registered operands                  450 ps     450 ps
AXI input to its first register (after 440 ps outside)         270 ps     220 ps
=============================================================  =========  =========

Release 1.3 closed with about 400 endpoints within +62 ps of setup at
800 ps, so every one of them needs work at 750 ps. Their count by unit
and register group on release 1.3's routed database is kept in run R44.
The largest groups are the selection unit's overlap test and final-set
decode, the projection unit's two multiply stages and its landing, the
lanes' E4 to E6 adder tree, and the AXI read inputs.

9.3 Threshold, placement and clock plan
---------------------------------------

Cells are LVT as in release 1.3. SLVT is planned on under 15% of cells
and allowed on 32% at most. The flow's repairs use SLVT as before, and
the threshold stage on the routed database takes every cell of a path
within 15 ps of setup at SS to SLVT, flops of such paths included, and
then takes cells of paths within 10 ps of hold at FF one threshold slower.
The setup margin is 3 ps above the 800 ps part's, and the hold margin is
10 ps on both parts, since sign-off read hold up to 1.5 ps worse than the
stage (runs R51 and R57); the stage also reads the constraints again
once it has moved the tree's top buffers, since the port budgets count
from the mean arrival that the move changes (run R52). A path that no
cell of which has 60 ps of setup room at SS gets its cells tried in turn:
a swap stays only where, timed after it, setup through the cell keeps the
15 ps margin and hold at its data pins gets no worse (run R54, a scan hop
of the SAD array whose only cell is its launching flop); the 800 ps part
does the same from release 1.7 on.

The grade's hold repair puts buffers on the banks' inputs at the banks'
pins, in the banks' modules, where release 1.3 has none; on the projected
bank's write data they stood 20 to 23 um from a spare cluster and took
the banks' group past the spare plan's 95th percentile of 20 um (runs R51
and R52). After each hold repair the grade moves every hold buffer that
drives a macro pin toward its nearest spare cluster until it is 15 um
from it, and then legalizes (run R54); the 800 ps part does the same from
release 1.7 on, after its banks' group reached 21.1 um (run R57).

The AXI read inputs cannot meet 220 ps from the pins to the fetch unit's
response counters through the logic that synthesis gave them: it merges
``accept = axi_rvalid & axi_rready`` five levels deep into the counters'
next-state logic, and with every cell and flop of it SLVT and the logic
moved under the north pins the grade still missed setup by about 25 ps
(runs R48 and R49). The grade's netlist therefore splits that logic by the
value of ``axi_rvalid`` (Shannon expansion, ``flow/grade_rvalid_split.py``):
the combinational cone that ``axi_rvalid`` reaches in ``kme_fetch`` is
built twice, with ``axi_rvalid`` low and high, each copy mapped afresh with
the constant folded in, and one gate on each of the cone's 36 outputs picks
a copy by ``axi_rvalid``. The port then passes one gate to the registers,
and the copies start from registers, which have the whole period. The
split is proved equal to the cone before the netlist is written, and
sign-off proves the grade's netlist against the RTL. The RTL, its registers
and the read latency are release 1.3's (run R50). An input register on
``axi_rvalid`` and ``axi_rresp`` would also close the group, at one cycle
more of read latency, and is not needed.

On the netlist of release 1.8 the grade misses setup at SS by 13.0 ps on
13 endpoints, the worst on the SAD array's E5 to E6 adders of lane 7
(runs R61 and R62), with every cell of the path SLVT after the threshold
stage. Each lane stretches between the current banks on the west edge and
the result unit on the east, and the placer breaks it at its E5 or E6
registers (run R32): at global route lane 7's worst path runs 187 um,
Manhattan, from its E5 register at (68, 50) um through adders split
between (90, 49) and (116, 103) um to its E6 register at (162, 101) um
(R62). The measure that remains is a register stage on the row sum, which
changes the lanes' pass timing; it is not made. On the netlist with the
open-set request rule (run R63; the path's placement there was not
traced) the grade meets setup at SS by +15.3 ps and hold
at FF by +8.8 ps, above its goals of +12 and +8 ps.

The clock tree is built as the 800 ps part's. The grade's latest group
came earlier than the 800 ps part's, so the threshold stage takes the
tree's top buffers on every branch from the ``clk`` pin one threshold
slower until the mean arrival of ``clk`` at the registers at SS is within
2 ps of the 800 ps part's of the same build, which that part's threshold
stage writes. That moves every register and bank alike, keeps the mean
within 5 ps of the 800 ps part's at each corner, and lets one chip tree
serve both parts (run R58: with release 1.3's 241.0 ps as the target,
the grade came 5.4 ps before the 800 ps part). A tree with less
insertion below its last common point would take 5% of the uncommon
latency off the register paths. It would not help the port paths, whose
reference clock parts from the capture clock at the root, and the delay
taken from the branches would have to go into the trunk to hold the
mean arrival. It was not built.

9.4 Power grid
--------------

The grade takes about 11% more current than release 1.3 through the same
M9 supply pins. The chip's grid was given what release 1.3's own drop
leaves of 3%, and its own drop grows with the block's current, so the
grade's own static drop must stay within about 12.1 mV on VDD and 8.1 mV
on VSS at its workload power. The grade's grid has three M8 straps for
each of release 1.3's (every 7.2 um) and bank straps every 2.7 um,
with the M9 supply pins unchanged. The integration notes give the
measured split.
