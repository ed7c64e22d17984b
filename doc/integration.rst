.. ===========================================================================
.. integration.rst   Quadrant integration notes and hand-off
.. ===========================================================================

==============================
levanger-mnr integration notes
==============================

1. Design
=========

levanger-mnr is one quadrant of the net mesh of a logic-emulation processor,
and a die holds four of them. The quadrant top ``mnr_quad`` contains eight
router tiles ``mnr_tile``, twelve processor clusters as black boxes and five
fakeram7_256x32 image RAMs. It runs at 1.06 GHz in ASAP7. The tile is
hardened once and placed eight times, and the quadrant is hardened around
the tiles. The west half and the top logic run on VDD, and the east tiles and
east clusters run on VDD_SW, a rail that the board removes while the job
fits the west half. Ports and registers are specified in the interface
specification.

2. Outline and pins
===================

2.1 Outline
-----------

The quadrant is 420.00 x 694.17 um. Its macros stand in five columns at a
160 um pitch, which are from west to east the west clusters, west tiles,
middle clusters, east tiles and east clusters. The 100 x 155.52 um clusters
stand at x = 0, 160 and 320 um, the east ones mirrored (MY) so that their
pins face the east tiles. Each 53.24 x 155.52 um tile has a channel of about
3.38 um to the cluster on each side. The other parts of the outline are
listed below.

============  ==========================================  ===============================
Part          Place and size                              Holds
============  ==========================================  ===============================
South band    y = 0 to 50 um                              image RAMs, AXI slave, control
                                                          logic, column link registers
Macro rows    four rows of 155.52 um at y = 50.016,       tiles and clusters
              209.52, 369.024 and 528.576 um
North strip   10.09 um above row 3                        next-quadrant link registers
                                                          and clamps
Image RAMs    8.36 x 42 um at x = 166 + 17 k um, y = 0    fakeram7_256x32, k = 0 to 4
East region   x = 263.38 um to the east edge, over the    east tiles and clusters
              rows and 0.7 um beyond, 156.62 x 635.48 um  (VDD_SW)
East channel  x = 316.62 to 320.0 um, over the height of  VDD_SW rows of 43 sites, east
              each east tile                              scan hop repeaters
============  ==========================================  ===============================

The row gaps are 4 um. Top signal wires use M1 to M7 and cross the tiles and
clusters only on M7, and M8 and M9 carry the supply mesh.

2.2 Pins
--------

Every port pin is on M5 at a 0.480 um pitch, 0.024 x 0.240 um, with its
centre 0.120 um inside the die edge and on the track grid at 0.012 + 0.048 n
um. The west and east edges carry no pins. The pin groups are listed below
in order along each edge, with the x position of their first pin.

=====  =================================  =====================================================
Edge   First pin x                        Ports
=====  =================================  =====================================================
south  20 um                              power_off_request, power_good, power_off_ack, scan_en,
                                          scan_in_west, scan_out_west, scan_in_top, scan_out_top
south  100 um                             s_axi_aw*, s_axi_w*, s_axi_b*
south  140 um                             rst_axi_n, rst_core_n, clk_core, axi_phase, sync_in
south  254 um                             s_axi_ar*, s_axi_r*
south  300 um                             scan_in_east, scan_out_east
north  8 um east of W3's west edge        next_west_in and next_west_out, alternating by bit
north  8 um east of E3's west edge        next_east_in and next_east_out, alternating by bit
=====  =================================  =====================================================

3. Clocks
=========

All clocks of the quadrant come from the input ``clk_core``, as listed below.

===============  ===================================================  =========
Clock            Source                                               Period
===============  ===================================================  =========
clk_core         port clk_core                                        0.943 ns
clk_axi          clock gate on clk_core, enabled by the registered    1.886 ns
                 axi_phase input
east clock       clock gate on clk_core, enabled by the power         0.943 ns
                 controller
shift clock      port clk_core in scan_shift                          10.0 ns
===============  ===================================================  =========

``clk_axi`` rises on every second rising edge of ``clk_core`` and is high for
half a ``clk_core`` period. The AXI master drives ``axi_phase`` high in each
``clk_core`` cycle that begins with a rising edge of its own ``clk_axi``, so
the quadrant's ``clk_axi`` rises on the same edges as the master's.
``axi_phase`` is a synchronous input of ``clk_core``. The divider has no
reset, and in scan shift ``scan_en`` holds its gate open.

