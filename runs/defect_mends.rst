.. ===========================================================================
.. defect_mends.rst   Run record: join, core reset and reload mends (run 52)
.. ===========================================================================

====================================================
Run record: join, reset and reload mends (run 52)
====================================================

Three faults of the quadrant's control logic were found against
doc/interface.rst, and one in its UPF. The RTL of the quadrant top was
mended, the tile's RTL is unchanged, and the quadrant was built again from
its RTL as run 52 on the flow of the guard bands (runs/guard_bands.rst).

Faults and mends
----------------

Each fault is reproduced by a part of the new bench run ``test=collisions``
on the RTL of commit c1ac980, and the part passes on the mended RTL
(commit 3bea153). The failing lines on the old RTL are listed below.

==============================  ==================================================  ======================================
Fault                           Mend                                                Old RTL, bench line
==============================  ==================================================  ======================================
A LOAD of an east tile taken    the join waits while a load that selects an east    "LOAD of E0 in the join window:
in the join window: the join    tile is in progress (``east_loading`` in            STATUS 0000040b shows load_busy with
started E0 while its words      mnr_sequencer.v)                                    east_running"
were copied, and they were
ignored
An image write passed to the    the RAM port completes an access that has reached   "image write, reset 1 cycles after
RAM port just before a core     the RAM input registers (stage registers without    the handshake: SLVERR, but the word
reset was written and           reset) and reports it on ``image_done``; the slave  reads f011dc93, expected 0fee236c"
answered SLVERR                 aborts only an access it has not passed on          (12 of 24 writes)
A reload took the RAM port      the slave drives ``image_pending`` from an image    "image read behind the LOAD answered
ahead of an image access that   access's handshake to its response, and the         1752 cycles after its handshake, bound
the slave had taken             sequencer's reload waits for it                     1208"; a read taken 1 cycle before
                                                                                    the reload answered after 612 cycles
The UPF's isolation named       one strategy per clamp enable                       "make upf-selftest": the former file
clamp_n, which drives no        (``clamp_row_n[0..3]``, ``clamp_north_n``,          covers 472 PD_EAST-internal port bits
clamp, and covered every east   ``scan_out_enable``), limited to the 200 east       and names the wrong enable for all
output                          output bits that enter PD_TOP                       200 clamps
==============================  ==================================================  ======================================

The bench passes 11 of 11 runs with the mends, with 100% line and 98.8%
branch coverage and 30 of 30 mutants caught (one set aside by the
command, two proved equivalent). ``make upf-check`` passes 200 of 200
bits on the RTL.

Detour stage
------------

On run 51 the detour stage moved ``wire806`` towards a point over a tile,
legalization put it back 1.1 um from its own place, and the new route of
its nets raised ``_5677_/A`` from 304.4 to 417.4 ps of slew. The stage now
keeps a move only where a trial legalization takes the buffer at least
10 um from its place and 10 um nearer its target, and routes only those
buffers' nets again. A second step on the new extraction swaps the RVT
driver of each pin still over 274 ps to its LVT twin, which needs no new
route (commit 949676d).

Build
-----

A fresh ``git clone`` of commit b90f933 built the tile and its views
(``make tile``, ``make tile-views``, 14 threads) and then the quadrant
(``make quad``, 10 threads, ECO and detour 7) on a machine whose cores run
at 2.0 GHz. The tile took 125 minutes, 100 of them in detailed routing.
All 37 stage files of the tile and its views equal run 48's
(runs/stage_digests_run48.tsv), so the tile is release 1.3's. Its sign-off
run and its release run both gave SIGNOFF PASS (28 groups, setup +7.3 ps,
hold +3.6 ps).

The quadrant's stages, from synthesis at 19:30::

  global route (19:59): repair_timing final WNS -15.0 ps at u_tile_w0/scan_in[5]
  detailed route (20:44): 0 violations
  eco_repair: before, setup -10.62 ps, hold -17.69 ps
  eco_repair: after the setup repair, setup 5.14 ps, hold -17.69 ps
  eco_repair: 0 hold pads, setup 5.14 ps, hold 10.00 ps
  eco_repair: 28 scan enable buffers abut a register and move
  eco_repair: 528 nets to route again
  [INFO DRT-0199]   Number of violations = 1295.
  [INFO DRT-0199]   Number of violations = 0.

