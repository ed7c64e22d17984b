.. ===========================================================================
.. release_1_0.rst   Run record: release 1.0, the clean build of run 43
.. ===========================================================================

=====================================
Run record: release 1.0 (run 43)
=====================================

Release 1.0 is the design of commit bd1022a. Its figures are those of run
43 (runs/quad_closure.rst, section "Run 43"; runs/runs.rst).

Build
-----

A fresh ``git clone`` of the repository into an empty folder, with
``build`` a link to an empty folder beside it, on the 15-core machine,
threads as pinned in the Makefile (tile 14, quadrant 10, ECO and detour 7).
The clone was taken at commit df7f967 and brought forward with ``git pull``
while it built: to 76e0c9c and cdc6eb3 (the trim's setup step, both before
the quadrant's trim first ran) and to bd1022a (signoff/pending). No input of
a stage that had already run changed with these commits, and the stage
stamps and the ECO and detour stages' checksums rebuilt nothing.

- ``make signoff`` (first), 131 min 54 s: tile, views, and the quadrant up
  to the trim; stopped by hand in the trim's setup step, whose path walk
  never ended (fixed in cdc6eb3).
- ``make signoff`` (second), 27 min 58 s: trim, finish and both sign-offs;
  the quadrant SIGNOFF FAIL only in the pending row mnr_quad:slack, under
  which nothing failed any more (row removed in bd1022a).
- ``make signoff`` (third), 50 min 15 s: both sign-offs and the project's
  own scripts; exit status 0.
- ``signoff run signoff/mnr_tile.toml --release -j 4 --out
  build/signoff/release_tile``, 10 min 59 s, beside the own scripts:
  SIGNOFF PASS.
- ``signoff run signoff/mnr_quad.toml --release -j 4 --out
  build/signoff/release_quad``, 66 min 47 s, beside the own scripts (its
  DRC group ended 4,004 s into the run): SIGNOFF PASS.
- ``make handoff``, 1 min 16 s: ``handoff: PASS, 30 files listed in
  MANIFEST.tsv``.

Verdict lines
-------------

From the third ``make signoff``::

  SIGNOFF PASS mnr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mnr_quad: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

From the release runs::

  SIGNOFF PASS mnr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mnr_quad: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in the clean clone, because the lock file
is not beside that checkout. In the working checkout of the same commit,
``signoff run signoff/mnr_tile.toml --only lock`` and ``signoff run
signoff/mnr_quad.toml --only lock`` each give ``PASS  lock  2 of 2 items
passed`` (a partial run, which signs off nothing else): the limits files
equal the locked ones.

The check lines of the two sign-off runs of ``make signoff`` are in
runs/signoff_mnr_tile_run43.txt and runs/signoff_mnr_quad_run43.txt.

The project's own scripts
-------------------------

``make own-checks`` in the third ``make signoff``, on the final databases:

=============================  ==================  ==============================================
Script                         Line                Figures
=============================  ==================  ==============================================
scripts/scan_shift             SCAN PASS           every chain flushed, east on and east off;
                                                   the scan view shifts like the tile netlist
scripts/reset_x                RESET_X PASS        compiled in 14 s, ran in 42 s
scripts/power_cycle            POWER_CYCLE PASS    three scenarios at gate level: cycle,
                                                   withdrawn, core_reset
scripts/flat_timing            FLAT PASS           setup +0.006 ns (slow), hold +0.001 ns (fast),
                                                   every mode; 0 unannotated nets; 541 s
scripts/ir_maps                IR PASS             at 1.25 x peak with the tile's drop: VDD
                                                   2.063%, VDD_SW 2.075%, VSS 1.638% (limit 3%);
                                                   297 s
scripts/figures                FIGURES PASS        top 7,966 cells; SLVT 0% at both levels;
                                                   flat skew 273.5 ps over all registers; 195 s
=============================  ==================  ==============================================

Hand-off
--------

``make handoff`` wrote build/handoff/ with MANIFEST.tsv (30 files: for each
level the GDS, LEF, Liberty at slow, typical and fast, the netlist, SPEF per
corner and SDC per mode; the UPF; the cluster views and models; the image
RAM's model), each file with its level and SHA-256. The tile's Liberty views
were written from an SDC without its set_driving_cell line, one corner a
session. Nothing built is committed.

What the release does not cover
-------------------------------

- Figures through the image RAM and the cluster black boxes rest on their
  typical-only views (derated by 10% for timing) and are estimates.
- The margins are thin: quadrant hold +1.16 ps at the fast corner, setup
  +5.6 ps at the slow corner; flat timing +1 ps and +6 ps.
- runs/signoff.csv still holds the figures of runs 34 and 40; sign-off's
  record check compares run 43 with them and passes.