``sync_in`` is the die-wide start pulse. The die must drive it to all four
quadrants with equal latency, so that the four quadrants share slot 0. A
start is armed over AXI and taken on the next rising edge of ``sync_in``. If
``sync_in`` is first high in cycle e, slot 0 of every tile that it starts
falls in cycle e+5.

4. Resets
=========

``rst_core_n`` and ``rst_axi_n`` are active low, asserted and released
asynchronously, and each passes a two-register synchronizer of its own domain.
Each must be held low for at least three cycles of its domain's clock, and
``clk_core`` must run during reset because every flop has a synchronous reset
or none. A core reset drops the AXI ready outputs within 3 ``clk_core`` cycles
of the synchronized request. The core logic enters reset 5 cycles after the
request and leaves it 5 cycles after the request ends, and the ready outputs
return only after that. A core reset also returns the east half to the removed
state (section 5). An AXI reset resets only the slave and its registers.

5. Power handshake
==================

The board removes and restores VDD_SW through three ports, listed below.
``power_off_request`` and ``power_good`` pass two-register synchronizers, and
``power_off_ack`` comes from a register.

=================  ====  ==========================================================
Port               Dir   Function
=================  ====  ==========================================================
power_off_request  in    1 asks for the removal of VDD_SW
power_good         in    1 while VDD_SW is within range
power_off_ack      out   1 while the east half is clamped, stopped and held in reset
=================  ====  ==========================================================

Removal starts when ``power_off_request`` rises or ``power_good`` falls. The
clamp enable is set in the first cycle of the removal and the clamps close in
the second, four cycles after the change at the pin. The east clock stops in
the third cycle, the east reset is asserted in the fourth, and
``power_off_ack`` rises in the fifth. The board may remove VDD_SW only while
``power_off_ack`` is 1, and must hold ``power_off_request`` high until it has
restored the rail.

A restore starts from the removed state once ``power_good`` is high and
``power_off_request`` is low, both as levels after synchronization.
``power_off_ack`` falls and the east clock runs with the east reset held for
16 cycles. The east reset is then released for 4 cycles, the east tables are
reloaded from the image RAM once software has set ``IMAGE_COMPLETE``, and the
clamps open one cycle after the controller enters the on state. A removal
request or a fall of ``power_good`` during a restore starts a removal at
once. The states and their codes, which STATUS shows, are given in the
interface specification, section 3.7.

6. Supplies and bumps
=====================

The quadrant has the supply nets VDD, VDD_SW and VSS. The board switches
VDD_SW, and the quadrant holds no power switch. Both rails are 0.7 V in the
supply states of the UPF, so no level shifter is needed. VSS is common to
both domains and joined in metal, and VDD_SW has a separate M8 and M9 mesh
over the east region, with rails and M5 straps on the VDD_SW rows of the east
channels.

The bumps lie on a 50 um grid from (25, 25) um, with supply and ground
alternating like a checkerboard. Each bump feeds the M9 straps of its net
under its 16 um pad. Of the eight bump columns, the three over the east
region carry VDD_SW and VSS, and the others VDD and VSS. Each cluster draws
30 mW at peak, spread evenly over its supply pins. The quadrant's share of
the static drop is 2.0% at peak power.

7. Power intent
===============

The UPF of the RTL (power/mnr_quad.upf) defines the domains below. The UPF
of the routed netlist is power/mnr_quad_layout.upf, which reads
power/mnr_quad.upf and adds the 96 scan hop repeaters to PD_EAST.

=======  ===========  ================================================================
Domain   Supplies     Elements
=======  ===========  ================================================================
PD_TOP   VDD, VSS     top logic, image RAMs, clamps, west tiles, west and middle
                      clusters
PD_EAST  VDD_SW, VSS  u_tile_e0 to u_tile_e3, u_cluster_east0 to u_cluster_east3, and
                      in the routed netlist scan_hop_e<T>_<B>_<S>
=======  ===========  ================================================================