The ECO route converged in one attempt. Three pins read over 274 ps of
slew at SS on its extraction (``wire713/A`` 361.9 ps, ``wire698/A``
349.9 ps, ``wire708/A`` 298.7 ps). The detour stage moved their drivers::

  eco_detour: wire714 moves 56.9 um, 13.2 um nearer (124.2, 472.8) between its driver and its loads
  eco_detour: wire699 moves 58.3 um, 13.4 um nearer (124.9, 471.3) between its driver and its loads
  eco_detour: wire709 moves 57.2 um, 13.5 um nearer (124.4, 471.8) between its driver and its loads

Its route read 50 violations after each of its first two iterations,
and the build was stopped there at 23:00, when the session had to end.

Run 53: detour, trim and finish
-------------------------------

Run 53 carried run 52's build on at commit 2832645, on the same machine.
The ECO stage's inputs hashed as before, so its database was reused, and
the detour stage ran again. Its first attempt ended in the driver step::

  eco_detour: wire729 swaps BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_L for wire728/A
  eco_detour: wire728/A over the bar after the swaps, 294.40 ps
  Error: eco_detour.tcl, 183 invoked "return" outside of a proc.

The database had been written, but the session failed, so the stage kept
nothing. The driver step now ends with ``exit``, and the detour runs on
14 threads (``DETOUR_THREADS``), which took its route from 70 to 33
minutes. Its moves and route equal the first attempt's (the same three
buffers, 0 violations after the fifth iteration). The three pins of the
ECO extraction are now under 274 ps, but a neighbour, ``wire728/A``, rose
from under 250 ps to 303.7 ps: the router took ``net728`` round the moved
buffers in the channel at x = 102 um, and its capacitance grew from 21.9
to 31.7 fF. The LVT driver brought it to 294.4 ps. The trim swapped 355
pads and ended at setup +22.0 ps (SS) and hold +2.54 ps (FF).

``signoff run signoff/mnr_quad.toml --record -j 8`` on run 53 failed two
groups. The other 27 passed, DRC, LVS, routing, IR, gate-level
simulation, bench, coverage and mutants among them::

  FAIL  electrical   16 of 19 items passed
        fail slew/functional/SS: 1 pins over; worst wire728/A 0.2944 ns (at most 0.288)
  FAIL  clocks       21 of 24 items passed
        fail slew/functional/TT: 75.768 ps (at most 60), u_distributor.config_data_west[89]$_DFFE_PP_/CLK; 7 of 896 pins over

The clock pins belong to seven distributor registers at (176 to 187,
367) um, which the tree of their register group hangs on a BUFx24 at
(158.5, 320.1) um, 67 um away. The ECO stage centres only the tree
builder's leaf nets (``*__leaf_*``), and this net is a level of the
group's own tree, so it was left as built. The net is the same in the
ECO's extraction and after the detour, so the detour did not cause it.
Sign-off's slack at run 53: setup +22.0 ps at SS and hold +2.54 ps at FF
in every mode, which meets the limits and misses the hold band of
section 9.6. Flat timing of run 53 gave setup +22 ps and hold +2.5 ps,
which fails its own 5 ps band.

Run 54: split stage
-------------------

