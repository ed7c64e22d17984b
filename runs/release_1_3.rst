.. ===========================================================================
.. release_1_3.rst   Run record: release 1.3, views over the quadrant's edges
.. ===========================================================================

==========================================
Run record: release 1.3 (run 48)
==========================================

Release 1.3 is the design of commit 407f83b. The tile's layout is release
1.2's. Its Liberty views gain six characterization points, three for slow
data edges and three for the clock pin, at the edges that the quadrant
actually gives the tiles' pins. The quadrant is rebuilt on them. With
release 1.2's views, 17 of the 120 boundary checks of ``make
boundary-compare`` (the quadrant's timing through the tiles' pins by view
against flat timing) were beyond the 5 ps of doc/specification.rst,
section 9.5, and signoff/pending held the row ``boundary_compare``.

Causes
------

Both causes were found on run 47's databases (release 1.2), by timing them
with views of the new generator and nothing else changed.

a. Slow data edges. The grid drove every input with seven cells, the
weakest INVxp33 with a 400 ps input edge, which gives a pin of 0.7 fF an
edge of 121 ps at SS. The quadrant's config bus gives E3's
``config_data[23]`` 240 ps, and the table extrapolated from its last two
points (35 and 121 ps) and read 12.7 ps pessimistic. The generator now adds
INVxp33 (input edge 320 ps) with 1.5, 3.5 and 6 fF at the port, in sessions
of their own, which takes that pin's table to 338 ps at SS. With these
points alone the path reads 4.7 ps pessimistic and 15 checks stay beyond
5 ps (runs/boundary_compare_run48_slow_edges.txt).

b. Clock pin edges of the east tiles. runs/release_1_3/clock_pin_slews.tcl
(run by clock_pin_slews.py in that folder) reads the edge at each tile's
clock pin by view, and at the first buffer behind it flat, in functional
mode at FF::

  view  u_tile_e0 pin slew 59.0   u_tile_e1 78.6   u_tile_e2 57.8   u_tile_e3 55.3
        u_tile_w0 pin slew 23.3   u_tile_w3 23.0
  flat  u_tile_e3 delaybuf_3_clk_core/A slew 78.1, 25.1 ps behind the leaf