The 200 clamps of the RTL (``mnr_clamp``, one AND2x2_ASAP7_75t_R a bit in
VDD rows) isolate the east outputs that enter PD_TOP and give 0 while their
enable is low. The UPF has one isolation strategy for each clamp enable,
as listed below. Each has clamp value 0, isolation sense low and location
parent, and names its RTL clamps, so no tool adds an isolation cell.

==============  ===============  ================================================
Strategy        Enable           Clamped outputs
==============  ===============  ================================================
iso_east_row0   clamp_row_n[0]   u_tile_e0 west_out (32) and south_out (32)
iso_east_row1   clamp_row_n[1]   u_tile_e1 west_out (32)
iso_east_row2   clamp_row_n[2]   u_tile_e2 west_out (32)
iso_east_row3   clamp_row_n[3]   u_tile_e3 west_out (32)
iso_east_north  clamp_north_n    u_tile_e3 north_out (32), to next_east_out
iso_east_scan   scan_out_enable  u_tile_e3 scan_out (8), to scan_out_east
==============  ===============  ================================================

``clamp_row_n[0]`` to ``clamp_row_n[3]`` and ``clamp_north_n`` are control
stages that follow the power controller's ``clamp_n`` one cycle later and
also go low on a core reset. ``scan_out_enable`` is the scan clamp stage
gated with ``scan_en``. The east outputs that stay inside PD_EAST (the
column's own links, the buses to the east clusters and the scan links
between east tiles) have no isolation, and signals from VDD into the east
half need none. A VDD buffer on one of those PD_EAST nets, or ahead of a
clamp, would take a VDD_SW signal without a clamp, and its input would
float while the rail is off. The layout therefore puts no VDD cell on
them. The 256 nets between the east tiles and the east clusters, the 192
links between neighbouring east tiles and the 200 east outputs up to
their clamps are kept from repair, and E3's scan clamps stand beside its
south edge. Each of the 24 scan hops between east tiles runs about 190 um
round the tile and carries four BUFx6f_ASAP7_75t_R repeaters
(scan_hop_e<T>_<B>_<S>) in VDD_SW rows in the channel east of the driving
tile. ``make upf-check`` compares the UPF's isolation strategies with the
netlist. The power state table has the states east_on and east_off.
OpenROAD's reader skips the supply part of the UPF, which readers with the
full command set take.

8. Scan
=======

Every tile flop is a scan flop (SDFH), and each stage inverts the shifted
bit. The quadrant's chains are listed below, and shift at 100 MHz.

===========================  ======  ================================  ==================  ===========
Ports                        Chains  Path                              Length              Clock
===========================  ======  ================================  ==================  ===========
scan_in_west, scan_out_west  8       chain i of W0 to W3 in series     about 2,640 flops   clk_core
scan_in_east, scan_out_east  8       chain i of E0 to E3, then a       about 2,640 flops   east clock
                                     clamp
scan_in_top, scan_out_top    2       the top's scan registers, cut     set by placement    clk_core
                                     into two groups by x
===========================  ======  ================================  ==================  ===========

A column chain shifts in about 26 us. The power controller, the control
stages and the synchronizers, 57 registers in all, are kept off the chains.
Of these, only the power controller's flops and the 22 stages that carry the
core reset, the tile resets and the clamp enables hold their value while
``scan_en`` is 1. The synchronizers and the sequencer's sixteen sync_start
and sync_stop stages keep running, so a ``power_off_request`` that rises
during a shift and stays high starts a removal in the first cycle with
``scan_en`` low, and ``power_off_ack`` is 1 five cycles later. The east
chains shift only while the power controller runs the east clock, and
``scan_out_east`` is 0 outside the on state. Every scan output is 0 while
``scan_en`` is 0.

9. Timing at the ports
======================

The constraints have three modes, functional, east_off (clamps closed) and
scan_shift (10 ns, ``scan_en`` held at 1). ``scan_en`` is held at 0 in the
other two. The port budgets are listed below as time used outside the
quadrant. They are measured from the mean clock arrival at the quadrant's
registers, and every minimum delay is 0. Scan ports take half the period of
the mode.

