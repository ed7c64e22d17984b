.. ===========================================================================
.. quad_clock_plan.rst   Run record: the quadrant's own clock structure
.. ===========================================================================

======================================
Run record: quadrant clock structure
======================================

The two earlier trees of the quadrant (runs/quad_clock_tree.rst) were built by
the tree builder alone and were not kept. This record covers the structure
that replaced them (flow/mnr_quad/clock_plan.tcl and
flow/mnr_quad/clock_balance.tcl, doc/specification.rst, section 4.2). Each
trial ran on the same placed quadrant (tile views of the 53.24 x 155.52 um
tile from its clock-tree stage), in an OpenROAD session that built the
structure, ran the tree builder and padded the branches, with both corners
loaded and placement parasitics.

Trial 1 drove the tiles and clusters from spines, moved the gates to the
root, and left every register to one tree of the tree builder. The register tree spans the whole quadrant (south band, stages in
every row, the north strip), and its leaves arrived from 870 to 1,213 ps at
the slow corner, so it could not be balanced with anything. The registers
were therefore split by position: the south band keeps a tree of its own,
and every register above it hangs on a spine beside the tile column.

Trials 2 to 4 built the spines and padded every branch to the latest one.
The figures below are slow-corner arrivals at the registers (tiles with
their 171 ps of insertion added), before padding.

=======================================  ========  ========  ========
Figure                                   Trial 2   Trial 3   Trial 4
=======================================  ========  ========  ========
Trunk buffers per tile row               2         1         1
Trunk and leaf buffers                   RVT       RVT       LVT
Clock wire estimate                      M5        M6        M6
South register tree                      276 ps    273 ps    194 ps
Tile W0 / W3 registers                   448 /     459 /     350 /
                                         774 ps    717 ps    555 ps
Tile E3 registers (latest branch)        849 ps    763 ps    621 ps
Pad buffers                              358       297       274
East gate enable, setup slack            -         -597 ps   met
=======================================  ========  ========  ========

At 0.63 V a trunk buffer costs more than the 160 um of wire between two of
them, so one buffer a row was faster than two. The enable of each clock gate
comes from a register on the south tree; with the gate at the root, the
enable has the period less the tree's latency to arrive, and in trial 3 the
east gate's enable register sat in the power controller about 120 um away
behind a weak inverter:

::

  u_power_ctrl.east_clock_enable$_SDFFCE_PP0P_/CLK   752.8
  _2077_/Y (INVx1_ASAP7_75t_R)      slew 665.2      1232.7
  u_clock_reset.u_east_gate.u_cell/ENA              1393.0
  slack (VIOLATED)                                  -596.6

Trial 4 moves each enable register, with the cells between it and its gate,
beside the gate, and puts a root buffer at the port, which had been driving
four loads through the port's BUFx2 (171 ps of slew).

In the flow (run 17 of runs/runs.rst) the structure of trial 4 gave these
figures after the tree and the post-tree repair:

::

  clock_balance: target 620.7 ps, tile insertion 171.2 ps
  clock_balance: 273 pad buffers
  final |  1 |  62 |  58 | 0 | 1 | +0.0% |  10.165 | ...   (setup, slow)
  [INFO RSZ-0032] Inserted 1096 hold buffers.             (hold +8.0 ps)

The hold buffers are mostly on the next-quadrant inputs (a minimum input
delay of 0 against registers 620 ps into the tree) and on scan hops between
the south tree and the spines. Global route of that run stopped at DRT-0073
on the last pin of each cluster's pin band, which the view's obstruction
passed by 0.048 um; the band now reaches half a pin pitch beyond its outer
pins (views/make_cluster_views.py).

Global route (run 21) showed what the padding does not see. It balances at
the slow corner on placement parasitics, and the north-strip registers hang
on the longest, most wire-heavy branch, which is not slowed as much as the
padded, cell-heavy branches at the fast corner. At the fast corner on
global-route parasitics their clock arrives 217 ps after that of the
register that the port budgets count from, and the next-quadrant inputs miss
hold:

::

  clock_spine_west_1/Y (BUFx12f_ASAP7_75t_L)                       107.6
  clock_spine_west_2/Y (BUFx12f_ASAP7_75t_L)                       249.6
  u_link_west_north.data_out[6]$_SDFF_PP0_/CLK                     547.4
  u_distributor.config_data_east[4]$_DFFE_PP_/CLK (reference)      329.7
  slack (VIOLATED)                                                 -59.2
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The segment between the row-1 and row-2 trunk buffers alone takes 142 ps
there, against about 70 ps in the estimate. The next step is to pad the
branches again after global route, on its parasitics and at both corners,
with an incremental route of the changed clock nets.

scripts/figures on the same pair of global-routed databases (tile run 20,
quadrant run 21) times them flat, on its own placement estimate with the
platform's clock wire resistance (51 ohm/um, against the M6 figure used for
the padding). The tile rows then spread far apart, since the spines are
mostly wire:

