==================================================================
R53 Release 1.3 rebuilt with the grade's scripts
==================================================================

R53 ran ``make signoff-frozen THREADS=8`` at commit 2e34a1a on the
working build of the frozen design, whose stages had last run with
ee65361's scripts. The stages whose inputs had changed since then ran
again, on 8 threads: power grid, global placement, placement, tree,
global route, detailed route (1,876 s), final report, threshold stage,
GDS and views. Synthesis, floorplan, scan swap, macros, pins, scan
stitching, spares and decap found their inputs unchanged. It checks that
the grade's arguments leave release 1.3's build as it was; it is not a
rebuild from a clean checkout, which only a release run gives.

``signoff run signoff/kyanite_me.toml``::

  SIGNOFF PASS kyanite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compares every recorded figure with ``runs/signoff.csv``
(R35's), and passed: synthesized cells 48,905, setup +13.023 ps at SS,
hold +8.025 ps at FF, 72.941 mW at TT, cell area 8,233.1 um2. The own
checks passed 10 of 10 (``signoff-frozen: 10 passed, 0 failed``).
``eco/layout_digest.tcl`` on the routed database gave a base-layer digest
equal, line for line, to ``eco/release_1_3_base.digest`` (R35), which the
ECO's sign-off configuration holds the frozen database to. The ECO
itself was not run again.