Moving a driver shortens one net and lengthens the next, so the fix adds
a buffer instead (flow/mnr_quad/split.sh and eco_split.tcl, commit
7423f2a). After the detour, a session at TT lists the clock pins of
standard-cell registers over 60 ps, and each group of them on one net
gets a BUFx4f at its centre. A session at SS lists pins over 274 ps, and
each gets a twin of its buffer driver at the legal place that leaves the
longer half of the net shortest (the midpoint or a corner of the net's
L). Only those cells are legalized, and only their nets are routed
again. A first attempt also split the clock pins of the tiles, the
clusters and the image RAMs, whose own balance it would have broken, and
was stopped before its route; the stage now leaves every macro's clock pin
alone::

  split: 7 clock pins over 60 ps at TT, 1 pins over 274 ps at SS
  split: split_clock_02373 drives 7 registers of clknet_2_3_0_clknet_clock_regs_row2, 67.0 um from its driver, at (179.0, 366.5)
  split: split_12374 for wire728/A, 107.7 um from (157.6, 473.7), at (102.3, 473.7), longer half 55.3 um

The split route converged (134, 53, 53, 1, 1 and 0 violations), and the
trim ended at setup +17.35 ps (SS) and hold +1.07 ps (FF). The table
compares the sign-off runs of runs 53 and 54.

=====================================  ==========================  ==========================
Sign-off figure                        Run 53 (commit 2832645)     Run 54 (commit 7423f2a)
=====================================  ==========================  ==========================
Setup, SS, every mode                  +22.0 ps                    +17.4 ps
Hold, FF, every mode                   +2.54 ps                    +1.07 ps
Register clock pins over 60 ps (TT)    7 (75.8 ps at worst)        0, clocks pass
Pins over the 288 ps slew bar          1 (wire728/A, 294.4 ps SS)  1 (wire723/A, 306.7 ps SS,
                                                                   289.5 ps TT)
Verdict                                SIGNOFF FAIL: electrical,   SIGNOFF FAIL: electrical
                                       clocks                      alone (28 groups pass)
=====================================  ==========================  ==========================

On run 54, 28 groups pass, DRC (3,723 s), LVS, routing, IR, clocks,
slack, gate-level simulation, bench, coverage and mutants among them
(runs/signoff_mnr_quad_run54.txt). The split cured both of run 53's
failures and brought a third. Its
buffer for ``net728`` stands at (102.3, 473.7) um, beside the three
buffers that the detour moved there, and the router again took a
neighbouring net round them. The nets belong to one group of repeater
chains (``wire693`` to ``wire730``, BUFx6f) that runs west from x = 157 um
and turns south into the channel at x = 102 um. Their capacitance moved as
follows (extraction of each stage, fF):

==========  ==========  ============  ===========
Net         ECO stage   after detour  after split
==========  ==========  ============  ===========
``net713``  40.5        7.9           7.9
``net728``  21.9        31.7          7.7
``net723``  25.7        30.7          34.0
==========  ==========  ============  ===========

Each buffer moved or added at that corner of the channel lengthens the
next net of the group, so a further split there would only move the
miss. The fix that follows from this is to place the group's repeaters
before routing so that every one of its nets stays under the bar, rather
than mending one net after the route. It was not tried, since a build of
the quadrant from placement takes about 3.5 hours on this machine.

The worst hold at FF, +1.07 ps in every mode, is the scan path from
``u_clock_reset.core_reset`` into ``u_sequencer.west_issue/SI``, the
register that the ECO stage clocks later on purpose. Its clock pin also
reads 59.75 ps of slew at TT, under the 60 ps limit, and the split stage
leaves it.

UPF against the routed netlist
------------------------------

``make upf-check`` on run 53's ``6_final.v`` fails. The routed netlist
has 254 east output bits that enter PD_TOP cells, against 200 in the RTL,
and 62 of them reach a top-level buffer before a clamp, or with no clamp
at all:

============================================  =====  =========================================
East outputs                                  Bits   First cell in PD_TOP
============================================  =====  =========================================
``u_tile_e1/south_out`` (to E0 ``north_in``)  30     hold buffers, x 260.4 to 262.9 um
``u_tile_e0..e2/scan_out`` (east chain hops)  24     repeaters, x 261.5 to 262.2 um, and four
                                                     in the south band (y 48.9 um) for E0
``u_tile_e3/scan_out`` (before its clamps)    8      repeaters, x 261.7 to 262.2 um
============================================  =====  =========================================

