=====================================
Kyanite-ME interface specification
=====================================

Kyanite-ME is the motion search engine of one video stream. It takes seed
vectors and current 16x16 luma blocks on two input streams, reads reference
pixels through an AXI4 read port, and returns one result record a block on an
output stream. Software sets it up through a register port on its own clock.
The function that turns the inputs into results is specified in the Kyanite-ME
specification, section 2. This document specifies what is seen at the ports
and registers.

LANES is the top-level parameter of ``kyanite_me`` (planned 8, accepted 6 to
10). It changes the search range and the cycle count, and nothing at the ports.

1 Ports
=======

1.1 Port list
-------------

The ports of ``kyanite_me`` are listed in Table 1. Every port of an interface
carries its prefix. All ports except the register port and the scan ports are
in the ``clk`` domain.

Table 1. Ports

=================  =====  =====  =========  ==============================================
Name               Dir    Width  Clock      Description
=================  =====  =====  =========  ==============================================
``clk``            in     1                 Core clock, 1.25 GHz
``rst_n``          in     1      async      Core reset, active low
``clk_reg``        in     1                 Register port clock, 200 MHz
``rst_reg_n``      in     1      async      Register port reset, active low
``axi_arvalid``    out    1      clk        Read request valid
``axi_arready``    in     1      clk        Read request accepted
``axi_araddr``     out    32     clk        Byte address, 32-byte aligned
``axi_arlen``      out    8      clk        Always 0 (one beat)
``axi_arsize``     out    3      clk        Always 5 (32 bytes)
``axi_arburst``    out    2      clk        Always 1 (INCR)
``axi_rvalid``     in     1      clk        Read data valid
``axi_rready``     out    1      clk        Read data accepted
``axi_rdata``      in     256    clk        Byte k is the byte at ``araddr + k``
``axi_rresp``      in     2      clk        Bit 1 set marks an error beat
``axi_rlast``      in     1      clk        Not used (every burst has one beat)
``cur_valid``      in     1      clk        Current beat valid
``cur_ready``      out    1      clk        Current beat accepted
``cur_data``       in     128    clk        One row of 16 pixels
``seed_valid``     in     1      clk        Seed record valid
``seed_ready``     out    1      clk        Seed record accepted
``seed_data``      in     64     clk        Seed record
``seed_kind``      in     1      clk        0 neighbour record, 1 temporal record
``seed_last``      in     1      clk        Last record of the band
``res_valid``      out    1      clk        Result valid
``res_ready``      in     1      clk        Result accepted
``res_data``       out    64     clk        Result record
``reg_req``        in     1      clk_reg    Access request (level)
``reg_we``         in     1      clk_reg    1 write, 0 read
``reg_addr``       in     8      clk_reg    Byte address
``reg_wdata``      in     32     clk_reg    Write data
``reg_ack``        out    1      clk_reg    Access acknowledge (level)
``reg_rdata``      out    32     clk_reg    Read data, valid while ``reg_ack`` is high
``scan_en``        in     1      both       Scan shift enable
``scan_in``        in     8      both       Scan chain inputs, chain 7 on ``clk_reg``
``scan_out``       out    8      both       Scan chain outputs, chain 7 on ``clk_reg``
=================  =====  =====  =========  ==============================================

A transfer on a valid/ready stream takes place at a rising edge of ``clk``
where both are high. Valid must not fall, and data must not change, until the
transfer. Ready may change at any time.

1.2 Edges and delays
--------------------

The external delays that the constraints apply to each interface are given in
Table 2.

Table 2. Interface budgets

================  =====  ==================
Interface         Edge   External delay
================  =====  ==================
``axi_``          north  440 ps in and out
``cur_``          west   360 ps in and out
``seed_``         west   360 ps in and out
``res_``          east   360 ps in and out
``reg_``          south  2.5 ns in and out
clocks, resets    south  none
================  =====  ==================

Each external delay counts from the clock edge as it arrives at the block's
registers, not from the edge at the clock pin. The constraints take the mean
arrival over the registers of each clock, at each corner, as the reference of
every port of that clock. The chip must therefore clock the registers on the
far side of each port with the same latency at each corner, within the skew
that its own budget allows. Clocked from the pin instead, every port would
lose the block's insertion delay from its budget. The arrivals of the routed
block are given in Table 3. Those of release 1.2 (run R33) are earlier
than those of release 1.1 (run R27: ``clk`` 250.8 ps at SS and 153.4 ps at
FF), since its clock tree is smaller (253 tree buffers against 365).