The east tiles' leaves stand outside the east region, 41 um from the pins,
so their pins see 55 to 79 ps edges, the west tiles' 23 ps. The clock pin
grid had points at 44 ps (BUFx2) and 125 ps (HB1xp67) at FF and nothing
between, so the clock latency inside the tile was interpolated on a
straight line between them. With points inside that gap the differences
shrink to the figures below, so the latency is not linear in the pin's
edge there. Release 1.2's record put this group
down to the lumped pin; that was wrong. The generator now adds BUFx2 with
5, 10 and 20 fF at the clock pin (59, 74 and 104 ps at FF; 133, 168 and
239 ps at SS). The clock tree path arcs stay on the quadrant's leaf
(BUFx4f), so the quadrant's clock targets do not move. With both sets of
points, all 120 checks on run 47's databases are within 5 ps, the worst
4.7 ps pessimistic (E3's ``config_data[23]``). E3's ``north_in`` hold at
FF reads 3.2 to 3.4 ps optimistic by view (5.1 to 5.5 ps before), and 1.6 to
1.8 ps pessimistic with the tiles' 5 ps of extra uncertainty
(runs/boundary_compare_run48_views.txt).

The slow and fast views of the build below are byte for byte those of the
probe (the probe wrote no typical view).

Build
-----

A fresh ``git clone`` of commit 4e70b80 into an empty folder, with
``build`` a link to an empty folder beside it and the lock beside the
checkout, threads as pinned in the Makefile.

- ``make tile``, 50 min (16:15 to 17:05): the tile from synthesis to GDS.
  Every stage equals run 47's (runs/stage_digests_run48.tsv).
- ``git pull`` to acc7259 and ``make signoff``, 2 h 24 min (17:20 to
  19:44), exit status 0: tile views, the quadrant from synthesis with its
  ECO, detour and trim stages, both sign-offs and the project's own
  scripts.
- ``signoff run signoff/mnr_tile.toml --release -j 4 --out
  build/signoff/release_tile`` and the same for the quadrant
  (``release_quad``), at acc7259, started once the quadrant's GDS was
  written, beside the last part of ``make signoff``: SIGNOFF PASS, 18 min and
  1 h 12 min.
- ``make handoff``, ``make handoff-selftest``, ``make views-selftest``,
  ``make boundary-compare`` and ``make own-selftests`` at acc7259. The
  boundary self-test then failed (below); it was changed in 407f83b and run
  again on this build.
- CI (``.ci/run`` from a fresh clone of acc7259, empty HOME, 4 cores):
  11 passed, 0 failed, 14 min; again at 0725334, the record, in 10 min.

No commit after acc7259 changes an input of the flow or of sign-off.

Verdict lines
-------------

From ``make signoff``::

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

From the hand-off steps::

  handoff: PASS, 43 files listed in build/handoff/MANIFEST.tsv
  handoff_check: PASS, 18 sessions within 1 ps of sign-off, every endpoint timed
  views_check: PASS, every port group within 5 ps of its netlist
  handoff_check selftest: PASS, the flow's hold exceptions fail the check at every corner
  views_check selftest: PASS, every shifted group got the case's verdict
  BOUNDARY PASS: every path within 5 ps of flat timing

The own self-tests (``make own-selftests``) pass for scan shift, reset,
power cycle and flat timing. The boundary self-test fails one of its two
cases (below). runs/signoff.csv now holds the release runs' figures
(scripts/records/signoff_csv.py), runs/signoff_mnr_tile_run48.txt and
runs/signoff_mnr_quad_run48.txt the sign-off lines, and
runs/views_check_run48.txt the views check (-1.15 to +1.30 ps, as in run
47).

Figures
-------

The quadrant is equal to run 47's up to placement and differs from the
clock tree stage on, where the post-tree repair first reads the tile's
views. The ECO stage read -26.9 ps of setup and -30.6 ps of hold before its
repairs and +5.0 and +4.1 ps after them (changed nets estimated), with 689
nets routed again. The detour stage moved no buffer. The trim swapped 176
clock pads to LVT (port skew at SS 46.5 to 20.3 ps) and found no endpoint
under 5 ps of setup at SS.

Release 1.2's figures (run 47) beside release 1.3's (run 48), each from
``make signoff`` of its build; the release runs give the same.

===================================  ==================  ==================
Figure                               Run 47 (1.2)        Run 48 (1.3)
===================================  ==================  ==================
Tile setup / hold                    +7.3 / +3.6 ps      +7.3 / +3.6 ps
Quadrant setup, slow                 +8.10 ps            +9.03 ps
Quadrant hold, fast                  +1.93 ps            +1.70 ps
Quadrant hold, typical / slow        +14.11 / +26.41 ps  +14.43 / +21.32 ps
Port skew clk_core SS/TT/FF          20.0/24.3/29.2 ps   20.3/25.6/31.0 ps
Port skew in shift                   65.4 ps             50.8 ps
Clock slew                           40.6 ps             40.2 ps
Slew, worst                          285.8 ps            305.0 ps
Static IR VDD / VDD_SW / VSS         1.76/1.73/1.57%     1.76/1.73/1.57%
Cells at the top                     7,970               7,930
Wire length                          167,549 um          167,577 um
Power, workload                      472.2 mW            472.2 mW
Flat timing setup / hold             +8 / +2 ps          +9 / +2 ps
Flat, through a tile boundary        +49 / +5 ps         +19 / +7 ps
Boundary checks within 5 ps          103 of 120          120 of 120
===================================  ==================  ==================

Three margins are smaller. Hold at FF is +1.70 ps on the same path as in
run 47, ``s_axi_awaddr[5]`` into ``u_axi_slave.write_address[3]``; no tile
view lies on it, and the flow's hold repair stops at its margin there in
both builds, so the 0.23 ps follow from the rebuilt layout after the tree.
The worst slew is 305.0 ps (limit 320 ps) at the east clock gate's test
enable (``u_clock_reset.u_east_gate.u_cell/SE``, on ``scan_en``'s net),
where run 47 had 285.8 ps at W1's ``config_data[30]``. Flat setup through a
tile boundary falls from +49 to +19 ps, at E3's table gate enables behind
``u_distributor.config_address_east[26]``: the tile's view now reads these
slow config edges up to 8 ps less pessimistic, so the quadrant's repair stops
with less spare slack on them. By view with the extra uncertainty the path
has +10.3 ps, flat +18.9 ps. The worst setup path at sign-off is a
next-quadrant link input, as in both earlier releases
(``next_west_in[29]`` into ``u_link_west_north.data_out[29]``).

Boundary paths by view and flat
-------------------------------

``make boundary-compare`` passes: all 120 checks (ten worst setup and hold
paths through the tiles' pins, each mode at SS and FF) agree within 5 ps
with the tiles' extra uncertainty taken out of the view's slack, from
4.47 ps pessimistic (E3's ``config_data[23]``, SS) to 3.78 ps optimistic
(E3's ``scan_out[1]`` in shift, with 4.42 ns of slack). 52 checks differ
by more than 5 ps before the extra uncertainty is taken out, every one of
them pessimistic by view. The table is runs/boundary_compare_run48.txt,
written by the script, and signoff/pending loses the row
``boundary_compare``.

The self-test had one case, tests/cases/flat_timing/view_shift.txt, which
moves the setup arcs of the tile's ``scan_in`` pins by 10 ps in the slow
view. On run 47 the scan paths were among the ten worst setup paths at SS,
and the case made the check fail as it should. On run 48 those ten end at
E3's config inputs (view slack +10 to +29 ps), the scan paths keep more
slack than the tenth even when shifted, and the check compares no shifted
path::

  case FAIL: 0 failures through the shifted pins, 0 others

The case stays, and its miss is listed in signoff/pending
(``boundary_compare_selftest``). A second case, view_shift_config.txt,
moves the setup arcs of ``config_address[*]`` by 10 ps, and the check fails
it as it should::

  case PASS: the shifted view fails on 7 paths through config_address[*] and on nothing else
  SELFTEST FAIL: 1 of 2 cases failed (view_shift.txt)

Stage digests
-------------

runs/stage_digests_run48.tsv is the digest of every stage of this build,
written by ``scripts/repeat/stage_digests.py --build``. Against run 47 the
tile is equal at every stage up to its views, which differ, and the
quadrant is equal up to 3_place and differs from 4_1_cts on.

What was not run
----------------

runs/quad_routed.png was drawn again from run 48's quadrant by
flow/common/layout_picture.py with the same layers and size as before (the
same settings redraw run 47's picture byte for byte). The tile's picture
stands, since its layout is unchanged. The probes of the causes ran on run
47's databases, and the views were not checked at points beyond the three
of ``make views-check`` other than through the boundary comparison.
