.. ===========================================================================
.. specification.rst   Quadrant specification, floorplan and clocking
.. ===========================================================================

==========================
levanger-mnr specification
==========================

1. Overview
===========

levanger-mnr is one quadrant of the time-slotted net mesh of a logic-emulation
processor. The emulator evaluates a user's design on processor clusters, and
nets that cross between clusters are carried by router tiles. Each tile
forwards, forks and holds byte lanes by a compiled schedule, one slot per
cycle. A die holds four quadrants.

The quadrant contains eight tiles in two columns of four and twelve processor
clusters in three columns, and each tile faces one cluster on each of its long
edges. The clusters are black boxes in this design. The quadrant top loads
schedules from an image RAM into the tiles, starts all tiles on one cycle,
links the two columns to each other and to the next quadrant, and switches the
east half off and on. The top logic, the west tiles and the west and middle
clusters run on VDD. The east tiles and east clusters run on VDD_SW, a rail
that the board removes whenever a job fits the west half.

A hop, from the output register of one tile to the output register of the next,
takes exactly three cycles within a column, between the columns and between
quadrants. The schedule compiler can therefore treat the mesh as uniform.
Ports, registers and the behaviour at the boundaries are specified in
doc/interface.rst.

The design is built as the two hardened levels below. The measured cell counts
are recorded in runs/slots_sizing.rst and runs/quad_placement.rst.

============  ========  ==========================  =============  ===============================  =================================
Level         Module    Instances                   Planned cells  Measured cells                   Routing layers
============  ========  ==========================  =============  ===============================  =================================
Tile          mnr_tile  8, u_tile_w0 to u_tile_e3   22,800 placed  22,857 placed before the tree,   M1 to M6
                                                                   24,636 routed (run 22)
Quadrant top  mnr_quad  1                           9,000 placed   2,663 placed before repair,      M1 to M7 signal, M8 and M9 supply
                                                                   7,966 routed (run 43)
============  ========  ==========================  =============  ===============================  =================================

As placed and routed, the quadrant holds 8 x 24,636 + 7,966 = 205,054 cells
besides the twelve clusters and five RAMs, against about 191,000 planned,
taps and fill excluded. The top is smaller than its estimate because the
master copy of all eight schedules sits in the five image RAMs rather than
in flops, which would have added about 25,000 cells. Of the 6,552 routed
cells of run 31, 3,092 are its logic, 1,288 hold buffers, 1,271 repair
buffers, 625 clock cells (440 of them the pad buffers of the balanced
branches) and 276 port buffers. With a config register set per tile the
top grew to 7,787 cells (run 35, against 6,427 on run 32), and the ECO
stage brought it to 7,923 (run 36). The config chains' 360 repeaters
(section 3.2) took the place of repair buffers on those nets, and run 39
counts 7,858; run 43, the build of release 1.0, counts 7,966.

The main figures of the quadrant are listed below.

====================  ============================================
Item                  Value
====================  ============================================
Technology            ASAP7
clk_core              1.06 GHz (0.943 ns)
clk_axi               530 MHz, clk_core divided by two
Scan shift clock      100 MHz
Slots per schedule    SLOTS = 30 (accepted range 16 to 32)
Step length           30 cycles, 28.3 ns
Tile bandwidth        128 bits a cycle
Quadrant bandwidth    1,024 bits a cycle
Hop latency           3 cycles
Tile outline          53.24 x 155.52 um
Quadrant outline      420.00 x 694.17 um
Supplies              VDD, VDD_SW (switched on the board), VSS
Timing corners        SS 0.63 V 100 C, hold also at FF
====================  ============================================

The RTL of both levels is frozen. A change needs a reason from a report, a
review or a failing test, and the changed level is then built again from
its RTL as a new run and signed off. The tile's RTL has not changed since
its freeze; runs/runs.rst lists the quadrant's changes with their runs.

2. Tile architecture
====================

2.1 Units
---------

The tile takes 16 byte lanes in on four 32-bit ports and drives 16 byte lanes
out on four ports. North and south connect to the adjacent tiles of the column,
and west and east to the two clusters. In each slot, an output lane takes one
of the 16 input lanes or one of eight delay lanes, or zero. The units are
listed below with their flop counts at SLOTS = 30.

=========================  ====================================================  ========
Unit                       Contents                                              Flops
=========================  ====================================================  ========
Input registers            one byte register per input lane                      128
Config and slot-sync port  table write decode, slot counter, run and stop        8
                           flags, slot-valid flag
Slot table                 SLOTS entries of 136 bits (doc/interface.rst,         4,080
                           section 2.2), one clock gate per 32-bit word
Table read register        the entry of the current slot                         136
Crossbar stage 1           per output lane, a 16-way select of an input lane     none
                           and an 8-way select of a delay lane
Middle register            per output lane, two candidate bytes, a delay flag    289
                           and a zero flag, and one valid flag
Crossbar stage 2           per output lane, the input or the delay candidate,    none
                           or zero
Delay lanes                eight 8-stage byte shift registers, each with a       512
                           16-way source select and an 8-way tap select
Output registers           one byte register per output lane                     128
=========================  ====================================================  ========

The flops add up to 5,281, and 150 clock gates drive the table. The rest of
the tile is the table's write decode and read select, the two crossbar stages
and the delay-lane selects.

Stage 1 takes, for each output lane, the input lane named by bits [3:0] of its
select and the delay lane named by bits [2:0]. Stage 2 takes the delay
candidate when bit 4 is set and the input candidate otherwise, and gives zero
for selects 24 to 31, in which bits 4 and 3 are both set. The middle register
between the stages is the spare hop stage. A hop allows three registers and
forwarding needs only the input and output registers, which leaves the middle
register free to split the 24-way select over two cycles without adding
latency.

The table is written only while the tile is stopped. Each 32-bit word is
clocked through a clock gate of its own, which opens only in its write cycle,
so the table flops need no hold multiplexer. At 30 slots this takes
30 x 5 = 150 gates, and word 4 has eight flops behind its gate. At the first
synthesis the gates removed about 6,500 hold multiplexers and brought the tile
at 24 slots from 28,146 to 21,175 cells (runs/slots_sizing.rst).

Delay stage k holds the byte loaded k + 1 slots earlier, and tap t therefore
gives a delay of t + 1 slots, from 1 to 8. Each delay lane shifts in its source
lane at the end of a slot. The delay lanes are cleared while the tile is
stopped, so every run starts with them empty.

2.2 Pipeline
------------

The pipeline for slot s, which falls in cycle n, is shown below. Each row gives
what a stage holds or computes for that slot.

====================  ======  ======================================================
Stage                 Cycle   Holds or computes for slot s
====================  ======  ======================================================
Slot counter          n-1     holds s and selects entry s from the table
Input register        n       the byte that the port carried in cycle n-1
Table read register   n       entry s, with output selects, delay-lane sources and
                              taps
Stage 1               n       delay-lane taps, then an input and a delay candidate
                              per output lane
Delay lanes           n       load their source lanes at the end of the cycle
Middle register       n+1     two candidate bytes and two flags per output lane
Stage 2               n+1     the input or the delay candidate, or zero
Output register       n+2     output lane o of slot s, driven on the port
====================  ======  ======================================================

The slot counter runs one cycle ahead of the slot. The table read, a SLOTS-way
select of 136 bits, has the whole of cycle n-1 and is registered in front of
stage 1, and the flags that stage 2 needs travel with the middle register. The
table read therefore costs no latency. A byte takes three cycles from input
port to output port. On a port whose bypass input is 1, stage 1 takes the port
directly and the link register in the top stands in for the input register.

Table writes go into the table flops at the end of the cycle in which they are
presented (doc/interface.rst, section 2.3). The config inputs must not be
registered inside the tile, because a write in the cycle of ``sync_start`` has
to reach the first table read of that run.

2.3 Sizing and bandwidth
------------------------

The parameter ``SLOTS`` sets the number of table entries and the step length of
``SLOTS`` cycles. The table and its read select grow with ``SLOTS`` and make up
most of the tile. ``SLOTS`` is 30, held in ``rtl/mnr_defines.vh`` within the
accepted range of 16 to 32. It was set to the value that brings the placed tile
nearest the planned 22,800 cells. The tile was synthesized and placed with scan
flops at the slow corner for each value below, and the counts exclude taps.