=====================================  ========  ============  ============  =======
Ports                                  Clock     Input max     Output max    Load
=====================================  ========  ============  ============  =======
s_axi_*                                clk_axi   0.940 ns      0.940 ns      3 fF
next_west_*, next_east_*               clk_core  0.425 ns      0.425 ns      5 fF
axi_phase, sync_in                     clk_core  0.425 ns
scan_in_*, scan_out_*                  clk_core  half          half          3 fF
rst_*, power_off_request, power_good   none      0.943 ns
power_off_ack                          none                    0.943 ns      3 fF
=====================================  ========  ============  ============  =======

Every input is driven by BUFx2_ASAP7_75t_R. The wires of the asynchronous
ports, from the pin to the first synchronizer stage and from the
``power_off_ack`` register to the pin, are bounded to one ``clk_core``
period and have no hold check. Setup is checked at SS, 0.63 V, 100 C, and
hold at SS and FF, with 30 ps of setup and 10 ps of hold uncertainty and 5%
on-chip variation. The hand-off's SDC files (section 11.3) state each budget
against the clock pin of a named register of the quadrant.

10. Estimates
=============

The fakeram7_256x32 and cluster views have one typical view that serves every
corner. Their instances are derated by 10% in the SDC (0.90 early, 1.10
late), so every timing figure through a RAM or a cluster is an estimate. The
cluster views hold the budget of 0.375 ns inside the box, and the RAM needs
50 ps of hold on its inputs. The platform's extraction rules hold one model,
so the three SPEF files of a level carry the same parasitics.

The simulation models serve netlist simulation. ``cluster_models.v`` drives
each cluster output from the ``cluster_word`` array of the testbench that the
BENCH macro names. ``fakeram7_256x32.v`` overwrites the addressed word, where
the kit's model ORs each write into the old word.

11. Hand-off
============

11.1 Command
------------

``make handoff`` collects the hand-off of both levels into build/handoff/. It
reads the databases where they lie and writes nothing beside them. The
variables TILE_RESULTS, TILE_VIEWS and QUAD_RESULTS name the results folder
of the tile, its views and the results folder of the quadrant, and default
to the build folders of the flow. HANDOFF_DIR moves the output, and each
session runs on HANDOFF_THREADS threads (4).

The tile's LEF and Liberty come from ``make tile-views``, which must have run
on the tile database handed off. The SPEF of each level and the quadrant's
LEF and Liberty are written one corner per openroad session, with the
platform's extraction rules. The quadrant's Liberty is written from the
functional constraints without ``set_driving_cell`` and with ``scan_en``
free, as in the flow. Its session deletes ``clk_axi``, because the model
writer gives no arcs to the ports of a clock generated inside the level. The
AXI arcs of the view therefore refer to the ``clk_core`` edges on which
``clk_axi`` rises, and the die gives them two ``clk_core`` periods for setup
with the exceptions of section 11.4.

11.2 Contents and manifest
--------------------------

The hand-off holds the folders below. Files are named after their block,
with the corner as a suffix (mnr_quad_slow.lib). The SDC files are named
after block, mode and corner (mnr_quad_functional_slow.sdc). Session logs,
the SDC copy of the timing view and the reports of the checks go to work/,
which is not part of the hand-off.

==========  ====================================================================
Folder      Files
==========  ====================================================================
mnr_tile/   GDS, LEF, netlist, Liberty and SPEF at three corners, SDC for each
            mode and corner
mnr_quad/   GDS with the tile merged, LEF, netlist, Liberty and SPEF at three
            corners, SDC for each mode and corner, UPF, RAM model
clusters/   LEF and Liberty of both cluster views, cluster_models.v
==========  ====================================================================

The UPF of the routed netlist (mnr_quad_layout.upf, section 7) reads
mnr_quad.upf from its own folder, and both are in mnr_quad/.
The image RAM's LEF and Liberty are the platform's own. The platform has no
layout for the RAM, so the quadrant's GDS leaves the RAMs empty, like the
clusters. MANIFEST.tsv has one line for each file, with the columns file,
level (mnr_tile, mnr_quad or cluster), kind (gds, lef, liberty, netlist,
spef, sdc, upf or model), sha256 and source. The command checks every input
first, lists each missing or stale one and stops with a non-zero exit status
before it writes anything, and a failed session stops it too. The manifest
is written last, so a hand-off folder without it is incomplete.