The east region begins at x = 263.4 um and y = 49.3 um, and its row gaps
are blocked, so the flow placed these cells in VDD rows. Each of them
takes a VDD_SW signal without a clamp, which requirement 5 does not
allow, and its input floats while the rail is off. Nets between two
PD_EAST elements need their buffers in VDD_SW rows, which the floorplan
does not yet offer. Four strategies also fail by name: the routed
netlist calls the row enables after the clamp instances' ports
(``g_clamp[k].u_clamp_middleN.clamp_n``), and the check does not follow
aliases, while ``clamp_north_n`` keeps its name and its 32 clamps pass.
Release 1.3 was built by the same flow, and its netlist was not checked
this way.

What did not run
----------------

On run 54, the project's scan shift, four-state reset and power-cycle
simulations of the final netlists pass. Flat timing of the routed pair
gives setup +17 ps at SS and hold +1.1 ps at FF in every mode, with no
negative slack, and fails its own 5 ps hold band. The IR maps stop
before any drop is computed: the timer gives ``u_cluster_east0`` 30.457 mW
against the 30 mW of its view, beyond the script's 1% tolerance, because
the switching of the cluster's output nets counts to it, and the script
stops where the timer's figure exceeds a macro's given power by more
than 1%. It was not run on run 53, and on release 1.3 it passed. The figures
script passes every item but the hold band at FF (+1.07 ps against 5 ps
in each mode), and the SLVT share is 0% at both levels. ``make upf-check
--netlist`` fails as described above. The quadrant's release run was
stopped once the full run had failed electrical, and ``make handoff``,
``make boundary-compare`` and the release runs of the mended quadrant
did not run. runs/signoff.csv keeps release 1.3's figures, since no run
of the mended quadrant is signed off. runs/stage_digests_run53.tsv and
runs/stage_digests_run54.tsv hold the two builds' stage digests, which
are equal up to the ECO stage's database.

Image RAM port at a core reset
------------------------------

A write that waits at the RAM port, for a reload that a removal abandons
or for a load of an odd number of words, can be issued in the second
``clk_core`` cycle of a ``clk_axi`` cycle. ``image_done`` was then set one
cycle after a ``clk_axi`` edge, and a core reset in that cycle cleared it
before the slave read it, so the slave answered SLVERR for a word that
the RAM had written. ``image_done`` now clears only when the port takes
the next access (commit 2b96358). The bench run ``test=collisions`` gains
a sweep of a core reset around such waiting accesses (commit 9281e8c). On
the RTL before the mend it fails six times at SLOTS = 30, in the reload
case, for example::

  BENCH FAIL cycle 29282: image write waiting for a reload, rst_core_n falling in cycle 29255,
  power_off_request rising in 29256: SLVERR, but the word reads ffffffff, expected 00000000

and six more in the load case at SLOTS = 17, which was run by hand
(``-DMNR_SLOTS=17``, ``+part=b``), since every sign-off run uses
SLOTS = 30. The mended RTL passes both. Sign-off's bench, coverage
(100% of lines, 98.8% of branches) and mutants (30 of 30, 20 of 20) pass
with the new checks.

Run 55: VDD_SW rows in the east channel
---------------------------------------

The 62 east bits that ran 53 and 54 took through VDD buffers needed
VDD_SW cells for the east scan hops (each hop runs about 190 um round a
tile, which its scan output, 250 ps of slew into 32 fF at SS, cannot
drive alone) and no cell at all elsewhere. The channel between the east
tiles and their clusters now holds 2,301 VDD_SW rows of 43 sites, in the
group of the region EAST, with rails and one M5 pair from the east grid
and 253 stacks from M5 to M8 copied from the top grid by
``pdn_join.tcl`` (pdngen's own stacks there cleared the east tiles'
grids, PDN-0232). ``east_hops.tcl`` puts four BUFx6f repeaters on each
of the 24 east scan hops in those rows, keeps the hops, the 192 links
between east tiles and E3's scan outputs from repair, and stands E3's
scan clamps beside its south edge. ``power/mnr_quad_layout.upf`` adds the
96 repeaters to PD_EAST for the check of the routed netlist.

