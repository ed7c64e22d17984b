.. ===========================================================================
.. release_1_1.rst   Run record: release 1.1, the hand-off of run 44
.. ===========================================================================

=====================================
Run record: release 1.1 (run 44)
=====================================

Release 1.1 is the design of commit c0b805c. It keeps the layout of release
1.0 and changes the hand-off: stand-alone SDC files for each level, mode and
corner, a check that times the hand-off alone against sign-off, and a check
of the Liberty views against their netlists (runs/handoff_checks.rst).

Build
-----

A fresh ``git clone`` of commit f9cea2d into an empty folder, with
``build`` a link to an empty folder beside it and the lock beside the
checkout, on the 15-core machine, threads as pinned in the Makefile (tile
14, quadrant 10, ECO and detour 7). Two other builds of the same commit ran
beside it for runs/repeatability.rst.

- ``make signoff``, 3 h 13 min (05:30 to 08:43): tile, views, quadrant with
  its ECO, detour and trim stages (37 setup swaps, 425 pads to LVT), both
  sign-offs and the project's own scripts; exit status 0.
- ``git pull`` to afbc79c and then to c0b805c. Neither commit changes a file
  under rtl/, flow/, constraints/, views/, power/ or designs/, and ``make
  tile-stamps quad-stamps`` rebuilt nothing (no stage reported changed
  inputs). The digest of the tile database that the views came from was
  written to build/mnr_tile/views.sha by hand, as ``make tile-views`` now
  does, since the views had been written before c0b805c.
- ``signoff run signoff/mnr_tile.toml --release -j 4 --out
  build/signoff/release_tile``, 9 min 15 s: SIGNOFF PASS.
- ``signoff run signoff/mnr_quad.toml --release -j 4 --out
  build/signoff/release_quad``, 59 min 48 s, beside the hand-off steps
  below: SIGNOFF PASS.
- ``make handoff``, 2 min 59 s: ``handoff: PASS, 43 files listed in
  MANIFEST.tsv`` and ``handoff_check: PASS, 18 sessions within 1 ps of
  sign-off, every endpoint timed``.
- ``make handoff-selftest``: ``handoff_check selftest: PASS, the flow's hold
  exceptions fail the check at every corner``.
- ``make views-check``: ``views_check: FAIL, 135 port groups or ports beyond
  5 ps or untimed``, listed in signoff/pending as ``views_check``.

Verdict lines
-------------

From ``make signoff`` (runs/signoff_mnr_tile_run44.txt,
runs/signoff_mnr_quad_run44.txt)::

  SIGNOFF PASS mnr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mnr_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SCAN PASS
  RESET_X PASS
  POWER_CYCLE PASS
  FLAT PASS
  IR PASS
  FIGURES PASS

From the release runs::

  SIGNOFF PASS mnr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mnr_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check ran in both, with the lock beside the checkout.

Figures
-------

The tile's figures equal run 43's. The quadrant's differ a little, as
runs/repeatability.rst explains; both are listed below.

==============================  ==============  ==============
Figure                          Run 43 (1.0)    Run 44 (1.1)
==============================  ==============  ==============
Tile setup / hold               +7.3 / +3.6 ps  +7.3 / +3.6 ps
Quadrant setup, slow            +5.6 ps         +6.0 ps
Quadrant hold, fast             +1.16 ps        +1.16 ps
Quadrant hold, slow             +23.1 ps        +16.1 ps
Port skew clk_core SS/TT/FF     14.7/15.0/22.1  15.7/15.7/22.3
Slew, worst                     298.9 ps        296.3 ps
Static IR VDD / VDD_SW / VSS    1.76/1.73/1.57  1.76/1.73/1.57
Cells at the top                7,966           7,966
Wire length                     166,863 um      166,871 um
Power, workload                 472.2 mW        472.2 mW
Flat timing setup / hold        +6 / +1 ps      +6 / +1 ps
==============================  ==============  ==============

runs/signoff.csv now holds the release runs' figures (scripts/records/
signoff_csv.py), and the record check of later runs compares with them.

What was not run
----------------

CI passed 11 of 11 steps at commit ee7282e, which holds the release's code
and the stage digests' last change (10 min 35 s, from a fresh clone with an
empty HOME). Both layout pictures, drawn again from run 44's
databases with the same layers and size, are byte for byte run 43's
(runs/quad_routed.png) and run 22's (runs/tile_routed.png). The databases of
run 43 were gone, so run 44 was compared with it only through the figures
that the records hold.