Table 3. Mean clock arrival at the registers (run R33)

===========  ===========  ===========
Clock        SS           FF
===========  ===========  ===========
``clk``      240.4 ps     148.1 ps
``clk_reg``  54.2 ps      33.7 ps
===========  ===========  ===========

1.3 The 1.333 GHz grade
-----------------------

The grade ``kyanite_me_1333`` has the same ports, pins and edges, with
``clk`` at 750 ps (1.333 GHz). Every external delay is that of Table 2 in
time, so less of the period is left inside the block, as Table 2a gives.
The delays count from the mean arrival of the grade's own clock at its
registers, which is held within 5 ps of the 800 ps part's at each corner
(integration notes, sections 2.2 and 9.2).

Table 2a. Interface budgets of the 1.333 GHz grade

================  =========  ==================  ==============
Interface         Period     External delay      Left inside
================  =========  ==================  ==============
``axi_``          750 ps     440 ps in and out   310 ps
``cur_``          750 ps     360 ps in and out   390 ps
``seed_``         750 ps     360 ps in and out   390 ps
``res_``          750 ps     360 ps in and out   390 ps
``reg_``          5 ns       2.5 ns in and out   2.5 ns
================  =========  ==================  ==============

2 Registers
===========

2.1 Register map
----------------

The registers are listed in Table 4. Addresses are byte addresses, and every
register is 32 bits wide. An address not listed in Table 4, such as one that
is not a multiple of 4, is unmapped. Unused bits and unmapped addresses
read 0. Writes to them, and to read-only fields, are ignored.

Table 4. Registers

====  ===========  =======  ========  ===========  =============================================
Addr  Name         Bits     Access    Reset        Description
====  ===========  =======  ========  ===========  =============================================
0x00  CTRL         [0]      rw        0            HALT: start no new AXI read, drop held beats
0x04  STATUS       [0]      ro        1            IDLE: no AXI read outstanding
0x04  STATUS       [1]      rw1c      0            READ_ERROR: an error beat was written
0x04  STATUS       [2]      rw1c      0            DROP_ERROR: an error beat was discarded (1)
0x08  GEOMETRY     [8:0]    rw        240          WIDTH, blocks a band (2 to 256)
0x08  GEOMETRY     [24:16]  rw        135          HEIGHT, bands a frame (2 to 256)
0x0C  REF_BASE     [31:5]   rw        0            Byte address of reference pixel (0, 0)
0x10  REF_STRIDE   [15:5]   rw        0x0F00       Bytes from one reference row to the next
0x14  SCALE        [12:0]   rw        0x100        Candidate factor, signed, 256 is 1.0
0x18  LAND_SCALE   [12:0]   rw        0x100        Landing factor, signed, 256 is 1.0
0x1C  GMV0         [31:0]   rw        0x00008000   Global vector 0, [15:0] x, [31:16] y
0x20  GMV1         [31:0]   rw        0x00008000   Global vector 1, [15:0] x, [31:16] y
0x24  BLOCK_COUNT  [31:0]   ro        0            Results transferred since core reset
0x28  BAND         [7:0]    ro        0            Band row of the next band to start
====  ===========  =======  ========  ===========  =============================================

(1) STATUS[2] is carried by both parts of release 1.6, and by releases 1.4
and 1.4.1, which made it in metal alone on release 1.3's spare cells. On a
part built from release 1.3's masks without that fix, and on release 1.5's
grade, it is an unused bit: it reads 0 and ignores writes.

REF_BASE bits [4:0] and REF_STRIDE bits [4:0] read 0, so reference rows start
on 32-byte words. GMV0 and GMV1 are quarter-pel vectors, and an x of 0x8000
marks the vector absent. BLOCK_COUNT wraps at 2\ :sup:`32`. WIDTH and HEIGHT
must be kept within 2 to 256, and other values give undefined results.

2.2 When a write takes effect
-----------------------------

CTRL and STATUS act from the cycle after the write is performed. GEOMETRY,
REF_BASE, REF_STRIDE, SCALE, LAND_SCALE, GMV0 and GMV1 reach the datapath only
through two shadow sets, so a write never changes a band that has started.

