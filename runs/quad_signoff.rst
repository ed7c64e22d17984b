.. ===========================================================================
.. quad_signoff.rst   Run record: first sign-off run of the quadrant
.. ===========================================================================

==========================================
Run record: first quadrant sign-off run
==========================================

Run 27 took the quadrant from its clock tree (runs/quad_clock_plan.rst)
through global route, 15 iterations of detailed routing and fill to GDS,
with the routed tile's GDS merged in. ``signoff run signoff/mnr_quad.toml
--record`` then ran every check in the three modes, timing the tile by its
views from the routed tile (run 22). The verdict is SIGNOFF FAIL; the
checks that failed, with their lines, causes and next fixes, follow. The
summary of the run is in runs/signoff_mnr_quad.txt.

Two interruptions of the flow are part of this run. The global-route
stage wrote its database and then stopped on a missing stage log
(``mv: cannot stat ... 5_1_grt.tmp.log``), so detailed routing, fill and
the final report were started from that database with the flow's step
targets; the tile's new views had made the flow's own dependencies ask for
synthesis again. The flow's final report then stopped on its own drop
analysis of VSS (PSM-0069, below), after the database, DEF, netlist and
SPEF were written, and the GDS was streamed by the flow's GDS step.

Detailed routing
----------------

The router ended at 41 violations (2,310, 291, 189, 88, 80 in the first
five iterations). Sign-off's router check reads them as 14 shorts on M6 and
spacing faults on M5 and M6 in two places:

::

  Short/M6: _0026_ and _0501_ at 169.212 15.248 um, _0030_ and _0500_ at 171.996 14.224 um ...
  Lef58EolKeepOut/M5: VSS and w1_north_out[10] at 129.840 368.906 um ...

The first place is over image RAM 0 (x 166 to 174 um), where the M6 straps
that this run added over the RAMs (runs/quad_ir.rst) crowd the wiring of the
RAM's pins. The second is the row gaps at the south edges of W2 and W3,
where the top grid's M5 straps meet the tiles' north and south links. The
same shorts make five of lvs's shorts. The M6 and M7 straps over the RAMs
bought 0.07 points of drop in the variants and should go.

Supply grid
-----------

::

  fail connected/VSS: 798 pins and shapes are cut off: PHY_EDGE_ROW_0_1_Left_2535/VSS, FILLER_0_2/VSS, ...
  fail supply/mnr_tile: u_tile_e0/VSS does not reach the grid of VSS, ...
  fail opens: VSS (_4131_/VSS on M1 at 278.127 0.000 um does not reach port VSS)

The core area starts at the die's edge, so the first row's VSS rail lies on
y = 0, and pdngen leaves out the vias to it that would stand half outside
the die. The row holds only fill and taps, but their VSS is cut off. The
east tiles' and clusters' VSS pins reach only the VSS straps of the VDD_SW
grid, which pdngen builds apart from the top grid's, so the east half's
ground is an island joined to the rest only through the bumps. The flow's
own drop analysis stopped on the same faults (PSM-0069). Both need the grid
script: a first row clear of the die's edge, and the two grounds joined in
metal.

Macros
------

::

  fail inside: 4 macros are not placed inside the die: u_cluster_east0 at (320.016, 50.016), ...

The east clusters end 16 nm beyond the die's east edge, because the
channel east of the east tiles was rounded to the placement grid
(3.396 um) while the others are 3.38 um.

Timing
------

==============================  ==========  ==========  ===============================================
Check                           Slow        Fast        Worst path
==============================  ==========  ==========  ===============================================
Setup, functional               -282.7 ps   -6.0 ps     u_tile_e0/east_out[18] to u_cluster_east0
Hold, functional and shift      -64.4 ps    -79.6 ps    u_link_east_north.data_out[8] to u_tile_e3/north_in[8]
Port skew, clk_core             55.9 ps     -           north link registers 56 ps before the mean (limit 47)
Clock slew, typical corner      127 ps      -           u_distributor.config_valid_east[0] (limit 60)
==============================  ==========  ==========  ===============================================

The setup misses are on the nets from the east tiles to the east clusters.
Hold repair put buffers on them, and the 3.4 um channel between an east
tile and its cluster has no rows, so the buffers stand far away: the
tile's output then drives 51 fF (392 ps, 426 ps of slew) and the buffer
another 43 fF (607 ps of slew), which also makes most of the 67 slew misses
of the electrical check. The hold misses are at tile pins whose hold time
in the routed tile's view (121 ps at north_in of E3) is larger than in the
clock-tree-stage view that the flow repaired against, as the sign-off
command's notes on tool traps (closing, section asap7 at 20,000 cells and
more) warn. The quadrant has to be built again on the routed tile's views.

Drop
----

::

  fail drop/VDD: 2.0794 % (at most 2), 14.6 mV at clkbuf_leaf_10_clknet_clock_south_root (181.602, 20.79)

The worst VDD node lies between image RAMs 0 and 1; VDD_SW reads 1.95%, and
VSS was not solved, since it is not in one piece. scripts/ir_maps on the
same database reads 1.93% for VDD and 1.56% for VDD_SW at peak.

DRC
---

The deck ran on 588 windows of 10 um, a fifth of the die, in 75 minutes:

::

  fail rule/V6.S.1-2-3: 33772 of 'Min. spacing between V6 : 45nm' ... (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
  fail rule/M6.W.2: 491 of 'Max. vertical width of M6 : 640nm' at (200.29, 47.00) ...
  fail rule/M6.W.3: 74 of 'M6 vertical width may not be an even integer multiple of its minimum width' ...

The V6 markers lie all over the die, in the via stacks from the M5 straps
to M8 and in the M6 to M7 connections of the macro grids, for which the
grid script gives no cut pitch on the stacks. The M6 width markers lie at
the upper edge of the image RAMs, where their new M6 straps merge with the
stacks' landing pads. The remaining markers are the router's faults above.

What passed
-----------

Lock, design, size, equivalence, RTL comparison, bench, gate-level
simulation, coverage, mutants, crossings, corners, parasitics, placement,
power, constraints, exceptions, SDC, levels (the tile's passing run) and
goals passed. The structure check failed
on the constant bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` and on the
unread address bits [1:0], all as specified; the configuration lists them
since this run.