The build took three starts from placement. The first stopped in
``east_hops.tcl``, whose procedures read variables that the flow's
procedure scope hid (2a81adc). The second stopped in detailed placement
(DPL-0036, 42 cells): the seed placement and the scan enable tree took
the new rows for free rows, and legalization neither lets another cell
into the region's group nor moves one the 37 to 54 um out (6a1f0bf). The
ECO stage then stopped (RSZ-3017) on a hold pad for a dont_touch link
into E0, and now leaves such loads (101e784).

The third start ran through. Detailed route ended with 0 violations, the
detour moved ``wire642`` and ``wire632`` into the channel at x = 102 um,
the split stage added one clock buffer and found no data pin over 274 ps,
and the trim ended at setup +24.53 ps (SS) and hold +1.11 ps (FF). The
links from E1 into E0, now without hold buffers, read +3.94 ps of hold at
FF in the ECO stage at worst, and 25 of them stay under its 10 ps margin::

  eco_repair: no hold pad at u_tile_e0/north_in[25], a dont_touch net (hold 3.94 ps at FF)

``make upf-check`` on the routed netlist passes the 24 hops and E3's scan
outputs, and follows the netlist's names for the row enables, but fails
13 bits: the global-route stage put hold buffers between
``u_tile_e3/west_out`` and its clamps, in VDD rows::

  east output bits into the top: 200, with one clamp: 187, passed: 168
  UNCLAMPED: u_tile_e3/west_out[13] reaches hold2336/A[0] (BUFx2_ASAP7_75t_R), not exactly one clamp

Run 54 had no buffer there. Commit 0593171 keeps all 200 east outputs
that end at clamps from repair, so that hold is repaired after the clamp.
It was not built in this session.

Sign-off of run 55 (commit 101e784, ``signoff run`` at 026bb78) gives
SIGNOFF FAIL in two groups, with 27 passing
(runs/signoff_mnr_quad_run55.txt). Electrical passes, with the worst pin
at 271.6 ps of slew at SS (``_5723_/A1``) under the 288 ps bar, and so do
slack (setup +24.5 ps at SS, hold +1.11 ps at FF), clocks, LVS, routing,
IR, bench, coverage and mutants. The failures are:

- drc: 220 markers of M6.AUX.3 ("M6 may not bend") at x = 317.6 um, on
  the copied stacks of the east channel. ``pdn_join.tcl`` had copied the
  first stack it met, a two-row stack of the image RAMs' grid, without
  the M6 fill that pdngen puts beside the cuts. Commit af21402 copies the
  top grid's seven-row stack with its fill, which matches the top grid
  shape for shape on the floorplan database. It has not been built.
- gatesim: the new reload sweep of ``test=collisions`` fails on both
  netlists with every random seed (with all flops at one it passes)::

    BENCH FAIL cycle 28286: image write waiting for a reload, rst_core_n falling in cycle 28260,
    power_off_request rising in 28268: SLVERR, but the word reads 5f1dfccb, expected 07a69c07

  The word (tile 0, slot 31) lies beyond the loaded schedule and was
  never written, so the bench's copy of it did not hold the RAM's initial
  content, and the first write of the sweep, rightly refused, read back
  the RAM's random start value. The bench now writes the word before the
  sweep, and with it bench and gate-level simulation pass on run 55's
  netlists (``signoff run --only lock,design,bench,gatesim``).

