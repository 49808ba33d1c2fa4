==================================================================
R42 Release 1.3 and its metal-only ECO from one commit, cut off
==================================================================

1 Run
=====

R42 ran ``make signoff THREADS=8`` once, from 05:59 to 08:30 UTC (151
minutes), in a clean checkout of commit ee65361 with ``build/`` empty, in
a folder beside the project's so that sign-off finds the lock. The
checkout was not moved while it ran. The run built the frozen design,
release 1.3, from its RTL and scripts to the routed database, GDS and
views, signed it off with ``signoff/kyanite_me.toml`` and ran its own
checks; it then applied ``eco/drop_error/drop_error.patch`` to a copy in
``build/eco/drop_error``, synthesized the copy, made the metal-only ECO
on the frozen database, its GDS, views and digests, signed it off with
``signoff/kyanite_me_drop_error.toml`` and ran its own checks.

================================  =============
Part                              Time
================================  =============
Frozen design to the views        62.6 min (detailed routing 30.6 min)
Frozen sign-off and own checks    about 28 min
Copy, synthesis, delta map        2.0 min
Metal-only ECO (``6_3``)          24.1 min (detailed route 21.3 min)
ECO GDS, views and digests        about 6 min
ECO sign-off and own checks       about 28 min
Whole run                         151 min
================================  =============

2 Frozen design (release 1.3)
=============================

``signoff run signoff/kyanite_me.toml``::

  SIGNOFF PASS kyanite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All its figures equal R35's but the RTL simulation time (2.70 s against
2.40 s): synthesized cells 48,905, setup +13.023 ps at SS, hold +8.025
ps at FF, 72.941 mW with the banks (22.84 mW of cells), wire length
347,157.7 um, router 0 markers. Own checks 10 of 10 (``signoff-frozen: 10
passed, 0 failed``): floorplan, four-state reset, scan flush of 8 chains
and 9,069 flops, spare reach with 59 of 59 clusters complete, SLVT 2.76%,
stall slack (setup +182.2 ps, hold +50.4 ps), clock report, views-check 6
of 6 on ``build/views``, corner power.

3 ECO (release 1.4.1)
=====================

The patched copy's synthesis wrote the netlist of R40's synthesis byte
for byte (as R40's ``build/eco``). The stage repeated R40: the same 23
spares of 8 clusters (25 and 27 emptied), router markers 290, 5 and 0
in three passes, both new flops stitched into chain 4 (9,069 to 9,071
flops), flop slack as R40's::

  gate               spare                  setup ss    hold ff      SI ff   next SI ff
  u_drop_error       spare_27_flop             366.3       29.8       16.9         24.1
  u_drop_error_set   spare_25_flop             254.3       65.6       28.3         22.5

``make eco-digests`` wrote both digests, and each equals its committed
one: the frozen database's base layers equal ``eco/release_1_3_base.digest``
(taken from R35's database), and every layer of the ECO's database,
nets, connections and routing among them (1,105,875 routing items),
equals ``eco/drop_error/release_1_4_layout.digest`` (taken from R40's
database).

``signoff run signoff/kyanite_me_drop_error.toml``::

  SIGNOFF PASS kyanite_me_drop_error: 32 passed; not applicable: antenna, levels

Rebuilt 2 of 2, faults 2 of 2 (``base_cell_moved`` and
``eco_wire_moved``, each caught by its rebuilt comparison), goals 12 of
12 (setup +13.059 ps at SS, hold +8.025 ps at FF, ``cells_added`` 0),
frozen 3 of 3 (``nets_rerouted`` 85). All 96 of its figures equal R40's
but the RTL simulation time (2.82 s against 2.97 s). Own checks 10 of 10
(``signoff-eco: 10 passed, 0 failed``): sign-off, four-state reset on the
patched copy, DROP_ERROR mutants 14 of 14, scan flush of 8 chains and
9,071 flops, spare reach with 57 complete clusters, SLVT 2.76%, stall
slack (setup +182.3 ps, hold +50.4 ps), clock report, views-check 6 of 6
on ``build/eco/drop_error/views``, corner power.

4 Record and release
====================

The two ``signoff run --record`` runs, one for each configuration, were
started on R42's build after ``make signoff`` ended. The machine was
shut down while they ran: neither finished, ``runs/signoff.csv`` was not
written, no ``--release`` run was made, and R42's build was lost with the
machine. R42 is therefore no release. R43 (``runs/r43_release.rst``)
repeated the whole run from the same commit on a new machine.

5 Covered and left out
======================

Covered: the frozen design built by release 1.3's scripts from the
checkout and signed off as R35 was; the ECO made from the patch and delta
in ``eco/`` on that database, proved against the patched copy's
netlist, held to release 1.3's base layers and to release 1.4's layout,
and signed off with the release margins as goals. Left out: the probe of
the stage's constants is R41's and was not part of this run; the
outcome of the interface specification's section 5.3 named in DR-36 is
run by no bench item; ``a_read_data_held`` still fires from an all-ones
start before the bridge's reset (the patch leaves the assertion as it
was).