=====  ============
SLOTS  Placed cells
=====  ============
24     20,627
27     21,642
28     22,284
29     22,600
30     22,857
=====  ============

The count grows by about 330 cells a slot. At 30 slots it lies 57 cells over the
plan, nearer than at 29 slots (200 under). A step then lasts 30 x 0.943 =
28.3 ns. The bandwidth does not depend on ``SLOTS``. A tile forwards 16 lanes
of 8 bits, 128 bits a cycle, and the quadrant forwards 1,024 bits a cycle.

3. Quadrant architecture
========================

The quadrant top instantiates the eight tiles, the twelve cluster views and
five image RAMs. Its logic sits in a south band and a north strip, and in the
channels beside the tiles. The top units are listed below with their clocks.

================  =================  ==========================================================
Unit              Clock              Function
================  =================  ==========================================================
mnr_axi_slave     clk_axi            AXI4-Lite slave, registers and the window into the image
                                     RAM
mnr_image_ram     clk_core           five fakeram7_256x32 holding the schedules of all eight
                                     tiles
mnr_distributor   clk_core           copies entries from the image into the tiles through a
                                     config register set per tile, and arbitrates the RAM port
mnr_sequencer     clk_core           arms on ARM, starts on sync_in, stops on STOP and joins
                                     the east column to the west
mnr_link          clk_core           one register at the receiving end of each link
mnr_power_ctrl    clk_core           removal and restore of the east half, clamp enable, east
                                     clock enable and east reset
mnr_clock_reset   clk_core, clk_axi  axi_phase register, clk_axi and east clock gates, reset
                                     synchronizers
mnr_stage         clk_core           22 control-bit registers beside their loads (section 3.5)
mnr_clamp         none               AND-type clamp, one per bit from VDD_SW into VDD logic
================  =================  ==========================================================

Clock gates and synchronizers sit behind the wrappers ``mnr_clock_gate`` and
``mnr_sync``, and each RAM behind ``mnr_image_ram``.

3.1 Image RAM
-------------

RAM k holds word k of each entry at address {tile[2:0], slot[4:0]}. The five
RAMs hold 5 x 256 x 32 = 40,960 bits, which is eight tiles of 32 slots at 160
bits and covers the full range of ``SLOTS``. The image is the master copy of
all eight schedules. It exists so that the power controller can reload the east
tables after power-good without software. Holding the four east schedules in
flops instead would add 4 x 30 x 136 = 16,320 flops to the top. A load of all
eight tiles takes 8 x 30 x 5 = 1,200 cycles, 1.13 us.

The kit's simulation model of fakeram7_256x32 ORs each write into the old word
and starts unknown. A second schedule would merge with the first, and a
four-state run would carry unknown bits into the tables. The project's
simulations therefore use the model in ``sim/fakeram7_256x32.v``, which
overwrites the addressed word and holds the read data while ``ce_in`` is low.

3.2 Distributor and sequencer
-----------------------------

The distributor is the only writer of the tile tables. It copies a load or a
reload one word a cycle and holds the single RAM port from the first read to
the last. A word reaches its tile four cycles after its read: address, RAM
data, a data register beside the RAMs, and the tile's own config registers,
which sit below the tile's south edge. W0's set stands in the south band at
W0's config pins. The sets of the other tiles stand in the row gaps of the
middle cluster column below their tile's row: an east tile's spread by bit
from 8 to 40 um west of the tile, since the east region takes no VDD cell,
and a west tile's from 2 to 34 um east of the column's west edge, since the
row gaps between the west tiles are fed with supply only from their ends
(``flow/mnr_quad/seed_place.tcl``). The data register drives the eight
register sets across a whole cycle, each set drives only its way to its
tile's pins, and a set moves only while its tile is loaded. The data
register and the distributor's decode stand in the south band, and every
net from them to the sets runs through a chain of repeaters: one in the
south band, and the others in the channel between the west tiles and the
middle clusters, which the chains climb, one where the channel crosses
each row gap and one half way up each row, about 80 um a stage
(``flow/mnr_quad/config_trunk.tcl``: 52 nets, 360 repeaters). A gap's
repeater drives its row's sets, west and east, and the next repeater. The
run to row 3 is the longest, about 500 um, and a
set is clocked later than the data register where its inputs need it
(section 4.2).

An AXI image access waits for a load in progress, and a load waits for an
access that the RAM port has already taken. A reload after power-good waits
for every image access between its handshake at the AXI slave and its
response, and for ``IMAGE_COMPLETE``, which software clears before it edits
the image and sets when the image is whole. Commands and collisions are
specified in doc/interface.rst, sections 3.5 and 3.8.

ARM only arms the sequencer. The start follows the next rising edge of
``sync_in``, which the die drives to all four quadrants with equal latency, so
the four quadrants share slot 0. The sequencer drives ``sync_start`` and
``sync_stop`` to all eight tiles through the same number of registers, and all
tiles therefore start and stop on the same cycle. STOP takes effect at the end
of a step. An east column that becomes ready while the west column runs is
started so that its slot 0 falls on a slot 0 of the west column, once no
load that writes an east tile is in progress.

3.3 Links
---------

Each link has one register, at its receiving end, which replaces the input
register of the receiving tile. The tile's ``bypass_north`` or ``bypass_south``
input is tied to 1 on that port (doc/interface.rst, section 3.6). The register
beside W0 receives E0 ``south_out`` through clamps, and the register beside E0
receives W0 ``south_out``. The north strip holds the registers on
``next_west_in`` and ``next_east_in``. ``next_west_out`` and ``next_east_out``
come straight from the north output registers of W3 and E3, and a hop into the
next quadrant also takes three cycles.

3.4 Power controller
--------------------

The power controller takes ``power_off_request`` and ``power_good`` through
two-register synchronizers. It drives the clamp enable, the east clock gate,
the east reset and ``power_off_ack``, through the states of doc/interface.rst,
section 3.7. A restore follows the levels of the two inputs, not an edge, and a
core reset returns the controller to the removed state. The east half is
therefore restored after any order of board events, including a withdrawn
removal, once ``power_good`` is high and the request is low.

3.5 Control stages
------------------

The core reset, the tile resets and the clamp enable reach loads spread over
the whole quadrant. Each group of loads therefore takes its bit from a
single-bit register (``mnr_stage``) placed beside it, 22 in all, as listed
below.

=============  ======  ==============================================================
Signal         Stages  Loads
=============  ======  ==============================================================
Core reset     8       one stage each for the image RAM port, the distributor, the
                       sequencer, the power controller and the four link registers
Tile reset     8       one stage for the ``rst_n`` of each tile, fed by the core reset
                       in the west column and by the east reset in the east column
Clamp enable   6       one stage for the clamps of each tile row, one for the north
                       clamps and one for the scan clamps
=============  ======  ==============================================================

Each stage adds one cycle, which the latencies of doc/interface.rst include.
The core logic enters reset 5 cycles after the synchronized request, and the
clamps close 4 cycles after ``power_off_request`` rises or ``power_good`` falls
at the pin. The stages are kept off the scan chains and hold their value while
``scan_en`` is 1, like the power controller's own flops. Each stage is a
hierarchy of its own, because synthesis would otherwise merge the copies of
one bit into a single flop.

4. Clocking and resets
======================

4.1 Clocks
----------

The clocks below all come from the input ``clk_core``.

================  ==================================  =========  ==================================
Clock             Source                              Period     Drives
================  ==================================  =========  ==================================
clk_core          port clk_core                       0.943 ns   tiles, clusters and the top logic
                                                                 except the AXI slave
clk_axi           clock gate on clk_core, enabled by  1.886 ns   mnr_axi_slave
                  the registered axi_phase
east clock        clock gate on clk_core, enabled by  0.943 ns   east tiles and east clusters
                  the power controller
clk_core, shift   port clk_core                       10.0 ns    all scan flops in scan_shift
================  ==================================  =========  ==================================

