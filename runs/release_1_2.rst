.. ===========================================================================
.. release_1_2.rst   Run record: release 1.2, views and the rebuilt quadrant
.. ===========================================================================

==========================================
Run record: release 1.2 (run 47)
==========================================

Release 1.2 is the design of commit 15b3296. The tile's layout is release
1.1's. Its Liberty views are now characterized from its netlist
(runs/views_1_2.rst), the quadrant's flow and sign-off read them, the extra
uncertainty on the tiles' clock pins falls from 25/20 ps to the views' 5 ps
tolerance, and the quadrant is rebuilt on them.

Build
-----

A fresh ``git clone`` of commit 4ebf407 into an empty folder, with
``build`` a link to an empty folder beside it and the lock beside the
checkout, threads as pinned in the Makefile.

- ``make tile``, 45 min (11:43 to 12:28): the tile from synthesis to GDS.
  Its netlist and DEF equal run 44's.
- ``git pull`` to 9574f1d and ``make signoff``: the tile's stages rebuilt
  nothing and ``make tile-views`` characterized the views, but the
  quadrant's synthesis stopped at once: ``ERROR: Output port
  mnr_quad.u_tile_e3.bypass_south (mnr_tile) is connected to constants``.
  The bypass inputs carry no arc and the generator had declared them as
  outputs; aab1e24 takes each port's direction from the netlist.
- ``git pull`` to aab1e24 and ``make signoff`` again: the quadrant stopped
  in its clock step, ``[ERROR FLW-0942] clock_balance: no clock tree paths
  in the tile's slow view``, since flow/mnr_quad/clock_balance.tcl reads the
  tile's insertion from the view's clock tree arcs as the model writer lays
  them out. cf81882 writes them so.
- ``signoff run signoff/mnr_tile.toml --release -j 4 --out
  build/signoff/release_tile`` at aab1e24, 8 min 19 s: SIGNOFF PASS. No
  input of the tile's sign-off changes after aab1e24.
- ``git pull`` to cf81882 and ``make signoff``, 1 h 41 min (13:25 to
  15:06), exit status 0: tile views, the quadrant from synthesis with its
  ECO, detour and trim stages, both sign-offs and the project's own scripts.
  During the quadrant's placement the checkout was pulled to 15b3296, which
  changes no file that the flow reads; the own scripts ran at 15b3296.
- ``signoff run signoff/mnr_quad.toml --release -j 4 --out
  build/signoff/release_quad`` at 15b3296, 57 min 3 s, beside the steps
  below: SIGNOFF PASS.
- ``make handoff``, ``make handoff-selftest``, ``make views-selftest`` and
  ``make boundary-compare`` at 15b3296.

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

The lock check ran in all four, with the lock beside the checkout.
runs/signoff.csv now holds the release runs' figures (scripts/records/
signoff_csv.py).

From the hand-off steps::

  handoff: PASS, 43 files listed in build/handoff/MANIFEST.tsv
  handoff_check: PASS, 18 sessions within 1 ps of sign-off, every endpoint timed
  views_check: PASS, every port group within 5 ps of its netlist
  handoff_check selftest: PASS, the flow's hold exceptions fail the check at every corner
  views_check selftest: PASS, every shifted group got the case's verdict
  BOUNDARY FAIL: 17 of the checks failed

The quadrant's stages
---------------------

The ECO stage read -23.6 ps of setup and -47.2 ps of hold after its useful
skew, and +5.0 and +4.0 ps after its repairs (changed nets estimated), with
594 nets routed again. The detour stage moved no buffer. The trim swapped
370 clock pads to LVT, which brought clk_core's port skew at SS from 57.3
to 20.0 ps, and found no endpoint under 5 ps of setup at SS, so no path
buffer was swapped. The tile's slow view now gives 195.8 and 254.4 ps as the
earliest and latest rising clock arrival at its registers behind its pin,
driven by the quadrant's clock leaf (release 1.1: 192.0 and 249.7 ps behind
an ideal edge), and the quadrant's clock balance aims at their mean.

Figures
-------

Release 1.1's figures (run 44) beside release 1.2's (run 47), each from
``make signoff`` of its build.

===================================  ==================  ==================
Figure                               Run 44 (1.1)        Run 47 (1.2)
===================================  ==================  ==================
Tile setup / hold                    +7.3 / +3.6 ps      +7.3 / +3.6 ps
Quadrant setup, slow                 +6.03 ps            +8.10 ps
Quadrant hold, fast                  +1.16 ps            +1.93 ps
Quadrant hold, typical / slow        +10.18 / +16.10 ps  +14.11 / +26.41 ps
Port skew clk_core SS/TT/FF          15.7/15.7/22.3 ps   20.0/24.3/29.2 ps
Port skew in shift, SS               26.6 ps             65.4 ps
Slew, worst                          296.3 ps            285.8 ps
Static IR VDD / VDD_SW / VSS         1.76/1.73/1.57%     1.76/1.73/1.57%
Cells at the top                     7,966               7,970
Wire length                          166,871 um          167,549 um
Power, workload                      472.2 mW            472.2 mW
Flat timing setup / hold             +6 / +1 ps          +8 / +2 ps
Flat, through a tile boundary        +17 / +12 ps        +49 / +5 ps
===================================  ==================  ==================

