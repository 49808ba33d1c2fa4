==================================================================
R50 Speed grade at 750 ps: axi_rvalid's logic split by its value
==================================================================

1 Cause
=======

R48 and R49 (``runs/r49_grade_signoff.rst``) left the grade 25.5 ps short
of setup at SS on 13 endpoints from ``axi_rvalid`` to the fetch unit's
response counters (``response_ptr``, ``outstanding``, ``axi_rready``,
``beat_slot``). The port leaves 310 ps inside the block, and the worst
path then passed five levels of SLVT logic (NAND2, OR4, OR3, OR3, AND3,
210 ps) between the port's buffer and the register. The synthesized
netlist merges ``accept = axi_rvalid & axi_rready`` deep into the
counters' next-state logic, since synthesis sees every input arrive at the
clock edge. The other inputs of that logic are registers, which have the
whole period.

2 Change
========

``flow/grade_rvalid_split.py`` derives the grade's netlist from release
1.3's synthesized netlist. It takes the combinational cells that
``axi_rvalid`` reaches inside ``kme_fetch`` (up to registers, clock gates
and the module's ports), builds that cone twice with ``axi_rvalid`` tied
low and high, maps each copy afresh with the frozen synthesis' ABC script,
libraries and barred cells (the constant folded in), and puts a gate on
each net that leaves the cone to pick one copy by ``axi_rvalid`` (Shannon
expansion). The new logic is the module ``kme_fetch_rvalid_split``,
instantiated in ``kme_fetch`` in place of the cone's cells. The RTL is
unchanged. On release 1.3's netlist the script reports::

  cone cells          113
  cone inputs         101 (axi_rvalid aside)
  cone outputs        36
  copy cells          55 (rvalid low) + 127 (rvalid high)
  output gates        and 1, mux 35
  cells added         106
  proof               proved equal (yosys sat miter, .../prove.log)

A flattened count of the netlist with Yosys gives 49,019 cells against
release 1.3's 48,913. The script proves the split module equal to the
cone by a SAT miter (Yosys ``miter -equiv`` and ``sat -prove-asserts``)
before it writes the netlist, and stops when the proof fails or does not
finish. Run with ``--break``, which swaps the inputs of one output gate,
the proof failed and no netlist was written. Sign-off's ``equiv`` and
``rtl`` checks then prove the grade's final netlist against this netlist
and against the RTL.

3 Trial
=======

Two builds of the grade with the split netlist ran side by side on 8
threads each, through the tree stage: one with the AXI response logic
moved under the north pins after global placement (R45's step), one
without it. The tree stage repairs setup with 30 ps of margin; its
reports with both corners loaded read (ps):

============================  ==============  ==============
Reading                       Moved           Not moved
============================  ==============  ==============
Placement, worst setup        -0.9 (3)        -0.2 (2)
Tree, before repair, setup    -107.2          -104.2
Tree, after repair, setup SS  +10.8           +16.4
Tree, after repair, hold FF   +7.5            +6.9
Hold buffers of the stage     2,480           2,522
============================  ==============  ==============

R45's tree stage, with the move and without the split, read -15.8 ps.
With one gate between ``axi_rvalid`` and the registers the response logic
needs no place of its own, and the build without the move reads 5.6 ps
better, so the move is dropped and ``flow/global_place.tcl`` is release
1.3's again. The trial's switch for the move was never committed; the
build of R51 runs the committed scripts of 5dbc915 without it.