``clk_axi`` rises on alternate rising edges of ``clk_core`` and is high for
half a ``clk_core`` period. Its phase follows the AXI master through
``axi_phase`` (doc/interface.rst, section 3.2). The two clocks are synchronous,
and the crossings between them are timed and carry no synchronizer. The divider
has no reset and keeps running through both resets. In scan shift, ``scan_en``
forces the ``clk_axi`` gate and every table clock gate open, and the AXI
registers shift on ``clk_core``.

4.2 Clock distribution
----------------------

Every clocked element of the quadrant is balanced to one arrival time at its
own registers: the top's registers and the image RAMs at their clock pins,
the clusters at their clock pins, and each tile at its internal registers,
which lie the tile's insertion delay behind its clock pin. The routed tile's
timing view of each corner gives that delay as its clock tree paths (192 to
250 ps at the slow corner and 124 to 168 ps at the fast corner, whose means
of 221 ps and 146 ps are used). The structure is
built before the tree builder runs (``flow/mnr_quad/clock_plan.tcl``) and
padded after it (``flow/mnr_quad/clock_balance.tcl``). Its branches are
listed below.

=================  ================================  =======================================
Branch             Built by                          Sinks
=================  ================================  =======================================
Root               buffer at the clk_core port       the four branch heads below
South tree         tree builder, from a root buffer  registers of the south band, image RAMs
clk_axi tree       tree builder, from the AXI gate   AXI slave registers
West spine         trunk buffers every 80 um in the  west tiles, west and middle clusters,
                   channel west of the west tiles,   registers above the south band, by
                   and one in the north strip        their nearest row and their side of
                                                     the middle cluster column
East enable        a buffer at the root              the east gate's enable register
East spine         behind the east gate, trunk       east tiles and east clusters
                   buffers every 80 um in the VDD
                   channel west of the east tiles
=================  ================================  =======================================

Both clock gates stand near the root, with their enable registers beside
them. The register of ``axi_phase`` is a port register and stays on the
south tree at the mean arrival, so the ``clk_axi`` branch's padding goes
ahead of its gate, and the gate's clock arrives about as late as the
register's. The east gate's enable register has a branch of its own that is
padded to 200 ps (slow) and 110 ps (fast) ahead of the others, which leaves
its input from the power controller and its enable path to the gate near the
root a wide margin. With both corners loaded in the flow, the timer applies
the slow corner's latency up to the ``clk_axi`` gate at the fast corner too,
and sees ``clk_axi`` about 300 ps late there. The flow's own constraints
therefore leave the hold of the ``clk_core`` and ``clk_axi`` crossings to
sign-off, which times one corner at a time.

Global routing gives the top no M5 to M7 over a tile, so every vertical net
of a column runs in the channels beside it. The channel east of the west
tiles carries the west config wires and their repair buffers, so the west spine
runs in the channel on the other side. A trunk buffer stands at each tile
row's south edge and halfway up each row. At the south edge a row driver
beside the trunk drives one leaf buffer for each macro clock pin of the row,
and on the west spine the heads of that row's register trees. The registers
above the south band are grouped by their nearest row and by their side of
the middle cluster column, so that no tree spans both the channel east of
the west tiles and the clamps' channel, 100 um apart. A group spanning more
than 50 um of its channel is cut at its widest gap until no part does, since
the tree builder leaves a group of a few registers in one leaf (run 32: one
leaf over 95 um of the clamps' channel, 120.6 ps of clock slew at the
typical corner). Each group's head stands at its centre. The east clusters' pins face the east tiles across a
channel that holds only VDD_SW rows (section 8.2), so their leaves stand at
the row gap.

After the tree builder, the RAMs' clock pins join the nearest leaf of the
south tree, and each branch that arrives early gets a chain of buffers ahead
of its head. Wire delay does not shrink at the fast corner while buffer
delay halves, so the wire-heavy branches to the upper rows cannot match the
padded ones at both corners. Each branch therefore gets the pad count that
leaves the smaller of its misses at the two corners, with a pad in a chain
taken as 27.0 ps (slow) and 12.2 ps (fast), a little above sign-off's reading
of run 32's chains. The targets of the two corners are chosen together: the
slow one at or just above the latest branch, the fast one searched from
60 ps ahead of the latest branch to 60 ps behind it, for the smallest
largest miss. With the latest branch as the target at each corner (up to
run 32), the wire-heavy branch that set both targets left every padded
branch early at the fast corner, and the north link registers 48.3 ps from
the mean there. Pads that every east
branch needs go ahead of the east gate, and the ``clk_axi`` branch's ahead
of the AXI gate. The padding runs twice: on placement parasitics, and at the
end of the clock-tree stage on a trial global route. The trial route reads
every branch later than sign-off's extraction of the routed quadrant does,
by about 40 ps (slow) and 22 ps (fast) on the south tree and the east spine,
and the branches up the west spine later still: by 6, 22, 50 and 79 ps
(slow) and 3, 18, 38 and 64 ps (fast) at rows 0 to 3, and 73 ps and 53 ps in
the north strip (run 29). Those branches' measured times are corrected by
these amounts.

Register groups are clocked later on purpose by the ECO stage after
routing (``flow/mnr_quad/eco.sh``): each tile's config register set, fed
by its chain from the data register in the south band (section 3.2) and
driving only its tile's pins in its own row gap, and the sequencer's
``west_issue`` register, which waits on the distributor's state in the
south band and drives only the start stages beside the west tiles. Each
gets a chain of pads (BUFx2, about 22 ps each at the slow corner) ahead of
a clock branch that feeds it alone, as many pads as bring its inputs to
10 ps of setup slack while its outputs keep 20 ps, counted on the routed
database at the slow corner; a group without a branch of its own, or
whose inputs already have 10 ps, gets none. The hold misses that this
opens at the slow and fast corners are repaired in the same stage, in one
session with both corners loaded and the crossings between clk_core and
clk_axi left out of its repair, since a generated clock's latency mixes
the corners there.

The clusters are clocked 60 ps (slow) and 35 ps (fast) ahead of the tiles'
registers. A tile output reaches a cluster input with little more than the
tile's clock-to-output against the hold uncertainty, and with one arrival
everywhere the flow repaired hold on those nets. In the east, no repair
buffer can stand in the channel between a tile and its cluster
(section 8.2), and in run 27 those nets' buffers stood far away and broke
their setup and slew. The lead costs the same
paths' setup, which have about 300 ps to spare, and the 256 nets between the
east tiles and east clusters are kept from repair.

Links between tiles are single register-to-register paths across a 4 um gap,
and their hold margin depends on the skew between neighbouring tiles. The
tile's tree builder estimates clock wires with the resistance of M5, which
carries the trunks, because the platform's default of 51 ohm/um, against
about 19 ohm/um on M5, would oversize the tree.

4.3 Resets
----------

``rst_core_n`` and ``rst_axi_n`` are asynchronous at the pins, and each passes
a two-register synchronizer clocked in its domain. Every flop uses a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. A reset therefore acts only while its clock runs, which holds because
``clk_core`` runs freely and the ``clk_axi`` divider has no reset. Each reset
pin must be held low for at least three cycles of the clock of its domain so
that the synchronizer sees it. The east tiles take their ``rst_n`` from the
east reset of the power controller. The slot tables and the image RAM have no
reset.

The core reset is applied in two steps. The AXI slave first drops its ready
outputs, and the core logic enters reset only after that, so no transfer is
accepted into logic that is in reset. The core reset reaches the units through
the control stages of section 3.5. A transfer that the slave accepted before
the core reset and that the core dropped is answered with SLVERR. An image
access that the RAMs have already taken completes and is answered OKAY. The
timing of both steps and the effects of each reset alone are specified in
doc/interface.rst, section 3.3.

5. Modes
========

Both levels are signed off in the three modes below.

==========  ========  ====================================  ====================
Mode        clk_core  Case analysis                         Operation
==========  ========  ====================================  ====================
functional  0.943 ns  scan_en = 0                           both halves powered
east_off    0.943 ns  scan_en = 0, clamp enable and clamp   east half off
                      stages at clamped