* The seed set is copied from the registers at the edge after the one that
  accepts the first seed record of a band. It holds the seven registers and
  the band row.
* The search set is copied from the seed set when block 0 of the band gets its
  final candidate set. Selection reads only the search set, and projection
  reads only the seed set.

A write therefore belongs to the first band whose first seed record is accepted
at or after the edge at which the write is performed. Because the next band's seeds are accepted only
after the last block of the current band has its final set (section 4.3), the
search set of a band always equals its seed set.

Selection computes the address of each window from the search set and passes
it to the fetcher with the window, and fetch issues the window's requests from
that copy. Block 0 of a band is selected only after every window of the
previous band's last block has been passed on. A block whose requests are
still being issued when the next band starts therefore keeps the REF_BASE and
REF_STRIDE of its own band.

The band row is 0 for the first band after a core reset. Every later band takes
the previous band row plus 1, or 0 when the previous row was HEIGHT - 1 of the
previous band's seed set. BAND shows the row that the next band will take.

STATUS.READ_ERROR is set when an error beat is written into a window, and
STATUS.DROP_ERROR when an error beat of a dropped window is discarded (section
5.3). Each is cleared by writing 1 to its bit, and a write of 0 leaves it
unchanged. When a bit is set and cleared in one cycle, it is set. Apart from
such a write, only the core reset clears them.

3 Register port
===============

3.1 Handshake
-------------

The port is a four-phase handshake on ``clk_reg``.

1. The master raises ``reg_req`` with ``reg_addr``, ``reg_we`` and
   ``reg_wdata`` stable. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must
   settle at their pins no later than ``reg_req`` rises.
2. The core performs the access once and ``reg_ack`` rises. For a read,
   ``reg_rdata`` holds the value while ``reg_ack`` is high.
3. The master lowers ``reg_req``, and ``reg_ack`` falls after it.
4. The next ``reg_req`` may rise in the cycle after ``reg_ack`` falls.

Address, direction and write data must stay stable from the rise of
``reg_req`` until ``reg_ack`` is high. The request crosses into ``clk`` as a
level through two flops, and the acknowledge returns the same way, so an
access takes a few cycles of each clock and its latency is not fixed. The
access is performed at the third rising edge of ``clk`` after the first edge
that samples ``reg_req`` high. Read data is captured at that edge in a ``clk``
register, which holds it until the request has fallen, across a core reset
too. The port copies it into a ``clk_reg`` register when the synchronized
acknowledge rises, so ``reg_rdata`` is one value that the register held when
the access was performed.

3.2 Reset of the handshake
--------------------------

The core half of the handshake belongs to the register port. It is reset by
``rst_reg_n`` through its own synchronizer into ``clk``, and never by
``rst_n``. Section 7 gives what each reset does to an access in flight.

4 Streams
=========

4.1 Seed records
----------------

A band is one row of WIDTH blocks (W below). Its seeds are neighbour records in
column order and any number of temporal records, interleaved in any order,
with ``seed_last`` set on the last record of the band. The record formats are
given in Table 5. Vectors are 16-bit two's complement in quarter pel.

Table 5. Seed records

==============  ===========  ===================================
Record          Bits         Field
==============  ===========  ===================================
Neighbour (0)   [15:0]       co-located x (0x8000 absent)
Neighbour (0)   [31:16]      co-located y
Neighbour (0)   [47:32]      top x (0x8000 absent)
Neighbour (0)   [63:48]      top y
Temporal (1)    [15:0]       stored vector x
Temporal (1)    [31:16]      stored vector y
Temporal (1)    [47:32]      stored cost, unsigned
Temporal (1)    [55:48]      source column, unsigned
Temporal (1)    [63:56]      source row, unsigned
==============  ===========  ===================================

The k-th neighbour record of a band (k from 0) belongs to column k. Records
with k at or above W are accepted and ignored. Columns at or above the number
of neighbour records that arrived by ``seed_last`` are absent, which means
their co-located and top vectors are both absent. A band can have no neighbour
record at all, and its last record can be of either kind.

4.2 Current blocks
------------------

