.. ===========================================================================
.. guard_bands.rst   Run record: quadrant guard bands, first build
.. ===========================================================================

=================================================
Run record: quadrant guard bands (runs 49 and 50)
=================================================

Release 1.3 was signed off with 1.70 ps of hold at FF on the quadrant
(``s_axi_awaddr[5]`` into ``u_axi_slave.write_address[3]``) and 305.0 ps of
slew against 320 ps (the east clock gate's SE, on ``scan_en``'s net). Builds
of one commit on two machines had given quadrants 2 ps of hold apart, so a
rebuild elsewhere could lose that hold. The flow now builds the quadrant to
guard bands over the locked limits (doc/specification.rst, section 9.6): at
least 5 ps of setup at SS and of hold at FF in every mode, at sign-off and
in flat timing, and at most 288 ps of slew at every pin and corner. The
tile's layout and the RTL are those of release 1.3.

Run 49 is the first build of that flow. Its ECO stage's route ended with
118 router violations, so its quadrant was not signed off and release 1.4
is not declared. Release 1.3 stays the signed-off design. Run 50 rebuilt
release 1.3's quadrant on the same machine, for the comparison of builds,
and run 51 rebuilt run 49's with the ECO stage's fix for its route.

Changes
-------

The flow changes are listed below, each with the file that holds it.

===================================  ==========================================================
Change                               Where
===================================  ==========================================================
Guard bands stated                   doc/specification.rst, section 9.6
Slew limit 288 ps at every pin       constraints/mnr_quad_common.sdc (was 320 ps); the flow's
                                     repair aims 10% under it (SLEW_MARGIN 10), the ECO's
                                     slew repair too, and the detour stage acts at 95% of it
Scan enable by a planned tree        flow/mnr_quad/scan_enable_tree.tcl, after the chains are
                                     stitched: 894 loads, 328 buffers (134 leaves of at most
                                     16 loads within 40 um, 133 nodes, 61 repeaters every
                                     60 um), each on the nearest placement row, nets dont_touch
ECO hold margin 10 ps                flow/mnr_quad/eco_repair.tcl: 5 ps, 2.4 ps of estimate
                                     error (runs 47 and 48) and 2 ps between machines; setup
                                     repaired to 5 ps, and hold repair may not take it lower
Hold pads                            the same script: one BUFx2 at the driver of each
                                     endpoint that the repair leaves under its margin with
                                     setup to spare, three rounds at most
Route retry on DRT-1231              the same script: abutting buffers move away and the
                                     pin's net is routed again
Trim keeps                           flow/mnr_quad/trim_decide.tcl and trim.sh: hold groups
                                     7.5 ps, setup groups 6 ps, slip 0.5 ps; crossings raised
                                     under 7.5 ps; LVT swaps for setup under 8 ps where hold
                                     stays at 7.5 ps
Guard band checks                    scripts/figures (sign-off figures), scripts/flat_timing
Boundary comparison per pin group    scripts/flat_timing/boundary_compare.py
===================================  ==========================================================

Build
-----

A fresh ``git clone`` of commit c4e4b6e (release 1.3's records) into an
empty folder, with ``build`` a link to an empty folder beside it and the
lock beside the checkout, threads as pinned in the Makefile.

- ``make tile``, 51 min (21:33 to 22:24): the tile from synthesis to GDS,
  and ``make tile-views``, 13 min. Every stage and view equals run 48's
  (runs/stage_digests_run49.tsv against runs/stage_digests_run48.tsv).
- ``git pull`` to each commit below and ``make quad`` (later ``make
  signoff``), which rebuilds from the first stage whose inputs changed.

=========  ==================================================================
Commit     What the quadrant's build did
=========  ==================================================================
80dc1e0    Placement stopped in the scan enable tree: ``dbInst_setLocation``
           took a real number (TypeError).
f8d8597    Placed, routed (23:19); the tree's stages read 20 to 35 ps of slew
           at SS on placement parasitics. The ECO's hold repair stopped at
           +0.32 ps at FF (estimate) on ``u_tile_e0/scan_in[0]``, with
           +62 ps of setup at SS on that path, and inserted its remaining
           buffers elsewhere (RSZ-0064). The run was stopped.
52a9013    Hold pads took the ECO's hold estimate to +8.49 ps (eight pads on
           E0's scan inputs). Its route stopped on DRT-1231: ``Pin
           u_distributor.config_data_east[39]$_DFFE_PP_/SE does not have
           access point``.
18d57e2,   Destroying that net's wire and routing again failed twice the
612995c    same way, also with one site of padding around new cells.
a7aff51    The route's second attempt, with the two cells abutting the
           register moved, completed, and ended with 118 violations.
=========  ==================================================================

The register's neighbours are unchanged by the ECO stage (a scan enable
leaf buffer, ``scan_enable_tree_176``, abuts it and drives its SE pin), and
the flow's own route had reached that pin. The ECO's router ripped its net
up while repairing a nearby violation and found no access point again.
Release 1.3's ECO route went 419, 88, 77, 4, 4 and 0 violations over its
iterations (run 50). Run 49's first attempt went 952 and 132 before it
stopped, and its second attempt, which started from the first one's
unfinished wires, went 2,195, 440, 308, 122, 119 and then 118 in each of
its last ten iterations. The 118 are 78 metal spacing, 20 shorts, 17
end-of-line keep-outs, 2 cut spacing and 1 cut short, most of them between
clock nets (``clknet_*``) and the rails on M1 and M2.