scan_shift  10.0 ns   scan_en = 1                           chains shifting
==========  ========  ====================================  ====================

In east_off the clamp-enable register of the power controller and the six clamp
stages are held at the clamped value, and no path from the east half reaches
VDD logic. The east tiles stay clocked in that mode's constraints, because a
clock stopped by case analysis would leave their registers unclocked and their
paths unchecked. The tile has no separate east_off constraints. It is signed
off in east_off with the functional constraints, because a live tile sees only
live or clamped inputs.

In the flow, ``scan_en`` is left free, so that placement and hold repair see
the shift paths at the functional period. Its setup is not timed there, and a
fanout limit of 24 makes repair build a buffer tree for it.

6. Scan architecture
====================

Every flop of the tile is a scan flop. The stock scan replacement crashes on
this kit, so ``flow/common/scan_swap.tcl`` rebuilds each DFFHQN after
synthesis as the SDFH of the same drive and threshold voltage, keeping its name
and nets. SDFH has only a QN output, so each stage of a chain inverts the
shifted bit, and patterns must allow for it.

``flow/common/scan_stitch.tcl`` stitches eight chains by location after global
placement. The flops behind one table clock gate are kept together, so that a
chain crosses between clock branches only at the ends of such a group and
shift hold needs few buffers. The groups are cut into eight bands by x, and
each chain runs up one half of its band and down the other, so both of its ends
lie on the south edge. A tile chain holds about 660 flops (5,281 / 8).

The quadrant joins the tile chains by domain into the chains below.

========  ============================  ========================================  ===========
Chains    Ports                         Path                                      Shift clock
========  ============================  ========================================  ===========
West, 8   scan_in_west, scan_out_west   chain i of W0, W1, W2 and W3 in series    clk_core
East, 8   scan_in_east, scan_out_east   chain i of E0, E1, E2 and E3 in series,   east clock
                                        then a clamp
Top, 2    scan_in_top, scan_out_top     the top's registers except those of the   clk_core
                                        power controller, the synchronizers and
                                        the control stages
========  ============================  ========================================  ===========

A column chain holds about 2,640 flops and shifts in about 26 us at 100 MHz.
The top's chains are made by the same two scripts, with the excluded flops
left as plain flops.

West tiles are chained only to west tiles and east tiles only to east tiles.
Each tile also has its own config registers. Neither chains nor config wires
cross between domains, and the live half can shift and load while the east half
is off.

In all, 57 registers of the top stay off the chains: the power controller's
flops, the 38 flops of the control stages (the 22 of section 3.5 and the
sixteen per-tile sync_start and sync_stop stages of the sequencer) and the
two-register synchronizers, so that no chain starts or ends on a first
synchronizer stage.

Of these, the power controller's flops (its state and the clamp enable,
east clock enable, east reset and ``power_off_ack`` registers) and the 22
stages of section 3.5 hold their value while ``scan_en`` is 1. Shifting
then follows the real power state. A pattern bit cannot open the clamps
onto an unpowered rail or move ``power_off_ack``. The four synchronizers
keep sampling in shift, and the sequencer's sixteen stages have their hold
tied to 0. A ``power_off_request`` that rises during a shift and stays high
therefore starts the removal in the first cycle with ``scan_en`` low, and
``power_off_ack`` is 1 five cycles later.

The east clock gate is not forced open by ``scan_en``. It passes the shift
clock only while the power controller runs the east clock. The east chains
can be observed at ``scan_out_east`` only in the on state, because the
clamps hold it at zero in all other states. Every chain output is 0 while
``scan_en`` is 0, because the chains end on flops without reset. The RTL
ties ``scan_out_top`` to 0, and the netlist gates the top's chain ends with
``scan_en``.

7. Power intent
===============

The power intent is written in UPF in ``power/mnr_quad.upf``. It defines the
two domains below.

========  =======  ==================================================================
Domain    Supply   Contents
========  =======  ==================================================================
PD_TOP    VDD      top logic, image RAMs, clamps, west tiles, west and middle
                   clusters
PD_EAST   VDD_SW   east tiles and east clusters
========  =======  ==================================================================

VSS is common to both domains and joined in metal. VDD_SW is switched on the
board and the quadrant holds no power switch. Both rails have the same voltage
and need no level shifter. Signals from VDD into the east half need no
isolation.

Every signal from VDD_SW into VDD logic passes an ``mnr_clamp`` in VDD rows,
an AND cell that gives 0 while its enable is low. The UPF has one isolation
strategy for each clamp enable, and each strategy names its RTL clamps, so
no tool adds an isolation cell. The row and north enables are clamp stages
of section 3.5, which follow the power controller's ``clamp_n`` one cycle
later and also go low on a core reset. The scan clamps take the scan
stage's output gated with ``scan_en`` (section 6). Outputs of the east tiles
that stay inside PD_EAST (the column's own links, the buses to the east
clusters and the scan links between east tiles) have no isolation. None of
these nets, and no east output ahead of its clamp, may pass a VDD buffer,
because that buffer would take a VDD_SW signal without a clamp and its input
would float while the rail is off. The 200 clamps are placed as listed below.

=================================================  ====  ===============  ========================================
Signals                                            Bits  Enable           Place
=================================================  ====  ===============  ========================================
west_out of east tile row r into middle cluster r  128   clamp_row_n[r]   channel between the middle clusters and
                                                                          the east tiles, beside the tile pins
E0 south_out into the link register beside W0      32    clamp_row_n[0]   south band, under E0
E3 north_out to next_east_out                      32    clamp_north_n    north strip, above E3
E3 scan_out to scan_out_east                       8     scan_out_enable  channel between the middle cluster and
                                                                          E3, beside E3's south edge
=================================================  ====  ===============  ========================================

The only top standard cells inside the east region are the taps, scan hop
repeaters and fillers of the VDD_SW rows east of the east tiles
(section 8.2), and all of them are on VDD_SW. The power intent of the routed
netlist is ``power/mnr_quad_layout.upf``, which reads ``power/mnr_quad.upf``
and adds the 96 scan hop repeaters to PD_EAST. The east region has a
separate VDD_SW grid, fed only from the bumps above it. The east tables are
lost while VDD_SW is off and are reloaded from the image RAM when the rail
returns (doc/interface.rst, section 3.7).

8. Floorplan
============

8.1 Tile
--------

The tile outline is derived from the tile at 30 slots after its clock tree,
timing repair and hold buffers, which covered about 4,010 um2 in a core of
7,157 um2 (56%, run 15 in runs/runs.rst). The core is a 3:1 strip sized so that
those cells fill about 52% of it, and the placed cells (3,579 um2 with taps)
about 46%. The placement grid has 0.054 um sites and 0.270 um rows. The sizes
are derived below.

===========  ==============================================  ==================
Item         Derivation                                      Value
===========  ==============================================  ==================
Core width   950 sites x 0.054 um                            51.30 um
Core height  568 rows x 0.270 um                             153.36 um
Core area    51.30 x 153.36                                  7,867 um2
Aspect       153.36 / 51.30                                  3.0
Placed       3,579 / 7,867                                   45.5%
Routed       4,010 / 7,867                                   about 51%
Margins      18 sites (0.972 um) west and east, 4 rows       0.972 um, 1.08 um
             (1.08 um) south and north
Die          51.30 + 2 x 0.972 by 153.36 + 2 x 1.08          53.24 x 155.52 um
===========  ==============================================  ==================

The long edges face the clusters and the short edges carry the column links.
The pins are placed by ``flow/mnr_tile/io.tcl`` as listed below.

======  ==============================================  ====  =====  ======================
Edge    Ports                                           Pins  Layer  Pitch
======  ==============================================  ====  =====  ======================
South   config_valid, config_address, config_data,      128   M5     0.288 um
        sync_start, sync_stop, south_in, south_out,
        clk_core, rst_n, bypass_south, bypass_north,
        scan_en, scan_in, scan_out
North   north_out, north_in                             64    M5     at the x positions of
                                                                     the south link pins
West    west_in, west_out                               64    M4     0.576 um, middle third
East    east_in, east_out                               64    M4     0.576 um, middle third
======  ==============================================  ====  =====  ======================