Current blocks arrive in raster order, W blocks a band, each as 16 beats. Beat
j is row j of the block, with pixel i in ``cur_data[8i+7:8i]``. The stream is
independent of the seed stream. The engine holds up to eight current blocks,
counting the block under search, and ``cur_ready`` is low while no block slot
is free. ``cur_ready`` is also low after each accepted beat until its row is
written, for at least one cycle.

4.3 Band acceptance
-------------------

``seed_ready`` is high while the seeds of a band are accepted, and may fall
between records while temporal records are projected (two cycles each). After
``seed_last`` of a band is accepted, ``seed_ready`` stays low until the last
block of the band (column W-1) has its final candidate set. The band's first
block is selected only after its ``seed_last`` has been accepted and all its
temporal records are projected. A band whose ``seed_last`` never arrives is
never processed.

4.4 Results
-----------

One result leaves for every block, in block order. The format is given in
Table 6.

Table 6. Result record

========  =============================================================
Bits      Field
========  =============================================================
[15:0]    x of the best vector, quarter pel, two's complement
[31:16]   y of the best vector
[47:32]   SAD of the best vector, unsigned (at most 65,280)
[55:48]   block column
[58:56]   kind of the winning candidate (Table 7)
[61:59]   number of candidates searched, 1 to 4
[62]      read error: a window of this block held an error beat
[63]      0
========  =============================================================

The candidate kinds are coded as in Table 7. The order of the table is the
order of selection.

Table 7. Candidate kinds

====  =============================================
Code  Candidate
====  =============================================
0     co-located (neighbour record of the column)
1     projected (temporal records)
2     left (result of the previous block)
3     top (neighbour record of the column)
4     top-right (top of the next column's record)
5     zero vector
6     GMV0
7     GMV1
====  =============================================

The result unit holds a two-entry queue. While ``res_ready`` is low and the
queue is full, the whole pipeline stalls and nothing is lost.

5 AXI read port
===============

5.1 Requests
------------

Every request has ``axi_arlen`` 0, ``axi_arsize`` 5 and ``axi_arburst`` INCR,
with a 32-byte aligned ``axi_araddr``. There is one ID, and beats return in
request order. Up to 200 cycles of read latency, from the edge that transfers
a request to the edge that transfers its beat, are covered by the cycle
budget, and longer latency only costs throughput.

A window of candidate (cx, cy) of block (x, y) has its first pixel column at
``xf = 16x + cx - floor(LANES/2)`` and covers columns ``xf`` to
``xf + 14 + LANES`` of rows ``16y + cy - 4`` to ``16y + cy + 18``.
Pixel (X, Y) is the byte at ``REF_BASE + Y * REF_STRIDE + X``, modulo 2^32.
For each row only the one or two 32-byte words that hold window pixels are
requested, in address order, and rows are requested in order. Candidates are
clamped so that every window lies inside the picture of 16W x 16H pixels,
and no word that holds no picture pixel is ever requested.

The requests of a block are issued in this order:

1. the co-located and projected windows, which are always kept,
2. the other windows of the early set (the selection made with left absent),
3. the reserve, the other candidates that the final set can bring back
   (Kyanite-ME specification, section 2.3),
4. after the final set is known, the window of left if the final set keeps it,
   and the kept windows whose held beats HALT dropped (section 5.4).

Inside a group the order of the windows is free, except that an open set's
early-set windows follow the order given in section 5.2. The words of each
window keep the order given above.

Every request of a block is issued after every request of the previous block.
The early-set reads of block x are therefore issued during block x-1, behind
all of block x-1's reads, and a held beat never stands in front of a beat
that an earlier block needs.

5.2 Beats
---------

The beats of co-located and projected windows, and of every early-set window
of column 0, are accepted as they arrive. The beats of the other early-set
windows and of the reserve are held with ``axi_rready`` low until the final
set of their block is known. They are then written into the banks if the
final set keeps the window, or accepted and discarded if it drops it.

A block without a co-located or projected window, after column 0 (an open
set), requests its early-set windows held, one at a time, and then its
reserve, and releases early-set windows one at a time in the order of
request; the beats of a released window are accepted as they arrive.

While the previous block has more than 13 passes left to compare (eight
for each of its final candidates, less those compared) and its result has
not been queued, an early-set window is requested only when the second to
fourth conditions of its release below hold of it; of several such windows
the first in the order below goes first. Once the previous block has 13
passes or fewer left, or its result is queued, the early-set windows not
yet requested are requested without waiting, in four classes (these
choices are judged in a pipeline, on the previous block's search as it
stood two to four cycles earlier):

1. those whose second to fourth conditions of release hold;
2. of the others, those that neither the best so far (once a pass is
   compared) overlaps nor a range of a final candidate of the previous
   block whose passes are not all compared reaches, and that are not in
   class 4;
3. the others not in class 4, which such a range reaches;
4. those that the best so far overlaps, and the last window of a full early
   set of four when the best so far (once a pass is compared) overlaps no
   other early-set window or a range not yet searched is not covered by
   another early-set window.

Inside a class, the order has three groups: first the windows that no range
of a final candidate of the previous block reaches, then those that the
range of the previous block's left candidate does not reach, each group
from the highest kind to the lowest, and then the rest from the lowest kind
to the highest. The last window of a full early set of four goes behind the
others of its group instead, unless the range of the previous block's left
candidate lies wholly within the overlap of one of the early-set windows
(or the previous block has no left candidate). Here the range of a
candidate is the 8 x LANES vectors that its window searches, a range
reaches a window when some vector of it overlaps the window as in section
2.3 of the specification, and a window covers a range when every vector of
it does. Each pass takes at least 16 cycles, so the windows requested once
13 passes are left have their first beats, at 200 cycles of latency, about
when the previous block's search ends, and a window that left drops stands
behind the windows that the search so far lets go.

The first window in the order of request not yet released is released in
a cycle in which all of the following hold, judged on the previous block's
search as it stands at that cycle's start (the registered state described in the specification,
sections 4.3 and 4.4). The conditions are judged in a pipeline, so a
release also needs that search (its best so far, whether a pass is
compared, and which final candidates have all eight passes compared) to
be the same at the start of this cycle and of the four before it, and the
block to have been in its early-set requests, its left not yet fed, in
each of the three cycles before this one:

* its request has been issued, the block's left has not yet been fed to its
  final set, HALT is 0, no held beat of the block was dropped by HALT, and
  the previous block has at least one final candidate whose eight passes
  are not all compared;
* once a pass of the previous block is compared, the best vector so far,
  clamped as the block's candidates are, does not overlap the window, and
  no range of a final candidate of the previous block whose passes are not
  all compared reaches it;
* no reserve window that left can bring back comes before it in kind order
  and overlaps it, and it stands at place r among the early-set windows
  with r plus the number of such reserve windows before it below four, or
  no such reserve window comes before it; a reserve window can come back
  unless an early-set window before it that overlaps it can be dropped by
  neither the best so far (overlapping it and not the reserve window) nor a
  range not yet searched (reaching it and not covered by the reserve
  window);
* if it is the last window of a full early set, the best so far, once a pass
  is compared, overlaps another early-set window, and each range not yet
  searched is covered by another early-set window.

The previous block always has at least one final candidate, so the last
condition never holds vacuously of a block whose previous block has no
co-located, projected, left, top or top-right candidate: that block's zero
and global candidates take part like any other. A window that is not
released stays held until the final set, and every window requested after
it waits behind it. ``axi_rready`` can therefore stay low for a whole block,
and the interconnect must hold the beat as AXI4 requires. Up to 230
beats of one block (five windows of 46 beats) can wait held, and at most 255
reads are outstanding.

5.3 Read errors
---------------

A beat with ``axi_rresp[1]`` set is an error beat. An error beat that is
written into a window is written as 32 zero pixels, the window is flagged
and STATUS.READ_ERROR is set. The result of the block has bit 62 set when a
flagged window is searched, that is when the final set keeps it. Pixels
outside the window that share an error word are not used. READ_ERROR is set
at the third rising edge of ``clk`` after the edge that accepts the last
beat of the row that holds the error beat.

An error beat of a held window that is dropped, by the final set or by HALT
(section 5.4), is accepted and discarded. It reaches no bank and no result,
and sets STATUS.DROP_ERROR instead, so that a bad REF_BASE or a failing
interconnect shows before a kept window meets it. DROP_ERROR is set at the
second rising edge of ``clk`` after the edge that accepts the beat. Each
error beat sets one bit, as follows.

