.. ===========================================================================
.. repeatability.rst   Run record: two builds of one commit, stage by stage
.. ===========================================================================

========================================================
Run record: repeatability of the build (runs 44 to 46)
========================================================

A build of commit f9cea2d from a clean checkout on another machine gave
SIGNOFF PASS at both levels with the tile's figures equal to run 43's, but
quadrant figures that differ from run 43's (setup +5.9 ps against +5.6 ps,
hold at FF +3.2 ps against +1.16 ps, port skew 27.0 ps against 22.1 ps),
and its trim read a worst hold at FF of 0.68 ps before the trim, where run
43's read 0.52 ps. This record compares builds of the same commit stage by
stage, to find the stage that does not repeat.

Builds
------

All three builds ran on one machine (15 cores, AMD EPYC), side by side,
from fresh clones of commit f9cea2d with ``build`` a link to an empty
folder, on the thread counts pinned in the Makefile.

=====  ===============================================  ==============================================
Run    Checkout                                         What was built
=====  ===============================================  ==============================================
44     /var/cache/levanger-mnr/A/checkout               ``make signoff``: both levels, sign-off, own
                                                        scripts (the release build of runs/release_1_1.rst)
45     /var/cache/levanger-mnr/B/checkout (same path    ``make signoff`` at the lowest priority; its
       length as run 44)                                tile's detailed route was killed by the kernel
                                                        for memory (signal 9) while three builds ran,
                                                        so it holds the tile up to global route
46     /var/cache/levanger-mnr/path-length-test/...     ``make tile-synth``, then ``make quad`` on a
       (a longer path)                                  copy of run 44's tile views
=====  ===============================================  ==============================================

The checkout's path is written into the netlists' source attributes and so
into every database, so files are compared by content with it taken out:
each database as the DEF that ``write_def`` gives, netlists without their
attributes, Liberty without its date line, and SDC files as sorted lines
(scripts/repeat/stage_digests.py). The script was seen to fail on a pair of
tables that differ (tests/cases/repeat: ``the builds first differ at
mnr_quad/results/asap7/mnr_quad/base/5_2_route.odb``, exit status 1).

Result
------

Every stage that two builds both hold is equal::

  run 44 against run 45: 25 files equal, none differs (45 stops at the tile's 5_1_grt)
  run 44 against run 46: 59 files equal, none differs (46 holds the tile's synthesis
                         and views, and the whole quadrant: synthesis, floorplan,
                         placement, tree, routing, ECO, detour, trim swaps, 6_final)
  stage_digests: every stage that both builds hold is equal

The one difference between files is the order of the library-cell derates
in the SDC files that ``write_sdc`` writes between stages (for example
``4_cts.sdc``): the timer lists them in an order that varies from run to
run. The order carries no meaning, and the stages that read those files
came out equal.

On this machine the build therefore repeats exactly, also from a checkout at
another path. The databases of run 43 and of the build on the other machine
no longer exist, so they cannot be compared stage by stage. The figures that
the records hold are listed below (runs/quad_closure.rst for runs 41 to 43;
run 43's and run 42's trim read the same database figures). They agree up to the ECO stage and first differ in
the trim's measure of the database that the detour stage leaves, so the
difference enters in the detour stage or earlier, on another machine.

=====================================  =============  =============  =============
Figure                                 Run 43         Run 44         Other build
=====================================  =============  =============  =============
ECO estimate before / after, setup     -53.5 / -2.24  -53.5 / -2.24  not known
                                       (run 41)
Trim, worst setup SS before            -38.11         -38.11         not known
                                       (run 42)
Trim, worst hold FF before             0.52           0.52           0.68
Trim, worst hold SS before             2.11           7.94           not known
Trim, port skew clk_core SS before     64.45          63.91          not known
Trim, pads to LVT / setup swaps        458 / 33       425 / 37       not known
Sign-off setup, slow (ps)              +5.6           +6.0           +5.9
Sign-off hold, fast (ps)               +1.16          +1.16          +3.2
Port skew clk_core, functional         14.7 / 15.0    15.7 / 15.7    not known
SS / TT / FF (ps)                      / 22.1         / 22.3
Port skew, largest (ps)                not recorded   26.6           27.0
Quadrant wire length (um)              166,863        166,871        not known
=====================================  =============  =============  =============

The tile came out the same in all four builds that reached its sign-off
(runs 34, 42, 43 and 44 and the other build): setup +7.3 ps, hold +3.6 ps,
cell area 4,004.2 um2. Run 44's tile also draws to the same picture, byte for
byte, as run 22's (runs/tile_routed.png). The quadrant's figures vary by up
to 0.4 ps of setup, 2 ps of hold at FF and 5 ps of port skew between
machines, and every build signs off. The README lists these figures with
the run that gave them.