The south edge carries 41 config pins (1 + 8 + 32), 2 sync pins, 64 link pins,
the clock and reset, 2 bypass pins and 17 scan pins, 128 in all, in that order
from the west. The 53.24 um edge would allow 0.416 um a pin. The pins are set
six M5 tracks apart (6 x 0.048 = 0.288 um) and span 127 x 0.288 = 36.58 um,
centred on the edge. Each north pin lies at the x position of the south pin
that it meets in the tile above (``north_out[i]`` over ``south_in[i]`` and
``north_in[i]`` over ``south_out[i]``), so a column link crosses the row gap as
a straight M5 wire.

The west and east pins sit in the middle third of the long edge, a 51.84 um
span. The 64 pins of an edge are set 12 M4 tracks apart (12 x 0.048 =
0.576 um) and span 63 x 0.576 = 36.29 um, centred on the edge, from
y = 59.63 um to 95.92 um. A byte from a side pin then travels at most about
96 um along the strip, against 156 um from a pin at one end.

Every pin centre lies on the M4 and M5 track grid, at 0.012 + 0.048 n um. Each
pin is 0.024 x 0.240 um, with its centre half its length (0.120 um) inside the
die edge.

8.2 Quadrant
------------

The quadrant is laid out from the data flow, west to east, in five columns:
west clusters, west tiles, middle clusters, east tiles and east clusters. Tiles
and clusters share rows. The sizes are derived below.

============  ==================================================  ================================
Item          Derivation                                          Value
============  ==================================================  ================================
Cluster       100 um wide, one tile row tall                      100 x 155.52 um
Column pitch  100 um cluster + a tile and its two channels        160 um
Channel       (160 - 100 - 53.244) / 2, limit 10 um               3.378 um, 3.364 to 3.392 um
                                                                  as placed
Row gap       4 um, row origins on the 0.048 um grid              3.98 to 4.03 um
Macro rows    4 x 155.52 + 3 x 4                                  634.08 um
South band    42 um RAM + 8 um to row 0                           50 um
North strip   link registers and clamps                           about 10 um (10.09 um)
Quadrant      2 x 160 + 100 wide, 50 + 634.08 + 10.09 tall        420.00 x 694.17 um
East region   420 - 263.376 wide, rows 0 to 3 + 0.7 um each end    156.62 x 635.48 um
Bump columns  420 / 50 across, 156.6 / 50 over the east region    8, of which 3 over the east
============  ==================================================  ================================

The macros are placed by ``flow/mnr_quad/macro_place.tcl``. The clusters stand
at exact multiples of the 160 um pitch, so that the east ones end on the die's
edge. The row origins are on the 0.048 um grid of M4, so that the side pins of
tiles and clusters line up with each other and with the top's tracks. The
tiles' south and north pins need the M5 tracks, which are also on a 0.048 um
grid, and 160 um is no multiple of it. With the tiles exactly in the middle of
their columns, 12 nm and 2 nm off those tracks, the router found no access
point to their ``bypass_north`` pins (run 28). The tile origins are therefore
on the grid, as near the middle as it allows, and the four channels are 3.392,
3.364, 3.376 and 3.380 um wide from west to east. The placement is listed
below.

=================  ======================  ================================  ======
Macros             x origin (um)           y origin (um)                     Orient
=================  ======================  ================================  ======
West clusters      0                       50.016, 209.52, 369.024, 528.576  R0
West tiles         103.392                 as the clusters                   R0
Middle clusters    160                     as the clusters                   R0
East tiles         263.376                 as the clusters                   R0
East clusters      320                     as the clusters                   MY
Image RAMs 0 to 4  166 + 17 k, k = 0 to 4  0                                 R0
=================  ======================  ================================  ======

The east clusters are mirrored so that their pins face the east tiles. The five RAMs
(8.36 x 42 um each) stand flush on the south edge under the middle cluster
column, from x = 166 um to 242.4 um with 8.64 um between them, because a strip
below them would be too thin for the M5 straps of the grid.

The south band holds the AXI slave, the image RAMs, the distributor, the
sequencer, the power controller, the ``clk_axi`` clock gate, the column link
registers beside W0 and E0 and the clamps under E0. The north strip holds the
registers on ``next_west_in`` and ``next_east_in`` and the clamps on
``next_east_out``. The control stages sit beside their loads, wherever those
are.

The quadrant's ports are on its south edge, except ``next_west_*`` and
``next_east_*``, which are on the north edge from 8 um east of the west edge
of W3 and E3. Every port pin is on M5 at 0.480 um pitch. The south-edge groups
are listed below.

=====================================================  ===============
Ports                                                  First pin x
=====================================================  ===============
power handshake, scan_en, west and top scan            20 um
AXI write address, write data and write response       100 um
rst_axi_n, rst_core_n, clk_core, axi_phase, sync_in    140 um
AXI read address and read data                         254 um
east scan                                              300 um
=====================================================  ===============

The region EAST (VDD_SW) spans x = 263.376 um to the east edge over the four
tile rows, reaching 0.7 um beyond them at each end so that its edge does not
fall on a row edge. It holds the east tiles, the east clusters and the VDD_SW
rows in the channels between them. The row gaps of the east column are blocked
for standard cells, and the rows that cross the region are cut back to its west
edge before taps are placed. The stock tap insertion leaves rows shorter than
14 um beside a macro without taps, so ``flow/mnr_quad/tapcell.tcl`` places a
tap at the west end of each such row.

The same script then fills the channel between each east tile and its cluster
(x = 316.62 to 320.0 um) with VDD_SW rows, one for each placement row that
lies within the tile's height, and puts a tap at each end of every row
(``east_channel_tap_*``). Only E1's origin is on the 0.27 um row grid, so E1
spans 576 whole rows and each other east tile 575, 2,301 rows in all. The
width of a row is derived below.

=============  ================================================  ==========
Item           Derivation                                        Value
=============  ================================================  ==========
Channel        320.0 - (263.376 + 53.244)                        3.380 um
Inside halo    3.380 - 2 x 0.5 (row halo of each macro)          2.380 um
Row            whole 0.054 um sites of the grid inside the halo  43 sites
=============  ================================================  ==========

The taps and the scan hop repeaters of section 8.4 belong to the group of the
region EAST, so that legalization keeps every other cell out of these rows.
The remaining sites take filler.

8.3 Routing and supply
----------------------

The routing layers of the two levels are listed below.

==========  ==========  ====================================
Level       Signal      Supply
==========  ==========  ====================================
mnr_tile    M1 to M6    M1, M2, M5 and M6, pins on M6
mnr_quad    M1 to M7    M1, M2, M5, M7 over the macros, and
                        the M8 and M9 mesh
==========  ==========  ====================================

Top signal wires cross the tiles and clusters only on M7. Config and sync lines
run north on M7 over their tile column and drop to the tile's south edge in the
row gap. Their repeaters sit in the VDD channels, which for the east column are
the channels west of the east tiles, since the east region takes no VDD cell.
The longest run, from the data register beside W0 to the config registers of
E3 in the row gap below it at y = 527 um, is about 500 um and has a cycle of
its own; the config registers of each tile stand beside its pins.

The tile grid (``flow/mnr_tile/pdn.tcl``) is listed below.

======  ========  =========  ==============================================
Layer   Width     Pitch      Use
======  ========  =========  ==============================================
M1, M2  0.018 um  0.54 um    rails on the standard-cell rows
M5      0.216 um  5.4 um     straps along the strip
M6      0.288 um  2.7 um     straps across the strip, the tile's supply pins
======  ========  =========  ==============================================

Each M5 strap takes a via stack down to every M2 rail. At a 2.7 um pitch
those stacks left the first detailed route with ten spacing violations
against them, so the straps stand at 5.4 um and are wider.

The quadrant grids (``flow/mnr_quad/pdn.tcl``) are listed below.

=================  ======  ========  =========  ==============================================
Grid               Layer   Width     Pitch      Use
=================  ======  ========  =========  ==============================================
VDD                M1, M2  0.018 um  0.54 um    rails on the top's rows
VDD                M5      0.120 um  2.592 um   straps in pairs 0.288 um apart over the top's
                                                rows, midway between the west tiles' pin tracks