* A beat of a co-located or projected window, of any window of column 0, of
  an early-set window that an open set releases (section 5.2), of a held
  window that the final set keeps, of the window of left, or of a window
  requested again after HALT is written and sets READ_ERROR only. A
  released window that the final set then drops (only where clamping at a
  picture edge moves a vector onto it) is not searched, so it sets
  READ_ERROR and no result has bit 62 set.
* A beat of a held window that the final set drops is discarded and sets
  DROP_ERROR only.
* A held beat of a block whose held beats HALT dropped sets DROP_ERROR, also
  when the final set later keeps its window. This holds for the beats that
  HALT discards and for the held windows of that block that are queued after
  HALT is cleared, which its final set discards whatever it keeps. Every
  window that the final set keeps is then requested again, and the new beat
  is written and sets READ_ERROR if it is an error beat too.

A word read by a kept window and by a dropped window gives one error beat
to each, so it sets both bits.

5.4 HALT and IDLE
-----------------

While CTRL.HALT is 1, no new request starts. A request already presented with
``axi_arvalid`` high stays until ``axi_arready``, as AXI4 requires. Everything
else keeps running, so blocks whose windows are all requested complete, and
later blocks wait for their windows. Clearing HALT resumes the requests with
nothing lost. STATUS.IDLE is 1 when ``axi_arvalid`` is low and every beat of
every issued read has been accepted.

IDLE rises at the edge that accepts the last beat, before the error bits of
the last beats are set (section 5.3). The STATUS read that first returns
IDLE 1 may therefore show READ_ERROR or DROP_ERROR still 0 for those beats.
Any later STATUS read shows them, because a register access takes more than
three ``clk`` cycles.

The read-address channel has a two-entry register slice. A request that
waits in its second entry when HALT is set is held there and does not count
as issued, so IDLE can rise with it. It is presented on the port once HALT
is cleared, and IDLE is 0 from the cycle after HALT clears until that
request's beat is accepted. A core reset discards the held request.

While HALT is 1, the held beats of every block (section 5.2) are accepted and
discarded without waiting for its final set, so IDLE rises whatever the
streams do, even when no result is taken and no current block arrives. Error
beats among them set STATUS.DROP_ERROR (section 5.3). The final set of a
block whose held beats were dropped requests the windows that it keeps
again, after the window of left, and its result is unchanged. The drop waits
at most the three cycles in which a final set passes its decision to the
fetcher.

6 Shared resources and ordering
===============================

6.1 Outcomes
------------

Table 8 gives the outcome wherever two requests can meet on one address or
resource, and states where the order is free.

Table 8. Requests that meet

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Register written while a band is in flight
     - The write joins the next band to start (section 2.2).
   * - Next frame's registers written during a band's last block
     - Same rule. The last block keeps its search set and the addresses of
       its windows, and the next band takes the new values at its first seed
       record.
   * - Two temporal records land on one column
     - The lower stored cost wins, then the lower source index (row in bits
       [15:8], column in [7:0]). The field does not depend on record order.
       A later record with equal cost and index is ignored.
   * - Seed of the next band while the last block of a band is searched
     - Accepted once the last block has its final set. It fills the seed
       set, which the block under search no longer reads.
   * - Neighbour and temporal records of one band
     - The order between the kinds is free. Neighbour records keep column
       order.
   * - Current beats and seed records
     - The order is free. Each stream has its own flow control.
   * - Window fill and window read on one bank
     - The fill wins. The SAD pipeline stalls for the fill cycle and the read
       in flight is held in the skid register, so the result is unchanged and
       each row written costs one cycle.
   * - Written error beat and a write of 1 to STATUS bit 1
     - READ_ERROR is set when the clear is performed at or before the third
       edge after the edge that accepts the last beat of the row. A later
       clear clears it.
   * - Error beat of a dropped window and a write of 1 to STATUS bit 2
     - DROP_ERROR is set when the clear is performed at or before the second
       edge after the edge that accepts the beat. A later clear clears it.
   * - Error beat held when HALT drops it, in a window that the final set
       keeps
     - DROP_ERROR is set. The window is requested again, and its new beat
       sets READ_ERROR if it is an error beat too (section 5.3).
   * - HALT cleared while held windows of a block whose held beats HALT
       dropped are still queued
     - The final set of that block discards their beats whatever it keeps,
       and error beats among them set DROP_ERROR. Every window that it keeps
       is requested again (section 5.3).
   * - Word read by a kept and a dropped window
     - READ_ERROR and DROP_ERROR are both set.
   * - Result queue full when a block finishes
     - The pipeline stalls until ``res_ready`` takes a result.
   * - Register read of BLOCK_COUNT, BAND or STATUS during traffic
     - The value at the cycle the access is performed. The order against
       stream transfers is free.
   * - HALT set with reads outstanding
     - Outstanding reads complete, held beats are discarded and no new
       request starts. IDLE rises when the last beat is accepted, whether or
       not the streams move (section 5.4).
   * - HALT set while a block's final set is made
     - The final set's decision on its held windows takes effect first, and
       the drop follows within three cycles. The block's result is
       unchanged.
   * - Register access across a core reset
     - Section 7.2.
   * - Register access across a register port reset
     - Section 7.3.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is sampled by a two-flop synchronizer at every rising edge of