The project's scripts on run 55: scan shift, four-state reset, power
cycle and the IR maps pass (VDD 1.341%, VDD_SW 1.350%, VSS 1.037% at
peak before the tile's own drop); flat timing gives setup +27 ps at SS and
hold +3.1 ps at FF, under its 5 ps hold band, on a scan hop inside
tile E0 (``west_reg[14]`` into a table register's scan input; the config
path from ``u_distributor.config_data_east[31]`` into E0 read +6.2 ps
there); ``make upf-check --netlist`` fails as
above. The release run, ``make handoff`` and ``make boundary-compare``
did not run, and runs/signoff.csv keeps release 1.3's figures.

Run 56: the mended floorplan and two trim steps
-----------------------------------------------

Run 56 is run 55's build carried on at commit c0c6f12, on the same
machine and run 48's tile. It holds commits af21402 (the seven-row stacks
with their M6 fill) and 0593171 (no repair between an east output and its
clamp), and two new steps of the trim. The quadrant's synthesis ran again
because a fresh checkout dates the SDC after the kept clock_period.txt;
its netlist and floorplan came out equal to the kept ones, and commit
3567731 now keeps that file with stage 1. Every stage from the power grid
on differs from run 55 (runs/stage_digests_run56.tsv).

The trim's two steps follow from run 55's figures. Sign-off's worst hold
there, +1.11 ps at FF, was ``u_distributor.config_data_east[31]`` into
E0's ``config_data[31]``, which the ECO stage's estimate had left over its
10 ps margin, and the next, +5.0 ps, the links from E1 into E0, whose nets
take no buffer. Run 55's trimmed database, timed again by the trim's own
measure, gave:

===========================================  =========  ====================
Change on run 55's trimmed database           Corner     Figure (ps)
===========================================  =========  ====================
none                                          FF hold    +1.11 (config), +4.97 (E1 to E0)
config register to its RVT twin               FF hold    +8.63 (config), +4.97
and two more LVT pads on E0's leaf chain      FF hold    +12.47, +8.81
the same                                      SS setup   +14.17 (scan_in_east[6] into E0)
===========================================  =========  ====================

The trim now gives the capture tile of an east tile-to-tile link under
7.5 ps of hold one more LVT pad at a time (c0c6f12), and moves the launch
register of the worst hold path under 7.5 ps to RVT where its setup at SS
has 20 ps to spare, for three rounds (4269f2f).

Run 56's stages::

  eco_repair: before, setup -62.27 ps, hold -17.76 ps
  eco_repair: after the hold repair (changed nets estimated), setup 5.03 ps, hold 4.42 ps
  eco_repair: 543 nets to route again
  [INFO DRT-0199]   Number of violations = 1095.   (then 117, 103, 9, 0)
  eco_detour: wire642 legalized at (102.2, 473.3)
  eco_detour: wire632 legalized at (102.2, 472.8)
  split: 1 buffers added
  trim_decide: link hold 4.2 ps, one more pad on clock_leaf_u_tile_e0
  trim_decide: link hold 6.0 ps, one more pad on clock_leaf_u_tile_e0
  trim: round 3, 3 registers to RVT

The three registers are ``u_image_ram.image_read_data[27]`` and ``[30]``
(scan hops inside the south band) and ``u_distributor.config_data_east[31]``.
The trim's summary, one corner a session on the extraction of the routed
database in functional mode:

==========================  ======  =======  =======
Figure (ps)                 Corner  Before   After
==========================  ======  =======  =======
Port skew clk_core          SS        55.95    39.50
Port skew clk_core          FF        30.52    27.23
Worst setup                 SS        -8.16    13.04
Worst hold                  SS         2.57    13.56
Worst hold                  FF         0.26     7.15
Worst hold                  TT         9.94    14.13
Hold clk_core to clk_axi    FF         5.63     8.12
==========================  ======  =======  =======

``make upf-check`` on the routed netlist now passes: the 200 east output
bits that enter PD_TOP each reach exactly one clamp of their strategy,
and the 96 east scan hop repeaters stand in PD_EAST.

Sign-off of run 56 (``signoff run`` at commit c0c6f12) gives SIGNOFF
PASS, 29 groups, with DRC, LVS, IR, bench, gate-level simulation,
coverage and mutants among them (runs/signoff_mnr_quad_run56.txt)::

  PASS  drc          3 of 3 items passed, 3838 s
  SIGNOFF PASS mnr_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  =================  =================