11.3 Constraints for integration
--------------------------------

Each level has one SDC file for each mode and corner, and a timer reads it
with nothing else: it sources no file, calls no procedure of the project and
reads no environment variable. ``make handoff`` writes the files with
scripts/handoff/integration_sdc.tcl, which sources the level's constraints as
sign-off reads them in the mode (``SIGNOFF_MODE`` set) on the hand-off's
netlist and SPEF of the corner, and writes every SDC command that they run,
with its arguments resolved to names and numbers and the comment above it in
the source. The flow's own exceptions (``scan_en`` free, its setup cut, the
hold cut between ``clk_core`` and ``clk_axi``, the fanout bound) are never
run under ``SIGNOFF_MODE`` and never reach these files.

The port budgets count from the mean clock arrival at the level's own
registers. Each file names the register whose clock pin is nearest that mean
at its corner, as sign-off chooses it, in its header and in every port delay
(``-reference_pin``). Sign-off makes this choice at each corner, and the
registers chosen differ between corners, so each corner has a file of its
own. The die reads the files below.

=============  ==========================  ==========================================
Die mode       Quadrant files              Tile files (timing of the quadrant flat)
=============  ==========================  ==========================================
functional     mnr_quad_functional_C.sdc   mnr_tile_functional_C.sdc
east half off  mnr_quad_east_off_C.sdc     mnr_tile_east_off_C.sdc
scan shift     mnr_quad_scan_shift_C.sdc   mnr_tile_scan_shift_C.sdc
=============  ==========================  ==========================================

C is slow, typical or fast, and the file must match the SPEF and Liberty of
the same corner. The kit's clock gate views (ICGx*_ASAP7_75t_*) condition
their clock arc on ``(ENA) + (!ENA * SE)``. OpenSTA then passes no clock edge
through a gate whose SE is held at 1, so in scan_shift the registers behind
the tile's table clock gates and behind the ``clk_axi`` gate are untimed with
the kit's Liberty as it is. Sign-off and the checks of section 11.5 read
copies of the SEQ libraries without that condition, and a die timed with
OpenSTA must do the same.

11.4 AXI ports at the die
-------------------------

The quadrant's Liberty view has no ``clk_axi``. Its AXI input checks and
output delays refer to the view's ``clk_core`` pin, on the edges where
``clk_axi`` rises. The die's own AXI clock (called ``axi_clock`` here) must
rise on the same ``clk_core`` edges, which ``axi_phase`` ensures (section
3). With ``QUAD`` the quadrant's instance, the die gives the AXI ports two
``clk_core`` periods for setup, and keeps the hold check on the launching
edge, as below.

::

    set inputs  [get_pins -filter "direction == input" QUAD/s_axi_*]
    set outputs [get_pins -filter "direction == output" QUAD/s_axi_*]
    set_multicycle_path -setup -end 2 -from [get_clocks axi_clock] -through $inputs -to [get_clocks clk_core]
    set_multicycle_path -hold -end 1 -from [get_clocks axi_clock] -through $inputs -to [get_clocks clk_core]
    set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -through $outputs -to [get_clocks axi_clock]
    set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -through $outputs -to [get_clocks axi_clock]

The view's inputs ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` have no
arc, since the slave ignores them. The AXI arcs are characterized against a
virtual clock of ``clk_axi``'s period at the quadrant's pins, which is how the
die's AXI clock meets them, so the view with these exceptions times as the
quadrant's netlist does. scripts/handoff/views_check.py times both, the view
with a virtual clock for the die's AXI clock and the netlist with such a
clock at its ports, and section 11.5 compares the two.

11.5 Checks of the hand-off
---------------------------

``make handoff`` ends with scripts/handoff/handoff_check.py. For each level,
mode and corner it starts OpenSTA in an empty environment (``env -i``) on the
hand-off's netlist, SPEF, Liberty views and SDC file, with the platform's cell
libraries and the RAM's view. It fails unless the constraints that the timer
holds (write_sdc) equal sign-off's own record of the constraints it read
(timing/MODE/CORNER/effective.sdc), every endpoint that the project's
constraints time is timed, and the worst setup and hold slack are within 1 ps
of sign-off's. ``make handoff-selftest`` runs the check on the quadrant's
functional SDC with the flow's hold cut between ``clk_core`` and ``clk_axi``
added back (tests/cases/handoff), and passes only if the check fails at every
corner.