``clk``. Let edge A be the first edge that samples it low and edge B the first
that samples it high again. The synchronized reset is asserted from edge A+1
to edge B+1, and the exact cycles are given in Table 9.

Table 9. Core reset timing

=========================================  ===================================
Event                                      Edge
=========================================  ===================================
Last transfer on a ``clk`` port            A+1
Stream ready and valid outputs low         after A+1 until after B+2
Core state at its reset values             after every edge from A+2 to B+1
First transfer on a ``clk`` port           B+3
=========================================  ===================================

The stream ready and valid outputs are ``seed_ready``, ``cur_ready``,
``res_valid``, ``axi_arvalid`` and ``axi_rready``.

These outputs are gated by the synchronized reset, so they fall right after
edge A+1. A core reset resets the registers (except the register
port's handshake), both shadow sets, the band row, the projected and neighbour
fields, all slots and queues, and BLOCK_COUNT, and it clears READ_ERROR and
DROP_ERROR. Seeds, current beats, results and reads in flight are lost, and
the system restarts the frame after the reset.

The reset can be as short as one ``clk`` cycle, with edge B the edge after
edge A. A beat accepted at edge A+1 or earlier sets neither READ_ERROR nor
DROP_ERROR after the reset, even where section 5.3 would set the bit at a
later edge than B+1.

``rst_n`` is also the reset of the AXI port. AXI4 resets both ends of an
interface together, so the interconnect's port must be reset with it. To reset
the core alone while the interconnect runs, software sets CTRL.HALT, waits for
STATUS.IDLE, reads STATUS once more to collect READ_ERROR and DROP_ERROR
(section 5.4), and then asserts ``rst_n``.

7.2 Register access across a core reset
---------------------------------------

The core half of the register handshake is not reset by ``rst_n``.

* An access acknowledged before the core reset stays acknowledged, and the
  handshake completes normally. Read data already captured is kept.
* An access whose request is seen while the core is in reset is held pending.
  It is performed once, at edge B+2 or later, on the reset register values.
* A write performed before edge A+2 is lost, because the register is reset.

7.3 Register port reset
-----------------------

``rst_reg_n`` is sampled by a two-flop synchronizer on ``clk_reg``, with edges
A' and B' defined as above, and by a second synchronizer on ``clk`` for the
core half. A register port reset alone has these effects.

* ``reg_ack`` is low after edge A'+1 and stays low until the next access is
  performed. ``reg_rdata`` reads 0 in that time.
* An access not yet performed is dropped. A write already performed stays
  performed. Registers and the datapath are not affected, and READ_ERROR and
  DROP_ERROR keep their values.
* The master is reset with the port. It must hold ``reg_req`` low from the
  assertion of ``rst_reg_n`` until the reset ends, and it repeats any access
  that was not acknowledged.
* ``reg_req`` may rise in the first ``clk_reg`` cycle after edge B'+1. The
  access is then performed normally, because the core half leaves its reset
  within three ``clk`` cycles of the rise of ``rst_reg_n``.

7.4 Each reset alone
--------------------

The effect of each reset alone is summarized in Table 10.

Table 10. Resets

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Resets
     - Keeps
   * - ``rst_n``
     - Registers, shadow sets, band row, fields, slots, queues, counters and
       the AXI port
     - Register port handshake and its read data
   * - ``rst_reg_n``
     - Register port handshake, both halves
     - Registers (STATUS error bits too), datapath, streams and the AXI port
