===========================================
R12 Sign-off runs of the routed database
===========================================

Run
===

``signoff run signoff/kyanite_me.toml --record`` with every check in both
modes (func and shift) at the slow, typical and fast corners, three times.
The first ran on the routed database before the ECO (``6_final``) and took
18 minutes on 8 threads. The second ran on the database of R11 after its
ECO (commit 4916742, ``6_2_eco.odb`` and its GDS) and ended in SIGNOFF FAIL,
since ``signoff/pending`` did not yet exist. The third ran on the same
database with the misses listed there, and ended in SIGNOFF OPEN (23
checks passed, and rtl, routing, drc, clocks and electrical open). Every
figure on an SRAM path rests on a typical-only view and is an estimate.

Results
=======

The result of each check is given below, for the run before the ECO and
the run after it.

=============  =====================================  =====================================
Check          Before the ECO                         After the ECO
=============  =====================================  =====================================
lock           pass                                   pass
design         pass                                   pass
bench          pass, 16 of 16                         pass, 16 of 16
coverage       pass                                   pass
mutants        pass, 29 of 30 and 19 of 20            pass, 29 of 30 and 19 of 20
gatesim        pass, 24 of 24                         pass, 24 of 24
size           pass, 50,454 cells synthesized         pass
equiv          pass                                   pass
rtl            fail, 348 registers                    fail, 348 registers
structure      pass                                   pass
crossings      pass                                   pass
placement      pass                                   pass
macros         pass                                   pass
grid           pass                                   pass
routing        fail, 1 M4 spacing marker              fail, 1 M4 spacing marker
power          pass, 82.9 mW at TT                    pass, 82.9 mW at TT
ir             pass, VDD 2.63%, VSS 2.72%             pass, VDD 2.63%, VSS 2.72%
drc            fail, 202 of M6.W.2                    fail, 202 of M6.W.2
lvs            pass                                   pass
corners        pass                                   pass
parasitics     pass                                   pass
slack          fail, setup -6.8 ps at SS              pass, setup +3.8 ps, hold +1.8 ps
clocks         fail, clock slew 84.6 ps at TT         fail, clock slew 84.6 ps at TT
electrical     fail, slew on 21 to 29 pins            fail, slew on 15 to 26 pins
sdc            pass                                   pass
constrained    pass                                   pass
exceptions     pass                                   pass
goals          pass, die 194.508 x 121.500 um         pass
=============  =====================================  =====================================

Antenna, frozen, rebuilt, levels and faults had nothing to judge: the kit
has no antenna rules, no [frozen] table or [[rebuilt]] view is listed, the
block holds no hardened block, and no [[fault]] is listed. The record check
wrote its figures to ``runs/signoff.csv``.

Misses
======

Every miss stands in ``signoff/pending`` with its figure.

The rtl check found the next state of 30 registers of the result unit
(``r2_sum`` and ``r2_x``) different from the RTL, found no match for 318
registers of the selection unit (``clamp_x``, ``clamp_y``, the candidates'
``stored_y`` and more), and left 381 undecided, while equiv proved the final
netlist equal to the synthesized one and gatesim passed every bench run on
both netlists. The winner select ORs the values of every lane group that
wins, which differs from a priority select only when two groups tie in SAD
and rank. The cause was not traced in this run.

The DRC deck found 202 markers of M6.W.2 (maximum vertical width of M6,
640 nm) at ten rows of M8 straps, for example at (98.58, 111.78) um. There
the grid's M5-to-M8 via stacks land on 1.5 um tall pieces of M6 where no M6
strap crosses. The other rule classes that the deck reported are those of
a stock block.

The clock slew of 84.6 ps at TT (limit 60 ps) falls on 8 register clock pins
behind balancing chains of BUFx2. The data slew misses after the ECO are on
the scan enable pins of ``u_cur_intake/cur_bank_wdata``, 82 loads behind one
BUFx24, up to 347.6 ps at FF against 320 ps.

Not checked
===========

No miss was traced to its fix in this run, and the drop was judged only at
the workload's activity on the typical corner, as sign-off does.