VDD                M8      1.500 um  5.0 um     mesh under the bumps
VDD                M9      1.500 um  5.0 um     mesh under the bumps
VDD_SW             M1, M2  0.018 um  0.54 um    rails on the VDD_SW rows east of the east tiles
VDD_SW             M5      0.120 um  2.592 um   one pair 0.288 um apart in each channel east of
                                                an east tile, 2.124 um offset from the region's
                                                west edge
VDD_SW             M8      1.500 um  5.0 um     mesh over the east region only
VDD_SW             M9      2.000 um  5.0 um     mesh over the east region only
Tiles              M7      0.544 um  5.4 um     straps over each tile, landing on its M6 pins
                                                and tied to M8
Clusters           M7      -         -          the cluster's own M7 supply pins, tied to M8
Image RAMs         M5      0.120 um  2.0 um     straps over the RAM's M4 supply pins, tied to M8
=================  ======  ========  =========  ==============================================

The pitch is that of one net's straps, with VSS beside each supply strap.
A via stack from M5 to a 1.5 um M8 strap would leave an M6 pad as tall as
the strap, and M6 may be at most 640 nm tall, so the stacks of the top grid
keep seven rows of cuts (a 0.52 um pad) and those over the image RAMs two
rows, which also leaves M6 free for the wiring of the RAMs' pins.

Every via stack through V6 has a cut pitch of 78 nm, which keeps the V6 cuts
45 nm apart as the rules require; pdngen's own arrays put them 34 nm apart.
The top's first and last rows are removed, because pdngen leaves out the vias
of a rail on the die's edge. VSS is one net in metal: the VDD_SW region's grid
is built apart by pdngen, and ``flow/mnr_quad/pdn_join.tcl`` joins each of its
M8 VSS straps to the top grid's at the region's west edge. Where a row gap
holds no M8 strap of a net, pdngen adds a thin one in the gap. Its via stacks
over a tile column stood beside the tile's link and config pins and broke M5
spacing there, so the script removes them and keeps those over the clusters.

The offset of the east grid's M5 straps repeats the top grid's pattern of
pairs against the east tiles' pin tracks, but those straps stand only in the
channels east of the east tiles, and the row gaps of the east column get
none. pdngen's own M5 to M8 stacks in the east grid clear the east tiles'
grids (PDN-0232), so ``flow/mnr_quad/pdn_join.tcl`` copies a stack of the
top grid (the same block vias, seven rows of cuts at 78 nm pitch) onto each
crossing of a channel M5 strap with an M8 strap of its net. The taps and repeaters in the
channel rows are joined to VDD_SW by their names, because the ``-region``
option of the global connection matches no cell of the region's group.
Fillers in those rows are joined to VDD_SW before the final database is
written (``flow/mnr_quad/channel_supply.tcl``).

The tile and cluster grids of the east column belong to the VDD_SW domain. The
bumps are at 50 um pitch from (25, 25) um, with supply and ground
alternating, and each bump feeds the M9 straps of its net under its 16 um
pad. The three bump columns over the east region carry VDD_SW and VSS and
feed its M8 and M9 mesh. The other bump columns carry VDD and VSS. Most of
the drop at the south band arose in the M9 mesh between bumps, which is why
M9 has a strap of each rail every 5 um (runs/quad_ir.rst).

8.4 Placement of the top's cells
--------------------------------

The top's own cells (2,663 at the first placement, 419 um2) are glue in the
south band, the north strip, the channels and the row gaps, on a core that the
macros cover to about 86%. The stock global placer starts every cell at the
centre of the core, inside a middle cluster, and did not converge with any of
the settings recorded in runs/quad_placement.rst.

``flow/mnr_quad/seed_place.tcl`` therefore places these cells itself, after the
port buffers are inserted. Each cell moves, over 40 rounds, to the weighted
mean of the centroids of its nets, with macro and port pins as fixed anchors. A
net of k pins weighs 1 / (k - 1), and clock and supply nets and nets of more
than 24 pins are ignored. A control stage follows only the nets that it drives,
at full weight, so that it lands beside its loads. Each cell is then moved out
of any macro or blockage to the nearest free edge. Detailed placement legalizes
the result, and the stock global placer runs in incremental mode and keeps it.

The 64 south link registers are placed before that, by
``flow/mnr_quad/link_place.tcl``, in the south band under the tile pin that
each one drives, and stand fixed through global placement. A link register
replaces the receiving tile's input register, so the wire to that tile lies on
the bypassed path into its first crossbar stage, which has 0.300 ns outside the
tile, while the sending side has 0.683 ns. Placed by their nets alone, the
registers stood half way between W0 and E0 (runs/quad_closure.rst, run 41).

Each east chain hops from ``u_tile_e<T>/scan_out[B]`` to
``u_tile_e<T+1>/scan_in[B]`` (T = 0 to 2, B = 0 to 7). The scan pins are on
the tiles' south edges, so a hop runs about 190 um round the tile, and the
tile's scan output drives 32 fF with about 250 ps of slew at SS. After the
seeded placement, ``flow/mnr_quad/east_hops.tcl`` therefore places four
BUFx6f_ASAP7_75t_R repeaters on each of the 24 hops (``scan_hop_e<T>_<B>_<S>``,
96 in all), in the channel rows east of the driving tile, 50 um apart from
1 um above its south edge. They are FIRM, dont_touch and on VDD_SW. The
hops' nets, the 192 link nets between neighbouring east tiles and the 200
east outputs whose loads are clamps are dont_touch, so that no repair
buffers them, and hold on a clamped path is repaired after the clamp.

E3's eight scan clamps are placed in the VDD rows of the channel west of E3,
beside its south edge, and stand fixed through global placement. They are
legalized with the other cells after it, and E3's scan outputs reach them
without a repeater.

9. Budgets
==========

Port budgets are measured from the mean clock arrival at the registers of the
level. That arrival exists only once the clock tree is built, so the tile flow
reads its constraints again after clock tree synthesis and repairs timing
then.

9.1 Quadrant ports
------------------

The budgets outside the quadrant are given in doc/interface.rst, section 3.9.
The time left inside is the period less 30 ps of setup uncertainty and the
outside budget, as listed below.

================================  =========  =========  =========
Ports                             Period     Outside    Inside
================================  =========  =========  =========
s_axi_*                           1.886 ns   0.940 ns   0.916 ns
next_*, axi_phase, sync_in        0.943 ns   0.425 ns   0.488 ns
tile output register to cluster   0.943 ns   0.375 ns   0.538 ns
================================  =========  =========  =========

The cluster path budget, 0.943 - 0.030 - 0.375 = 0.538 ns, covers the tile's
clock-to-output, its wire to the pin, the channel and, in the east, a clamp.
``rst_core_n``, ``rst_axi_n``, ``power_off_request`` and ``power_good`` go
straight to synchronizers, and their wires, like that from the
``power_off_ack`` register, are bounded to one ``clk_core`` period.

9.2 Tile ports
--------------

The tile is hardened once, and its port budgets (``constraints/mnr_tile.sdc``)
cover the worst of its eight places. They are listed below as time used outside
the tile.

=================================  ===========  ===========  ================================================
Ports                              Input        Output       Basis
=================================  ===========  ===========  ================================================
west_in, east_in                   0.525 ns                  0.375 ns in the cluster, 0.150 ns of channel
                                                             and skew
west_out, east_out                              0.525 ns     0.375 ns in the cluster, 0.150 ns of channel,
                                                             clamp and skew
north_in, south_in                 0.300 ns                  0.230 ns in the sending tile and 0.070 ns of gap
                                                             and skew, or a link register beside the tile
north_out, south_out                            0.683 ns     the receiving tile's 0.613 ns and the gap
config_*, sync_*, rst_n            0.400 ns                  a south band register and the repeated M7 run
                                                             over four tile rows
bypass_north, bypass_south         none                      tied at the top, bounded from the pin instead
scan_in, scan_out                  half period  half period  5.000 ns in scan_shift
=================================  ===========  ===========  ================================================