Every margin of sign-off and of flat timing is at least release 1.1's,
except flat hold through a tile boundary. Its worst path is now
``u_link_east_north.data_out[0]`` into ``u_tile_e3/north_reg[0]`` at FF
(+5 ps; release 1.1: the sequencer's stage register into E1, +12 ps). The
quadrant's hold repair stops when a tile input's hold slack by the view is
met with the tiles' extra uncertainty. That uncertainty is 15 ps now
against 30 ps in 1.1, and the view's hold constraints now carry the on-chip
variation, so the repair leaves less margin on flat. By view, with the
extra uncertainty, the path has +5.27 ps; flat, +5.14 ps. The worst paths at
sign-off are the next-quadrant link inputs for setup
(``next_west_in[12]`` into ``u_link_west_north.data_out[12]``, +8.1 ps,
as in 1.1) and an AXI input for hold at FF (``s_axi_awaddr[5]`` into
``u_axi_slave.write_address[3]``, +1.9 ps). The port skews are larger and
within their limits (47.15 ps, and 500 ps in shift, where the largest is
the clamp stage register of the east scan outputs).

Boundary paths by view and flat
-------------------------------

``make boundary-compare`` (scripts/flat_timing/boundary_compare.py) times
the ten worst setup and ten worst hold paths through the tiles' pins of each
mode at SS and FF, by the tiles' views and flat, and compares the slacks with
the tiles' 5 ps of extra uncertainty taken out of the view's. The full table
is runs/boundary_compare_run47.txt, written by that script. 103 of the 120
checks agree within 5 ps. The 17 others fall into four groups, listed in
signoff/pending as ``boundary_compare``::

  setup   3  u_tile_e3/config_data[23]  from u_distributor.config_data_east[119]  +47.36  +65.10  -17.74  +5.00  -12.74  FAIL
  hold    2  u_tile_e3/north_in[0]      from u_link_east_north.data_out[0]          +5.27   +5.14   +0.13  +5.00   +5.13  FAIL
  hold   10  u_tile_e3/north_in[21]     from u_link_east_north.data_out[21]         +8.39   +7.92   +0.47  +5.00   +5.47  FAIL
  setup  10  u_tile_e0/scan_in[4]       from scan_in_east[4]                      +256.67 +266.86 -10.19  +5.00   -5.19  FAIL
  setup   7  u_tile_e3/scan_out[3]      to scan_out_east[3]                      +4355.91 +4350.85  +5.06  +0.00   +5.06  FAIL

(columns: check, rank, tile pin, quadrant side, view slack, flat slack,
raw difference, extra uncertainty, judged difference, ps).

- E3's ``config_data[23]`` (functional and east_off, SS): the pin's edge is
  240 ps (rise), and its table ends at 121 ps, the slowest edge that the
  grid's drivers give so small a pin. The table extrapolates and reads
  12.7 ps pessimistic. W1's ``config_data[30]`` has the quadrant's slowest
  edge, 286 ps.
- The rest, at FF, are at E0 and E3. No top cell may stand in the east
  region, so the east tiles' clock leaves stand at its west edge
  (x = 261.7 um, the region begins at 263.4 um), 41 um west of the tiles'
  clock pins (x = 302.5 um), and their wires reach the pins with 15.3 ps (E0),
  24.9 ps (E1) and 16.6 ps (E3) of delay at FF; the west tiles' leaves are
  1.2 to 1.4 ps from their pins. The view takes the pin as a lumped
  capacitance at the end of the quadrant's net, while flat timing drives
  the quadrant's and the tile's wire as one net (at E3 the first buffer
  inside reads 51.3 ps behind the leaf flat, against 16.6 ps of wire and the
  view's arc). E3's ``north_in`` hold (eight checks over three modes) reads
  5.1 to 5.5 ps optimistic by view, and with the extra uncertainty the
  sign-off slack is 0.13 to 0.47 ps above flat. E0's ``scan_in[4]`` setup
  reads 5.2 ps pessimistic, and E3's ``scan_out[3]`` setup in shift 5.1 ps
  optimistic, with 4.35 ns of slack.

No layout change was made for them: sign-off and flat timing pass, and the
only optimistic difference that matters for timing (E3's hold) is covered by
the extra uncertainty but for 0.47 ps, against +5.14 ps of flat slack. For
the first group, the remedy to try is a grid that reaches slower edges at
small pins; it changes the views and so the quadrant, and it was not tried.
The second group follows from where the east tiles' clock leaves must
stand.

Run 48 (runs/release_1_3.rst) later found that the second group's cause was
not the lumped pin itself. The 41 um of wire give the east tiles' clock pins
edges of 55 to 79 ps at FF, which fell between two points of the views'
clock pin grid (44 and 125 ps), so the clock latency inside the tile was
interpolated over a curve. Views with three more clock pin points time all
120 checks on run 47's databases within 5 ps.

``boundary_compare.py --selftest`` moves the setup checks of the tile's
``scan_in`` pins by 10 ps in the slow view (tests/cases/flat_timing/
view_shift.txt). On run 47 it first failed, because E3's ``config_data[23]``
miss of the unshifted view counted as a failure off the shifted pins; the
self-test now runs the unshifted view first and leaves its misses out of
the count, and then passes::

  === selftest: 1 failures of the unshifted view, not counted
  SELFTEST PASS: the shifted view fails on 8 paths through scan_in[*] and on nothing else

Stage digests
-------------

runs/stage_digests_run47.tsv is the digest of every stage of this build,
written by ``scripts/repeat/stage_digests.py --build``, for a later build to
compare with (``--compare``). Against run 44, the tile is equal at every
stage up to its views, and the quadrant up to 3_3_place_gp; it differs from
the placement's resizing on, where timing first enters.

What was not run
----------------

runs/quad_routed.png was drawn again from run 47's quadrant with the same
layers and size as before; the tile's picture (run 22) stands, since its
layout is unchanged. The views were checked at three points of drivers and
loads; slower edges than the grid's are covered only by the boundary
comparison above. CI passed 11 of 11 steps at commit 15b3296 (10 min 42 s,
from a fresh clone with an empty HOME).