The detour stage then moved three buffers that stood off their nets' way
near the slew bar (``wire367``, ``wire806``, ``wire707``), and its own
route stopped on DRT-1231 at ``u_distributor.config_data_east[50]$_DFFE_PP_/D``.
No 6_final was written, and neither the trim nor sign-off ran. Every pin
that failed access belongs to the east config register set of row 1,
which stands in the row gap beside the east region's edge. The route of a
later build has to reach those pins without the retry, for example by
keeping the scan enable tree's leaf buffers off the registers' sides at
placement.

Run 51 rebuilt run 49's flow from a fresh clone (commit 847af3d with the
change of commit 1f70021 applied) on a copy of run 49's build, which the
flow rebuilt from synthesis. Every file up to the flow's route
(5_3_fillcell) equals run 49's (63 files). In its ECO stage the scan
enable leaf buffers that abut a register move with one site of padding
(26 buffers, 861 nets routed again), and the route converged in one
attempt::

  eco_repair: 8 hold pads, setup 5.03 ps, hold 8.49 ps
  eco_repair: 26 scan enable buffers abut a register and move
  eco_repair: 861 nets to route again
  [INFO DRT-0199]   Number of violations = 1159.
  [INFO DRT-0199]   Number of violations = 146.
  [INFO DRT-0199]   Number of violations = 107.
  [INFO DRT-0199]   Number of violations = 0.

The detour stage of run 51 then moved the same three buffers, and its
route converged too (187, 77, 76, 4, 4, 0 violations). The trim swapped
419 clock pads and one path buffer to LVT. Its summary, one corner a
session on the extraction of the routed database in functional mode::

  Figure (ps)                Corner    Before     After
  Port skew clk_core         SS         60.82     19.24
  Port skew clk_core         FF         23.56     26.05
  Port skew clk_core         TT         17.97     20.18
  Worst setup                SS        -24.96      9.39
  Worst hold                 SS         -9.29     15.12
  Worst hold                 FF          5.20      5.22
  Worst hold                 TT          0.42     14.06
  Hold clk_core to clk_axi   FF         20.13     20.50

The trim's figures of release 1.3's flow (run 50, equal to run 48) after its swaps were setup +9.03 ps at
SS and hold +1.70 ps at FF, the same as sign-off's. On run 51 the hold at
FF after the trim is +5.22 ps, just over the guard band, and setup +9.39
ps. These are the trim's own sessions and cover the functional mode only.

The finish stage wrote run 51's 6_final (04:24), and ``signoff run
signoff/mnr_quad.toml --only slack,electrical,clocks,corners,parasitics,constrained,sdc,exceptions``
timed it in every mode and corner. Every group passed but electrical::

  PASS  slack        54 of 54 items passed, 52 s
  figures: period_ns=0.943 setup_slack_ns=0.009389 hold_slack_ns=0.00522 ...
  fail slew/functional/SS: 1 pins over; worst _5677_/A 0.4174 ns (at most 0.288)
  SIGNOFF FAIL mnr_quad (not signed off): 7 passed; failed: electrical; not run: ...

The slack of each mode and corner at sign-off's timing, in ps, is listed
below.

============  =========  =========  =========  =========  =========  =========
Mode          Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
============  =========  =========  =========  =========  =========  =========
functional    +9.39      +152.73    +216.07    +15.12     +14.06     +5.22
east_off      +9.39      +152.73    +216.07    +15.12     +14.06     +5.22
scan_shift    +675.71    +757.14    +804.38    +15.12     +14.06     +5.22
============  =========  =========  =========  =========  =========  =========

So the slack guard bands hold at sign-off's timing in every mode (setup
+9.39 ps at SS against 5, hold +5.22 ps at FF against 5), where release
1.3 had +9.03 and +1.70 ps. Port skew at the trim was 19.2, 20.2 and
26.1 ps (SS, TT, FF; release 1.3 20.3, 25.6 and 31.0 ps), and clocks
passed. One pin breaks the slew bar at every corner, ``_5677_/A``, at
417.4 ps (SS), 396.2 ps (TT) and 386.2 ps (FF), over the cells' own 320 ps
too. It read 304.4 ps at SS before the detour stage, which moved its
driver ``wire806`` towards (210.4, 108.1) um. Legalization put the buffer
back at (260.7, 108.0) um, 1.1 um from its own place and 50 um from the
target, and the buffer's nets were routed again, so the rise to 417 ps
came from the new route of the net, not from the buffer's place. A trial
that put such buffers back exactly at their own places (on run 51's ECO
database, 04:30) still destroyed and routed their nets again, and was
stopped before its route ended. Every other pin is within 288 ps.

