.. ===========================================================================
.. tile_routing.rst   Run record: detailed routing of the 53.24 um tile
.. ===========================================================================

====================================
Run record: tile detailed routing
====================================

Run 16 took the tile in its 53.24 x 155.52 um outline (doc/specification.rst,
section 8.1) from synthesis to detailed routing on 8 threads. Placement
filled 46% of the core, the tree and its repair left +7.6 ps of setup and
+8.1 ps of hold at the slow and fast corners, and global routing ended with
no overflow (M2 41%, M3 46% of the derated resources).

Detailed routing converged too slowly to finish in the session, and was
stopped after its third iteration:

=========  ==========  ==========
Iteration  Minutes     Violations
=========  ==========  ==========
0          35.7        12,780
1          54.4        2,189
2          46.3        1,684
=========  ==========  ==========

The violations after iteration 2 lie almost all on M2 and M3, at the cell
pins:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
  CutSpcTbl            0      0      0      0     37      0     20      0      0
  EOL                  0     88      0     38      0     15      0      2      0
  Metal Spacing        3     40      0    283      0     37      0     14      1
  Recheck              1    110      0     63      0      7      0      1      0
  Short                0     65      3    194      0     12      1      2      0
  eolKeepOut           0    468      0     96      0     74      0      9      0

Unlike the earlier outline (runs/tile_first_pass.rst), none of them is at
the supply grid's via stacks on M5. The global router's congestion report
names one region, the west pin band (x 0 to 10 um, y 70 to 90 um), where the
64 west ports fan in. The cells had no padding, so the placer packed them
at its target density of 0.60 wherever the nets pulled them, and pin access
on M2 and M3 was the limit.

The next run (run 20) padded every cell by two sites in global placement
and one site in detailed placement (flow/mnr_tile/config.mk). The cells
after the tree and repair fill 51.5% of the core (4,054 um2) at global
route, where setup is -2.0 ps on 15 table clock-gate enables and hold
+8.0 ps. Detailed routing improved, but not by enough to finish in the
session:

=========  ==============  ==============  ==============
Iteration  Run 16 minutes  Run 16          Run 20
=========  ==============  ==============  ==============
0          35.7 / 33.5     12,780          11,993
1          54.4 / 42.5     2,189           1,673
2          46.3 / 41.8     1,684           1,075
3          - / 25.4        -               36
=========  ==============  ==============  ==============

The minutes column gives run 16 and run 20 in turn. The fourth iteration of
run 20 brought the count to 36, nearly all on M3 (11 spacing, 10 shorts);
the run was in its stubborn-tile iterations, at 7 violations, when the
session ended.

Run 22 restarted run 20 from its global-routed database, unchanged, on 12
threads instead of 8. The router repeated run 20's counts iteration for
iteration and finished clean in its first stubborn-tile iteration:

=========  =======  ==========
Iteration  Minutes  Violations
=========  =======  ==========
0          20.5     11,993
1          29.3     1,673
2          24.2     1,075
3          15.1     36
4          5.3      7
5          2.4      7
6          15.8     0
=========  =======  ==========

Detailed routing took 1 h 54 min in all, with a peak of 18 GB. The seven
violations left after iteration 4 were on M3 (5 spacing, 2 shorts). The
tile then went through fill and the final report to GDS, and its views
were written from 6_final, one corner a session. What in this outline
makes M2 and M3 pin access this much harder than in the earlier one
(runs/tile_first_pass.rst), which routed to 10 violations in five
iterations with the M5 straps at 2.7 um, has not been found. One candidate
is the M5 straps, now 0.216 um wide at 5.4 um, whose wider metal may carry
larger spacing to signal wires.