``make handoff`` then runs scripts/handoff/views_check.py (also ``make
views-check``), which times each level's Liberty view in a wrapper of one
instance, and the level's netlist and SPEF, with the mode's SDC and every port
delay set to 0 against its clock. The difference of the worst setup and hold
slack at each port is the difference of the view's setup and hold
requirement (inputs) or clock-to-output delay (outputs) from the netlist's.
Each view is checked at three points of drivers and loads (the hand-off's
own, the quadrant's clock leaf, and a weak one, specification, section 9.5),
and the largest difference of each port group, point and corner is
reported against the tolerance of 5 ps. ``make views-selftest`` shifts arcs
of the views by the figures of tests/cases/views/shifted_arcs.tsv and passes
only if the check fails the groups shifted beyond the tolerance and no
others.

11.6 What the views give the die
--------------------------------

The Liberty views of both levels are characterized from their routed
netlists and SPEF (specification, section 9.5) and agree with them within
5 ps at every port group, corner and check point: on release 1.3's build
(run 48) within -1.15 and +1.30 ps, view less netlist.
runs/views_check_run48.txt holds every line. The die can therefore time the
quadrant by its view, with the AXI exceptions of section 11.4, and need not
read the quadrant's netlists and SPEF for the ports' timing.

The views follow the slew at each input and at the clock pin, and the load
at each output, over the grid of the specification. They carry the level's
on-chip variation in their checks and give each output its latest and its
earliest path as two arcs, which the die derates by its own 5%. Their
grid reaches data edges of about 340 ps at the smallest pins and clock pin
edges of 104 ps at FF (239 ps at SS), which covers a clock pin fed through
the 41 um of wire that the quadrant's east tiles see. Within the quadrant,
timing through the tiles' pins by their views agrees with flat timing of
the routed pair within 5 ps on every one of the 120 paths compared
(run 48). The die should still give the quadrant's clock pin 5 ps of extra
uncertainty for setup and hold, as the quadrant gives its tiles, to cover
the views' tolerance. The asynchronous ports, ``scan_en`` in shift and the
four unread address bits have no arcs to check against (section 11.5).

12. Open items
==============

Release 1.3 is declared at commit 407f83b (runs/release_1_3.rst). The
tile's views now cover the edges that the quadrant gives the tiles' pins
(section 11.6), the quadrant is rebuilt on them, and its build (run 48)
gives SIGNOFF PASS at both levels in all three modes; flat timing and the
project's other scripts pass, ``signoff run --release`` passes at both
levels, ``make handoff`` passes with both its checks, and ``make
boundary-compare`` passes. Releases 1.2 (commit 15b3296), 1.1 (commit
c0b805c) and 1.0 (commit bd1022a) are recorded in runs/release_1_2.rst,
runs/release_1_1.rst and runs/release_1_0.rst. The margins the die may count on are release 1.3's: quadrant setup
+9.0 ps at the slow corner and hold +1.7 ps at the fast corner (an AXI
write address input), flat timing +9 ps and +2 ps, and 305.0 ps of slew
against the cells' 320 ps. Release 1.3's
quadrant RTL and UPF do not have the behaviour of doc/interface.rst,
sections 3.3, 3.5 and 3.8, on three collisions (a LOAD of an east tile
while the east column waits to join, a core reset during an image access
that has reached the RAMs, and a reload beside an image access that the
slave has taken), and its UPF names clamp_n as the isolation signal of
every east output. The mended RTL and UPF are in the repository, and the
quadrant built from them (run 56) gives SIGNOFF PASS in all three modes,
with every east output bit through exactly one clamp in its routed
netlist. It is not declared a release, since its flat timing misses the
project's 5 ps hold band inside the tiles and the boundary comparison
fails (signoff/pending). Figures through the image RAM and the clusters rest on their
typical-only views and are estimates. The quadrant's routed database passes
through an ECO stage (useful skew at register groups, slew, setup and hold
repair), a detour stage, a split stage and a trim (clock pads and path buffers to LVT)
before the final views.