Figure                              Run 55             Run 56
==================================  =================  =================
Setup, SS, every mode               +24.5 ps           +13.0 ps
Hold, FF, every mode                +1.11 ps           +7.15 ps
Port skew clk_core, SS              27.5 ps            39.5 ps
Worst slew (SS, ``_5723_/A1``)      271.6 ps           270 ps
drc                                 220 M6.AUX.3       pass
gatesim                             fail (bench)       pass
``make upf-check`` (netlist)        13 bits fail       pass
==================================  =================  =================

The setup figure fell mainly with the two pads on E0's leaf, which clock
E0 earlier and so shorten the paths from the scan inputs into it
(``scan_in_east[6]`` sets the worst setup at SS; on run 55's database the
pads took it from +24.5 to +14.2 ps). It stays over the 5 ps band.

The project's scripts on run 56: scan shift, four-state reset, power
cycle, IR maps (VDD 2.063%, VDD_SW 2.075%, VSS 1.683% at 1.25 times peak
with the tile's drop) and figures pass, and so does ``make upf-check
--netlist``. Flat timing of the routed pair has no negative slack (setup
+13 ps at SS, hold +3.1 ps at FF) and fails its 5 ps hold band on paths
inside the tiles::

  copy       setup inside  setup boundary  hold inside  hold boundary
  u_tile_w0        +0.060          +0.065       +0.005         +0.016
  u_tile_e0        +0.032          +0.032       +0.003         +0.015
  u_tile_e3        +0.060          +0.076       +0.003         +0.025
  fail: functional/fast: hold WNS +0.0031 ns, under the 0.005 ns guard band

The worst is the same scan hop inside E0 as on run 55; the tile alone
signed off at +3.63 ps on it (run 48), and the east tiles, whose clock
pins see edges of 55 to 79 ps, read it 0.6 ps worse. ``make
boundary-compare`` fails 116 checks, each with the view pessimistic: the
link pin groups by 193 to 210 ps (the view's arcs cover the bypass path,
which the quadrant ties off) and the config, sync and scan groups by 5.0
to 10.2 ps. ``make handoff`` on run 56 passes with both its checks::

  handoff: PASS, 44 files listed in build/handoff/MANIFEST.tsv
  handoff_check: PASS, 18 sessions within 1 ps of sign-off, every endpoint timed
  views_check: PASS, every port group within 5 ps of its netlist

Tile hold after routing
-----------------------

The tile's flow now ends its route with ``flow/mnr_tile/eco.sh`` (commit
ed30d44). Hold buffers were tried first on a copy of run 48's routed
tile: the repair put 106 BUFx2 on the paths under 10 ps at FF, and their
incremental route, at four threads, did not converge::

  eco_hold: 106 cells added
  [INFO DRT-0199]   Number of violations = 1125.
      Completing 60% with 1036 violations.      (second pass, 40 min in)

The run was stopped. Nearly every such path is a scan hop straight from
one register's output into the next one's scan input, so the script now
gives the launch register its RVT twin instead, which keeps every wire,
where the register's setup at SS keeps 30 ps (15 ps into it). On run
48's tile::

  eco_hold: before, setup 6.25 ps at SS, hold 3.63 ps at FF
  eco_hold: 105 registers to RVT, 0 kept, setup 6.25 ps at SS, hold 6.09 ps at FF, 10.01 ps between registers

The remaining +6.09 ps is ``scan_in[0]`` into ``west_reg[0]``'s scan
input, a port path that the quadrant's own repair sees with its real
driver. ``make tile`` and ``make tile-views`` ran with the script in a
separate build folder: the tile's LEF is unchanged and all three Liberty
views change, so the quadrant must be built again from synthesis on
them. ``signoff run signoff/mnr_tile.toml`` on that tile, run from the
separate checkout (so its lock group was not applicable), gives SIGNOFF
PASS, 27 groups, with setup +7.3 ps at SS and hold +5.3 ps at FF
(``scan_in[0]`` into ``west_reg[0]``; register to register +10.0 ps)::

  SIGNOFF PASS mnr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The quadrant's build on the new views started at the end of this
session and did not finish.