::

  flat  insertion at top registers (672)         597.7 / 668.9 / 882.1  ps
  flat  insertion at u_tile_w0 registers (5281)  661.3 / 686.7 / 715.2  ps
  flat  insertion at u_tile_w3 registers (5281)  839.1 / 864.5 / 893.0  ps
  flat  insertion at u_tile_e3 registers (5281)  924.0 / 949.3 / 978.0  ps
  flat  skew over all registers                                  380.3  ps
  flat  mean skew u_tile_w1 to u_tile_w2                          81.0  ps

How far the branches stay balanced depends on the wire model, which the
routed parasitics will settle. The second balance named above has to run on
them.


Balance at both corners on a trial route
----------------------------------------

Runs 23 to 26 ran the clock-tree and global-route stages again with the
padding measured at both corners (``clock_balance.tcl``, each branch taking
the pad count that leaves the smaller of its two misses) and repeated at the
end of the clock-tree stage on a trial global route. A probe of run 21's
branches on a fresh global route, one corner a session, first showed how far
the two parasitic models part: at the slow corner the branches spread from
650 ps (south tree) to 770 ps (cluster E0), at the fast corner from 257 to
478 ps.

Three trial routes (runs 23, 24 and 25 on the same placement) put the tile
rows 2 and 3, the middle and west clusters of those rows and the north strip
180 ps late at both corners, against the placement estimate. The route
guides of the spine segment above W1 explain it:

::

  clknet_clock_spine_west_1  (trunk at x 158.3 um, y 207 um, to y 287 um)
  102600 206910 157890 207480 M4      56 um west along the row gap
  102600 208620 103170 365370 M5      up the channel west of W1
  102600 364800 158460 365370 M4      back east at the next row gap
  157890 287280 158460 365370 M5      down to the middle trunk buffer

Global routing gives the top no M5 to M7 over a tile: in the gcells over W1,
usage equals capacity on all three layers (M5 12/12, M6 9/9, M7 9/9), although
the tile's view obstructs only M1 to M6. Every vertical net of a column
therefore runs in the channels beside it, and the channel east of the west
tiles carries the west config bus, whose repair buffers include 47 BUFx24
cells in 8 um of channel just above W1's south edge. Run 23 moved the west
trunk buffers over the tile's clock pin, which changed nothing, since the
router could not use M7 there. Run 25 moved the west spine into the channel
west of the west tiles, and the 180 ps step was gone.

The trial route also showed two smaller faults. The east clusters' leaves
stood in the VDD channel at the height of the cluster's pin, whose net can
only reach the pin along the row gap and up the channel without rows, so
they arrived up to 100 ps late (cluster E0 at 807 ps); their leaves now
stand at the row gap and are BUFx12f. And with the latency near 830 ps the
AXI gate at the root missed its enable setup:

::

  final | ... | -97.540 | -7254.8 | -165.1 | 2 | u_clock_reset.u_axi_gate.u_cell/ENA

Run 26 put the pads that every east branch needs ahead of the east gate,
and up to four of the clk_axi branch's ahead of the AXI gate. The second
half failed: with both corners loaded, the timer gives clk_axi the slow
corner's latency up to its gate at the fast corner too, so the flow saw
clk_axi about 60 ps late there, and the global-route stage's hold repair of
the AXI read data registers stopped the run:

::

  0   | 0 |   0 | ... | -130.933 | -5935.262 | u_axi_slave.s_axi_rdata[0]$_SDFFE_PN0P_/D
  340 | 0 |   5 | ... |  -87.673 | -1070.148 | u_axi_slave.s_axi_rdata[0]$_SDFFE_PN0P_/D
  [ERROR GRT-0232] Routing congestion too high.

Run 27 keeps the clk_axi pads behind the gate. Its figures follow, in ps, as
mean arrivals at the slow and fast corners.

======================================  ==========  ==========
Figure                                  Slow        Fast
======================================  ==========  ==========
Spread, placement parasitics            49.8        42.2
Spread, trial route, before padding     81.3        85.2
Spread, trial route, after padding      44.5        71.5
Register mean, trial route              748.9       428.9
North strip registers, trial route      731.8       474.0
South tree registers, trial route       761.2       408.4
======================================  ==========  ==========

The fast-corner spread follows the wire of the spines: the branches of row 3
and the north strip are the latest at the fast corner and among the earliest
at the slow one. The north strip's registers stand 45 ps after the mean at
the fast corner, near sign-off's limit of 47 ps for registers on port paths.
The padded branches (south tree, clk_axi) came out 40 to 75 ps slower on
the trial route than on placement parasitics, because their pads, placed at
one point and legalised apart, gain wire; since the second padding can only
add, it raised the mean by 100 ps. After the clock-tree stage's repair the
AXI gate's enable had +10.6 ps of setup at a mean of 647 ps; the extra
100 ps comes off that slack, because the gate stands at the root while its
enable register follows the register tree.