Every functional input has a minimum delay of 25 ps, the fast-corner
clock-to-output of the register that launches it, the scan inputs have 0 and
the bypass inputs none, and every output has a minimum delay of 0. The tile keeps
0.943 - 0.030 - 0.683 = 0.230 ns for a north or south output and
0.943 - 0.030 - 0.300 = 0.613 ns for a north or south input, which covers the
bypassed path into stage 1. A link between neighbouring tiles therefore splits
its 0.913 ns as 0.230 + 0.070 + 0.613 ns. For the cluster ports the tile keeps
0.943 - 0.030 - 0.525 = 0.388 ns. The 0.513 ns left inside for config inputs
must also cover the enables of the table's clock gates, which are due ahead of
their early clock pins. The bypass inputs are tied to constants in
``mnr_quad`` and never change. Their paths are bounded to one period,
943 ps from the pin, like those of an asynchronous input, and their hold is
not checked.

9.3 Corners and derates
-----------------------

Setup is checked at SS, 0.63 V, 100 C, and hold at SS and at FF, and repair
runs at both corners. Clock uncertainty is 30 ps for setup and 10 ps for hold.
On-chip variation is 5%, early and late, on cells and nets. The tile is
repaired to 10 ps of setup and 8 ps of hold margin on placement estimates.
After routing, every register that launches a path under 10 ps of hold at
FF takes its RVT twin, where its setup at SS has room
(flow/mnr_tile/eco_hold.tcl), since flat timing of the quadrant reads the
east tiles' own paths up to 0.6 ps worse than the tile alone.

fakeram7_256x32 and the cluster views have one timing view for every corner.
Their instances carry a derate of 10% instead, and timing figures through them
are estimates. The RAM needs 50 ps of hold on its inputs.

The tile's timing views agree with its netlist within the tolerance of
section 9.5, and the quadrant's constraints give the tiles' clock pins that
tolerance as extra uncertainty, 5 ps for setup and 5 ps for hold (35 ps and
15 ps), so that a view error inside it cannot hide a violation. Until
release 1.1 the views held their input checks without on-chip variation and
with sharp edges at the pins, and the extra uncertainty was 25 ps and 20 ps.
Flat timing of the routed pair (runs 22 and 27) then read the west config bus
into tile W3 222 ps worse than the views did, 189 ps of it from a 1.32 ns
edge at the tile's pin. The quadrant's constraints therefore hold every pin,
the macros' inputs included, to a slew limit, since release 1.4 the 288 ps
of section 9.6, 10% under the cells' own 320 ps.

9.4 Cells and IR drop
---------------------

SLVT cells make up at most 25% of the cells of each level, to hold package
leakage. Both levels are mapped to LVT and RVT cells only. Each cluster draws
30 mW at peak, spread evenly over its supply pins.

Static IR drop on each rail is limited to 3% at 1.25 times peak power. The
drops of the two levels add, and the limit is shared out between them. Static
drop scales with current, which gives the limits at the workload's peak power
listed below.

==========  ====================  =============
Level       Share at 1.25 x peak  Limit at peak
==========  ====================  =============
mnr_quad    2.5%                  2.0%
mnr_tile    0.5%                  0.4%
==========  ====================  =============

The east region, four tiles and four clusters fed by three bump columns, is the
densest load.

9.5 Timing views
----------------

Each level is handed off with a Liberty view for every corner, and the level
above times it by that view alone. A view agrees with its netlist when, at
every port, its setup and hold requirement (inputs) or its clock-to-output
delay (outputs) is within 5 ps of the same figure timed on the netlist and
SPEF with the level's SDC of the mode. The tolerance follows from the
margins at the quadrant. Its sign-off ends with 9.0 ps of setup and 1.7 ps of
hold slack (run 48), and a view error passes one for one into the slack of
the level above, so an error beyond 5 ps can hide a violation that only
flat timing shows. The figure is compared as the difference of the worst slack at the
port in two sessions, one on the netlist and one on a wrapper that holds the
view as its only cell, with every port delay set to 0 (``make views-check``).

A view may be pessimistic by as much as it may be optimistic, 5 ps. What
remains between view and netlist comes from two simplifications. The arcs are
tables over a grid of drivers and loads (below), and between grid points
they are interpolated. At the pin, the view is a lumped capacitance, while in
the netlist the driver sees the pin's net with its resistance. At the points
of the check both lie within 1.3 ps (run 47).

The views are characterized from the routed netlist and its SPEF by
scripts/views/timing_views.py, with the level's functional constraints, one
session for each corner, clock pin driver and output load. Every input is
driven in turn by seven cells from BUFx16f to INVxp33, and by INVxp33 with
1.5, 3.5 and 6 fF added at the port, so that its arcs follow the slew at the
pin beyond the cells' 320 ps limit. The clock pin
is driven by seven cells from BUFx24 to HB1xp67, among them the quadrant's
clock leaf (BUFx4f, LVT), and by BUFx2 with 5, 10 and 20 fF added at the
pin, and outputs are loaded with 1 to 64 fF. At each point a setup or hold
constraint is the worst slack through the input with a port delay of 0,
less the clock's uncertainty and the driver delays that the level above
counts itself. Clock-to-output delays carry the level's latest and earliest
path in two arcs, each with the on-chip variation taken out, since the
level above derates them by the same 5%. The quadrant's AXI ports are
characterized against a virtual clock of clk_axi's period, which is how
the die's master sees them, and its arcs refer to the clk_core pin with
the exceptions of doc/integration.rst, section 11.4.

``make views-check`` compares each view with its netlist at three points:
the hand-off's own driver and loads (BUFx2 and 3 to 5 fF), the quadrant's
clock leaf with BUFx4f data drivers and 6 fF, and a weak point (HB1xp67
data drivers, a BUFx4f clock driver and 24 fF). The last two lie off the
grid. The grid gives a small data pin of the tile edges of 8 to about
340 ps at SS. The loaded points were added after run 47, whose tables ended
near 120 ps: the quadrant's config bus gives slower edges at some tiles
(240 ps at E3's ``config_data[23]``), and there the view read 12.7 ps
pessimistic against flat timing. Timed on run 47's databases, the views
with the loaded data points read that path 4.7 ps pessimistic (run 48,
runs/boundary_compare_run48_slow_edges.txt).

The loaded clock points were added for the same reason. The east tiles'
clock leaves stand outside the east region, and 41 um of the quadrant's
wire gives the east tiles' clock pins edges of 55 to 79 ps at FF (west
tiles 23 ps). In run 47's views these fell between the BUFx2 and HB1xp67
points (44 and 125 ps at FF), and the interpolated clock latency read paths
into E3 up to 5.5 ps optimistic. With the loaded points every one of the 120
boundary checks on run 47's databases is within 5 ps, the worst 4.7 ps
pessimistic (run 48, runs/boundary_compare_run48_views.txt).

The quadrant's timing through the tiles' pins by the views is compared with
flat timing of the routed pair by ``make boundary-compare``, with the tiles'
extra clock pin uncertainty (section 9.3) taken out of the view's slack. In
each mode at SS and FF it compares the ten worst setup and hold paths
through any tile pin and, since release 1.4, the worst setup and hold path
through every pin group (a port bus or single port) of every tile, so that
a view error on pins outside the ten worst paths is seen too. On the
quadrant of release 1.3 (run 48) all 120 checks of the ten worst paths
agreed within 5 ps, from 4.5 ps pessimistic to 3.8 ps optimistic.

9.6 Guard bands
---------------

Builds of one commit on one machine repeat exactly, stage by stage. Builds
on two machines gave quadrants that differed by up to 2 ps of hold at FF,
0.4 ps of setup at SS and 5 ps of port skew (runs/repeatability.rst), and
release 1.3 was signed off with 1.7 ps of hold at FF. A margin that small
could be lost in a rebuild elsewhere, so the quadrant is built to the guard
bands below. They are the project's own bars on top of the limits of
sections 6, 9.1 and 9.3, and they hold at sign-off and in flat timing of
the routed pair, in every mode.