The full ``signoff run signoff/mnr_quad.toml`` was started on run 51 at
04:24 and had not ended when this record was written. Flat timing, the
hand-off, ``make boundary-compare`` on routed parasitics and the release
runs did not run on run 51.

Figures reached
---------------

The ECO stage's own lines, on its estimates of the changed nets
(functional mode, SS and FF in one session)::

  eco_repair: before, setup -25.70 ps, hold -25.17 ps
  eco_repair: after the setup repair, setup 5.03 ps, hold -25.17 ps
  eco_repair: after the hold repair (changed nets estimated), setup 5.03 ps, hold 0.32 ps
  eco_repair: hold pad at u_tile_e0/scan_in[0] (hold 0.32 ps at FF, setup 62.33 ps at SS)
  eco_repair: 8 hold pads, setup 5.03 ps, hold 8.49 ps

Release 1.3's ECO stage ended at setup +5.01 ps and hold +4.08 ps on the
same estimates (run 50, equal to run 48). The routed ECO database, timed
in functional mode on its own extraction with the SDC's 288 ps bar, had
four pins over the bar at SS, one of them also at FF::

  wire366/A                             288.00  305.41  -17.41 (VIOLATED)
  _5677_/A                              288.00  304.35  -16.35 (VIOLATED)
  wire706/A                             288.00  297.36   -9.36 (VIOLATED)
  u_tile_w3/config_data[29]             288.00  289.87   -1.87 (VIOLATED)

The first three are the nets of the buffers that the detour stage moved.
The last is a config chain's net, which is dont_touch, so only its
repeater's size can change. No pin of the scan enable tree is among them.
On placement parasitics its stages read 20 to 35 ps of slew at SS (the
longest path, 17 buffers from the port to a leaf, 778 ps). Release 1.3's
worst slew, 305.0 ps, was on that net.

The slew lines come from a probe of the routed ECO database (functional
mode, one corner a session). The same probe's slack figures (setup
-114.46 ps at SS, and -665 ps of hold in shift) disagree with the ECO
stage's own and with every earlier build, and the probe sets no port
reference and reads the kit's SEQ libraries as they are, unlike sign-off
and scripts/flat_timing. The cause was not looked into, so no slack of
the probe is given as a figure of the build.

Boundary comparison by pin group
--------------------------------

``make boundary-compare`` now compares, beside the ten worst setup and
hold paths through any tile pin, the worst setup and hold path through
every pin group of every tile, in each mode at SS and FF (19 groups a
tile, 152 in all). It ran on run 49's quadrant before the ECO stage
(5_3_fillcell, with wires estimated from placement, which the output marks
as an estimate), 649 s with two sessions of two threads:

=================  ====  ====  =====  ====  =======
Mode and corner    Rows  FAIL  PASS*  PASS  no path
=================  ====  ====  =====  ====  =======
functional, SS     285   40    99     94    52
east_off, SS       285   39    99     83    64
scan_shift, SS     285   45    98     94    48
functional, FF     285   28    123    82    52
east_off, FF       285   26    123    72    64
scan_shift, FF     285   32    123    82    48
=================  ====  ====  =====  ====  =======

The largest differences are on the link inputs ``north_in`` and
``south_in``, 365 to 405 ps pessimistic by view: the view's setup arc
there (292 ps) covers the tile's bypassed path into stage 1, which the
quadrant ties off at every tile, while flat timing sees only the input
register (19 ps). The scan, config and sync groups differ by 5 to 23 ps,
which has to be read again on a routed and extracted quadrant. The run
is listed in signoff/pending (``boundary_compare``).

Both self-test cases are now caught, on the same database::

  view_shift.txt: case PASS: the shifted view fails on 6 paths through scan_in[*] that the unshifted view passes (6 of them chosen as a pin group's worst alone) and on nothing else
  view_shift_config.txt: case PASS: the shifted view fails on 8 paths through config_address[*] that the unshifted view passes (8 of them chosen as a pin group's worst alone) and on nothing else
  SELFTEST PASS: 2 of 2 cases

A path that the unshifted view already fails counts neither way. The row
``boundary_compare_selftest`` leaves signoff/pending.

Builds on one machine
---------------------

Run 50 rebuilt commit acc7259, release 1.3's flow, from a fresh clone on
run 49's machine and tile. All 80 stage files equal run 48's
(runs/stage_digests_run50.tsv), the ECO, detour and trim included, and run
49's tile equals run 48's at every stage. This machine therefore builds
release 1.3 exactly as run 48's did, and the spread between machines that
runs/repeatability.rst records could not be reproduced here, so its cause
is still not known. runs/stage_digests_run49.tsv holds run 49's files up to
the ECO stage, and its quadrant differs from run 48's from the first file
whose inputs changed (1_synth.sdc, the new slew bar).

What was not run
----------------

No sign-off, flat timing, hand-off, trim or own script ran on run 49's
quadrant, since it has no final database. ``make boundary-compare`` ran
only on wires estimated from placement. The scan enable tree's slew was
read on placement parasitics and on the ECO database, not at sign-off.