==============================  =========================  ==============================
Figure                          Guard band                 Basis
==============================  =========================  ==============================
Setup slack at SS               at least +5 ps             more than ten times the
                                                           spread between machines
Hold slack at FF                at least +5 ps             2.5 times the spread
Hold slack at SS and TT         positive                   the limit itself
Slew at every pin and corner    at most 288 ps             10% under the cells' 320 ps
==============================  =========================  ==============================

The 288 ps stands in the quadrant's constraints as its slew limit, so that
sign-off judges it at every corner. The scan enable, which reaches the scan
flops, the tiles, the clock gates' test enables and the control stages all
over the quadrant, is distributed by a planned buffer tree
(flow/mnr_quad/scan_enable_tree.tcl). The slack bands are checked on
sign-off's figures by scripts/figures and in flat timing by
scripts/flat_timing.

The repairs after routing judge the nets they change on estimated wires, and
the figures they end on differ from sign-off's. With a repair to 5 ps of
setup and 4 ps of hold, sign-off read 3 to 4 ps more setup and 2.1 to 2.4 ps
less hold (runs 47 and 48). The ECO stage therefore repairs hold to 10 ps (5
ps, the error and the spread) and setup to 5 ps, and its hold repair may not
take setup under 5 ps. The trim after it keeps every hold path group at 7.5
ps or its start and every setup group at 6 ps or its start, less 0.5 ps,
gives the capture tile of an east tile-to-tile link under 7.5 ps of hold one
more LVT pad at a time (those nets take no buffer), raises clk_core to
clk_axi crossings under 7.5 ps of hold, moves the launch register of the
worst hold path under 7.5 ps to RVT where its setup at SS has 20 ps to
spare, and swaps setup paths under 8 ps at SS to LVT only where hold stays
at 7.5 ps. Repair aims 10% under the 288 ps slew limit. An endpoint that the
hold repair leaves under its margin while its setup has room gets a buffer
at its driver. Sign-off of run 56 meets both slack bands, and its flat
timing misses the hold band inside the tiles (signoff/pending).

10. Verification
================

The reference model in model/ predicts the bytes at the output ports of a tile
and of the quadrant from the schedules and the input streams, as specified in
doc/interface.rst, section 2.4. The tile testbench ``mnr_tile_tb`` and the
quadrant testbench ``mnr_quad_tb`` are self-checking and are written from this
specification and doc/interface.rst, not from the RTL. The quadrant testbench
drives the clusters through their models in tb/models/. Each case of
doc/design_review.rst names the runs that cover it.

The tile testbench has the runs below (designs/mnr_tile.json), each a case
file from ``model/gen_cases.py``.

============================  ====================================================================
Run                           Contents
============================  ====================================================================
+test=workload                peak table with random input data, throughput and hop latency
+test=bypass_north            random schedules with north_in bypassed
+test=bypass_south            random schedules with south_in bypassed
+test=bypass_both             random schedules with both link inputs bypassed
+test=delay_taps              every tap of every delay lane, taps changing from slot to slot
+test=selects                 every select code of every output lane
+test=run_control             start and stop timing, ignored starts, stops and writes
+test=table_writes            writes out of range, a schedule over another, word 4 above bit 7
+test=reset                   reset in mid traffic, dropped stop, kept table, start after reset
============================  ====================================================================

The quadrant testbench has the runs below (designs/mnr_quad.json). A run with
``+parity=1`` puts the master's ``clk_axi`` on the other ``clk_core`` edges.

============================  ====================================================================
Run                           Contents
============================  ====================================================================
+test=workload                every lane of every tile in every slot against the model,
                              throughput and the hop latency of all five kinds of hop
+test=registers +parity=1     register map, strobes, window limits, AXI ordering
+test=start                   common start on sync_in, STOP with ARM, sync_in during a load,
                              a second image over the first
+test=control +parity=1       STOP, refused loads, loads against image accesses
+test=power                   removal and restore, requests and power_good during a restore,
                              east join
+test=restore +parity=1       restore by levels, start during a reload, IMAGE_COMPLETE, image
                              accesses during a reload
+test=reset                   each reset alone in mid traffic, the core reset's cycles at the
                              ports, register accesses across a core reset
+test=collisions              a LOAD in the join window, a core reset beside an image access,
                              a reload beside an image access
============================  ====================================================================

The workload run drives peak load. In each slot, all output lanes and delay
lanes of all tiles take a source, which feeds the 24 destinations of a slot
(maximum fork), and the input lanes carry random data. The run gives the
switching activity for power analysis and prints the figures below.

==========================  ============  ==============
Figure                      mnr_tile_tb   mnr_quad_tb
==========================  ============  ==============
FIGURE bits_per_cycle       at least 128  at least 1,024
FIGURE hop_latency_cycles   at most 3     at most 3
==========================  ============  ==============

The project's scripts in scripts/ cover the checks below, which the sign-off
command does not make because it judges each level alone. Each prints its
verdict on the last line and has a self-test that must reject a bad case from
tests/cases/.

=============================================  =================================================
Script                                         Pass condition
=============================================  =================================================
scripts/scan_shift/scan_shift.py               all chains of the three groups flush with the
                                               east half on, and with it off the west and top
                                               chains flush and no clamp enable or
                                               power_off_ack moves
scripts/reset_x/reset_x.py                     in a four-state simulation of the netlists, no
                                               control output is unknown after reset and no
                                               table bit is unknown after a load
scripts/power_cycle/power_cycle.py             in a four-state simulation of the netlists with
                                               the east outputs unknown while off, no VDD flop
                                               or top output goes unknown, and the workload
                                               passes after the reload
scripts/flat_timing/flat_timing.py             both levels in one timer session, every mode at
                                               the slow and fast corners, with no violation
scripts/ir_maps/ir_maps.py                     VDD and VDD_SW at 1.25 times peak power within
                                               section 9.4
scripts/figures/figures.py                     SLVT share, channels of at most 10 um, no
                                               overlapping macros, with cells, utilization,
                                               insertion delay and skew reported
=============================================  =================================================

The tile's floorplan targets (aspect, utilization of 48% to 56%, pin sides,
routing layer and the eight chains) are checked on the placed tile by
``flow/common/check_floorplan.tcl``. Each run of these checks is recorded in
runs/, together with any check that was not run.

11. Known risks
===============

The known risks and the plan for each are listed below.

============  ============================================  ==================================================
Area          Risk                                          Plan
============  ============================================  ==================================================
Crossbar      128 crossbar output bits with 24-way selects  two crossbar stages with the middle register
              along a 149 um strip, fed by a table read     between them, table read a cycle ahead, side pins
              every cycle                                   in the middle third
Table writes  config inputs reach the table flops and the   write decode at the south edge and a buffered
              table clock-gate enables in the cycle they    fan-out along the strip, slack checked at each
              arrive, with 0.513 ns inside the tile         tile run; in the top, a config register set
                                                            below each tile's pins
Slot start    sync_start must reach eight tiles on one      sync_in from the die, equal register depth to each
              cycle, and four quadrants must share slot 0   tile, repeaters in the VDD channels within the
                                                            0.400 ns budget
Clamps        clamps sit in 3.4 um channels on cluster      clamp delay inside the 0.538 ns cluster path
              paths                                         budget, clamps and their stages placed beside the
                                                            east tiles' west pins by the seeded placement
Top timing    control bits and buses cross the whole        control stages beside their loads, top timing
              quadrant from the south band                  repaired and checked flat with the tiles
VDD_SW        the densest load is fed through a band of     dense M8 and M9 mesh over the east region, IR
              bumps three wide                              judged at the first full pass
IR model      the kit's parasitic settings give no          the quadrant IR analysis sets the M8 and M9
              resistance for M8 and M9                      resistance and states it with the result
Scan hold     shift paths cross clock branches between      chains kept together behind each clock gate, hold
              table clock gates                             repaired with scan_en free in the flow
Image RAM     fakeram7_256x32 has a typical view only and   10% derate on its instances, hold repair on its
              needs 50 ps of hold                           inputs, figures marked as estimates
============  ============================================  ==================================================
