.. ===========================================================================
.. interface.rst   Ports, registers and behaviour at the boundaries
.. ===========================================================================

=====================================
levanger-mnr interface specification
=====================================

1. Conventions
==============

Both levels are synchronous to ``clk_core``. A cycle is one period of
``clk_core`` and is numbered by the rising edge that starts it, so a value
driven "in cycle n" is sampled by a register at edge n+1 and a register loaded
at edge n+1 shows its new value in cycle n+1. Every multi-bit port is little
endian. A port is 32 bits wide and carries four byte lanes, byte b on bits
[8b+7:8b].

Lanes are numbered from 0 to 15 by port and byte, as listed below.

============  ======  =====================
Port          Lanes   Lane of byte b
============  ======  =====================
north         0-3     b
south         4-7     4 + b
west          8-11    8 + b
east          12-15   12 + b
============  ======  =====================

Delay lanes are numbered 0 to 7. Crossbar sources are numbered 0 to 23:
source k < 16 is input lane k and source 16 + j is delay lane j.

2. Tile (mnr_tile)
==================

2.1 Ports
---------

The tile has the ports below. Every input is sampled on the rising edge of
``clk_core`` and every output comes from a register, except where noted.

==================  ====  =====  ===============================================
Port                Dir   Width  Function
==================  ====  =====  ===============================================
clk_core            in    1      clock
rst_n               in    1      synchronous reset, active low
north_in            in    32     lanes 0-3 from the tile to the north
south_in            in    32     lanes 4-7 from the tile to the south
west_in             in    32     lanes 8-11 from the west cluster
east_in             in    32     lanes 12-15 from the east cluster
north_out           out   32     output lanes 0-3
south_out           out   32     output lanes 4-7
west_out            out   32     output lanes 8-11
east_out            out   32     output lanes 12-15
bypass_north        in    1      static; 1 routes north_in around its input register
bypass_south        in    1      static; 1 routes south_in around its input register
config_valid        in    1      table write strobe
config_address      in    8      {slot[4:0], word[2:0]}
config_data         in    32     table word
sync_start          in    1      start pulse
sync_stop           in    1      stop request, taken at the end of a step
scan_en             in    1      scan shift enable
scan_in             in    8      scan chain inputs
scan_out            out   8      scan chain outputs
==================  ====  =====  ===============================================

``bypass_north`` and ``bypass_south`` are tied at the quadrant top and must
not change while the tile runs. ``scan_in`` and ``scan_out`` are wired to
chains during implementation. In the RTL, ``scan_out`` is tied low and
``scan_en`` and ``scan_in`` are not read.

2.2 Slot-table entry
--------------------

The table holds ``SLOTS`` entries. ``SLOTS`` is set in ``rtl/mnr_defines.vh``
within the accepted range of 16 to 32. An entry has 136 bits, laid out as follows.

=============================  ==========================================
Entry bits                     Field
=============================  ==========================================
[5o+4:5o], o = 0 to 15         select of output lane o (crossbar source)
[80+7j+3:80+7j], j = 0 to 7    source of delay lane j (input lane 0-15)
[80+7j+6:80+7j+4]              tap of delay lane j (delay of tap + 1 slots)
=============================  ==========================================

A select from 0 to 23 names a crossbar source. A select from 24 to 31 drives
zero on the output lane.

The entry is written as five 32-bit words. Word w holds entry bits
[32w+31:32w]. Only bits [7:0] of word 4 are stored, and its other bits are
ignored.

2.3 Table writes
----------------

A write is taken in every cycle in which ``config_valid`` is 1 and the tile
is stopped (section 2.5). ``config_address[7:3]`` gives the slot and
``config_address[2:0]`` the word. The word is stored at the end of the cycle.
A write to a slot of ``SLOTS`` or above, to a word above 4, or while the tile
is running is ignored. The table has no reset, so its contents are unknown
until written, and keep their value through a reset.

2.4 Forwarding
--------------

The table entry for slot s acts on the bytes that the input lanes hold in
the cycle of slot s. For an input port whose bypass is 0, the input lane in
cycle n is the byte that the port carried in cycle n-1 (the input register).
For an input port whose bypass is 1, the input lane in cycle n is the byte
on the port in cycle n.

In the cycle of slot s, with entry E = table[s]:

* delay lane j presents, as crossbar source 16 + j, the byte that it loaded
  in the slot tap_j + 1 slots earlier in the same run, where tap_j is the tap
  field of E. A byte not loaded in this run reads as zero.
* delay lane j loads input lane source_j of E.
* output lane o takes crossbar source select_o of E, or zero for a select of
  24 or more.

The value of output lane o for slot s appears on its output port in the cycle
two cycles after slot s. A byte therefore needs three cycles from an input
port to an output port, or two through a bypassed port, and three cycles
from the output register of one tile to the output register of the next.
Input lanes may be forked: one source may feed any number of output lanes
and delay lanes in the same slot.

2.5 Run control
---------------

The tile is stopped after reset. ``sync_start`` in cycle c, while the tile is
stopped, starts a run. Slot 0 of the run is cycle c+2, and slot s of step k
is cycle c + 2 + k*SLOTS + s. Two tiles started in the same cycle therefore
stay slot-aligned.

``sync_stop`` in cycle n, while the tile runs, ends the run at a step
boundary: the last slot of the run is the first slot ``SLOTS``-1 that starts
in cycle n+2 or later. ``sync_start`` while the tile runs, ``sync_stop``
while it is stopped and ``sync_stop`` while a stop is pending are ignored.
The tile counts as running from cycle c+1 up to the cycle of its last slot,
and table writes in that window are ignored.

The output ports are zero from reset and while the tile is stopped. Each
output lane shows zero up to cycle c+3 of a run and shows the result of the
last slot two cycles after it, then returns to zero. The delay lanes are
empty at the start of every run.

2.6 Reset
---------

``rst_n`` low at an edge resets the tile at that edge: it stops, its output
registers clear and a pending stop is dropped. The table keeps its contents.
A ``sync_start`` or table write in a cycle in which ``rst_n`` is low is
ignored. A ``sync_start`` or table write in the first cycle after ``rst_n``
returns to 1 is taken.

3. Quadrant (mnr_quad)
======================

3.1 Ports
---------

The quadrant top has the ports below, grouped by interface.

==================  ====  =====  ==============================================
Port                Dir   Width  Function
==================  ====  =====  ==============================================
clk_core            in    1      core clock, 1.06 GHz
rst_core_n          in    1      clk_core domain reset, asynchronous, active low
rst_axi_n           in    1      clk_axi domain reset, asynchronous, active low
axi_phase           in    1      phase of the master's clk_axi (section 3.2)
sync_in             in    1      die-wide start pulse
s_axi_awaddr        in    16     AXI4-Lite write address
s_axi_awvalid       in    1
s_axi_awready       out   1
s_axi_wdata         in    32
s_axi_wstrb         in    4
s_axi_wvalid        in    1
s_axi_wready        out   1
s_axi_bresp         out   2
s_axi_bvalid        out   1
s_axi_bready        in    1
s_axi_araddr        in    16     AXI4-Lite read address
s_axi_arvalid       in    1
s_axi_arready       out   1
s_axi_rdata         out   32
s_axi_rresp         out   2
s_axi_rvalid        out   1
s_axi_rready        in    1
next_west_in        in    32     from the next quadrant into tile W3 north_in
next_west_out       out   32     tile W3 north_out to the next quadrant
next_east_in        in    32     from the next quadrant into tile E3 north_in
next_east_out       out   32     tile E3 north_out, clamped, to the next quadrant
power_off_request   in    1      asynchronous; 1 asks for VDD_SW removal
power_good          in    1      asynchronous; 1 when VDD_SW is within range
power_off_ack       out   1      1 while the east half is clamped, stopped and in reset
scan_en             in    1      scan shift enable
scan_in_west        in    8      west tile chains
scan_out_west       out   8      0 while scan_en is 0
scan_in_east        in    8      east tile chains
scan_out_east       out   8      clamped; 0 while scan_en is 0
scan_in_top         in    2      chains of the top's own registers
scan_out_top        out   2      0 while scan_en is 0
==================  ====  =====  ==============================================

Tiles are numbered by column and row: tile t = 4*column + row, with column 0
the west column (W0 to W3) and column 1 the east column (E0 to E3), and row 0
at the south end.

3.2 Clocks
----------

``clk_axi`` is ``clk_core`` divided by two. It is made by a clock gate on
``clk_core`` whose enable is the registered ``axi_phase``. The master drives
``axi_phase`` high in each cycle of ``clk_core`` that begins with a rising
edge of its own ``clk_axi``, and low in the other. The quadrant's ``clk_axi``
then rises on the same ``clk_core`` edges as the master's. ``axi_phase`` is a
synchronous input of ``clk_core``. The divider has no reset and runs through
both resets. In scan shift, ``scan_en`` forces the gate open.

3.3 Resets
----------

``rst_core_n`` and ``rst_axi_n`` are asserted asynchronously and released
asynchronously, and each is synchronized in its own domain by two registers.

The core reset is applied in two steps, so that no AXI transfer is accepted
into core logic that is in reset. The AXI slave first holds
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low. The core
logic (image RAM port, distributor, sequencer, links, power controller and
west tiles) then enters reset, and it leaves reset before the ready outputs
return. The east tiles take their reset from the power controller (section
3.7). The table below gives the cycle of each step for ``rst_core_n``
falling in cycle n and rising in cycle m, between two rising edges of
``clk_core`` and clear of the synchronizer's setup and hold window. A change
inside that window can be taken one cycle later. The ready outputs change on
a rising edge of ``clk_axi``, so their cycle is the first one at or after the
listed cycle that begins with such an edge. The release figures assume that
no AXI transfer is waiting in the slave.

==========================================  ==========  ==========
Step                                        Assertion   Release
==========================================  ==========  ==========
Synchronized request changes                n+2         m+2
Ready outputs low, or high again            n+4         m+9
Core logic in reset, or running again       n+8         m+8
==========================================  ==========  ==========

The core logic holds its reset state from cycle n+8 to cycle m+7. In cycle
n+8 ``power_off_ack`` is 1, the clamps are closed and the east clock is
stopped. In cycle m+8 the power controller acts for the first time, so with
``power_good`` high and ``power_off_request`` low it enters starting clock
and ``power_off_ack`` falls in that cycle.

A core reset alone has these effects:

* the tiles stop and their outputs clear, a load in progress is dropped, and
  ``armed``, ``east_join`` and ``load_error`` clear;
* the power controller returns to the removed state (section 3.7), so the
  east half is clamped, stopped and held in reset, and ``power_off_ack`` is 1;
* an image access that the RAM port has already taken into the RAMs
  completes and is answered ``OKAY``. A write is written and a read returns
  the word;
* every other AXI transfer that the slave has accepted and not answered gets
  ``SLVERR`` and has no effect, a register access included. This covers an
  image access still in the slave or waiting at the RAM port for a load.
  Such a read returns 0. A write of which only the address or only the
  data was accepted gets ``SLVERR`` once it completes. The drop applies to
  every response presented from the cycle in which the ready outputs go
  low. A transfer answered before that cycle completes normally, and a
  response already presented keeps ``OKAY``;
* the AXI registers (section 3.4) keep their values.

An AXI reset alone resets the slave and its registers, drops any accepted
transfer without a response, and holds all AXI outputs low from the third
rising edge of ``clk_axi`` after ``rst_axi_n`` falls. After power-up the
register of ``axi_phase`` starts unknown and the slave can miss the first
edge, so the outputs are low from the fourth edge. Loads, runs and power
sequences in progress continue. A core-side image access that the
slave had started completes without effect on the AXI port.

The AXI ready outputs are low while either domain is in reset. A transfer
presented in the first ``clk_axi`` cycle in which the ready outputs are high
again is accepted and served normally.

3.4 Registers
-------------

The AXI4-Lite slave decodes ``s_axi_awaddr[15:0]`` and ``s_axi_araddr[15:0]``
as byte addresses of 32-bit words, ignoring bits [1:0]. The register map is
given below.

==========  ===============  ======  =========================================
Address     Name             Access  Contents
==========  ===============  ======  =========================================
0x0000      ID               RO      [31:16] 0x4D4E, [7:0] SLOTS
0x0004      COMMAND          WO      [0] ARM, [1] STOP, [2] LOAD (read as 0)
0x0008      LOAD_MASK        RW      [7:0] one bit a tile
0x000C      IMAGE_COMPLETE   RW      [0] software sets 1 when the image is whole
0x0010      STATUS           RO      see below
0x8000      IMAGE            RW      image RAM window, 0x8000 to 0x93FF
==========  ===============  ======  =========================================

``LOAD_MASK`` and ``IMAGE_COMPLETE`` reset to 0 with the AXI domain. The
STATUS bits are listed below.

=======  ==================  ================================================
Bit      Name                Meaning
=======  ==================  ================================================
[0]      west_running        west column running
[1]      east_running        east column running
[2]      armed               a start waits for sync_in
[3]      load_busy           a load or reload is in progress
[4]      load_error          sticky; the last LOAD was refused
[5]      east_join           the east column waits to join the west
[10:8]   power_state         0 removed, 1 starting clock, 2 releasing reset,
                             3 reloading, 4 on, 5 removing
=======  ==================  ================================================

``west_running`` and ``east_running`` are 1 from 3 cycles before the
column's slot 0 until 2 cycles before its last slot, and ``east_running``
clears in the second cycle of a removal. The other bits change within one
cycle of their event.

The AXI slave accepts one write and one read at a time. Write address and
write data are accepted in either order, and the response follows both. The
slave serves one transfer at a time, so a register access or a COMMAND
waits behind an image access that waits for a load. When a read and a write
are both ready to be served in one ``clk_axi`` cycle, the write is served
first. ``s_axi_wstrb`` selects the bytes written to ``LOAD_MASK`` and
``IMAGE_COMPLETE``, and a ``COMMAND`` write needs ``s_axi_wstrb[0]``.
Responses are ``OKAY`` except where listed below, which give ``SLVERR``
(2'b10).

* an address outside the map: writes are ignored and reads return 0;
* an image write with ``s_axi_wstrb`` other than 4'b1111: not written;
* a transfer dropped by a core reset (section 3.3).

A write is answered once it has taken effect. A register read returns the
value in the ``clk_axi`` cycle in which it is served, and bits not listed
read as 0. Writes to ID and STATUS are ignored with ``OKAY``, and COMMAND
reads as 0.

3.5 Image RAM and commands
--------------------------

The image holds every entry of all eight tiles. Word w of the entry for
slot s of tile t is at byte address 0x8000 + 0x400*w + 4*(32*t + s), for
w from 0 to 4. Slots from ``SLOTS`` to 31 exist in the image and are never
loaded. Image contents are unknown after power-up and keep their value
through both resets.

COMMAND bits act as follows. Bits written together act in the order STOP,
LOAD, ARM.

* STOP sends ``sync_stop`` to all eight tiles in one cycle, and clears
  ``armed`` and ``east_join``. The running tiles stop at the end of their
  step and the stopped ones ignore it. A STOP decided in the cycle of a start
  or a join suppresses that start.
* LOAD copies the entries 0 to ``SLOTS``-1 of each tile selected in
  ``LOAD_MASK`` from the image into the tile. The tiles are those selected
  when the LOAD is taken, and a later write of ``LOAD_MASK`` does not change
  them. The LOAD is refused, setting ``load_error``, when a load is in
  progress, a selected tile runs, or a selected east tile is not powered on
  (power_state other than 4). Otherwise ``load_error`` clears and
  ``load_busy`` is 1 until the last word is written. Tiles are loaded in
  ascending order, slot by slot and word by word, one word a cycle.

  A selected tile runs, for this rule, from the decision that starts or
  joins it (4 cycles before its slot 0) until 2 cycles before its last slot.
  A LOAD written together with STOP is therefore refused when a selected
  tile runs, since it runs until its step ends. A reload counts as a load in
  progress here while ``load_busy`` is 1, from the cycle after it is decided
  until its last word is written. A restore that waits for
  ``IMAGE_COMPLETE`` holds no LOAD back.
* ARM sets ``armed``. At the next ``sync_in`` pulse with no LOAD in progress
  the sequencer starts every stopped column that is ready, and clears
  ``armed``. The west column is always ready, and the east column is ready
  when power_state is 4. A ``sync_in`` that arrives during a LOAD, or while
  a STOP is still ending a run (``sync_in`` first high 3 or more cycles
  before the run's last slot), is ignored, ``armed`` stays set and the start
  waits for the next one. A reload of the east column (section 3.7) does not
  hold the start back: the west column starts, and the east column joins it
  once it is on. ARM taken in the cycle of a start leaves ``armed`` set.

``sync_in`` is a pulse of one or more cycles, taken on its rising edge. All
eight tiles receive ``sync_start`` and ``sync_stop`` through the same number
of registers. If e is the first cycle in which ``sync_in`` is high, the tiles
see ``sync_start`` in cycle e+3, and slot 0 of every started tile is cycle
e+5.

The east column never starts on ``sync_in`` while the west column runs,
because it would not be slot-aligned with it. It joins the west column
instead, so that its slot 0 falls on slot 0 of the west column, and
``east_join`` shows that it waits to join. ``east_join`` is set when a
restore reaches the on state, and by ARM when the east column is ready and
stopped, in both cases while the west column runs and no STOP is ending its
run. ARM then does not set ``armed``. While a STOP is ending the run, an ARM
sets ``armed`` and a restore reaching on sets nothing. The west column
cannot run alone while the east column runs, because STOP and the core
reset stop both and a start always includes the west column.

A join waits for a load that writes an east tile, because a running tile
ignores table writes. A LOAD that selects an east tile is taken while
``east_join`` is set under the rules above, and ``east_join`` stays set. The
east column then joins at the first slot 0 of the west column that falls 4
or more cycles after ``load_busy`` clears, and starts with the new tables.
The same holds when ``east_join`` is set while such a load is in progress.

The image RAM has one port, shared by the AXI window and the distributor.
A load or reload holds the port from its first read to its last. An AXI
image access that reaches the port during a load waits until the load ends
(its response comes at most ``8*SLOTS*5`` + 8 cycles later than without the
load), and a load waits for an AXI access that the port has already taken.
An AXI read or write of a word being loaded is therefore wholly before or
wholly after the load.

An AXI image access is in progress from its handshake at the slave until
its response is presented. For a write the handshake is complete once both
address and data are accepted, and for a read it is the AR handshake.

3.6 Links and hop latency
-------------------------

Within a column, tile row r ``north_out`` drives tile row r+1 ``south_in``
and tile row r+1 ``south_out`` drives tile row r ``north_in``, directly. The
links below have one register each, at the receiving end, and the receiving
tile's bypass is set on that port.

==========================  ===================  ====================
Source                      Register beside      Destination
==========================  ===================  ====================
W0 south_out                E0                   E0 south_in
E0 south_out (clamped)      W0                   W0 south_in
next_west_in                north strip, west    W3 north_in
next_east_in                north strip, east    E3 north_in
==========================  ===================  ====================

``next_west_out`` and ``next_east_out`` are W3 and E3 ``north_out``, the
latter through a clamp. Every hop, from the output register of one tile to
the output register of the next, takes three cycles: within a column, across
the columns and across the quadrant boundary (the next quadrant's link
register replaces its tile's input register). Tile west and east ports
connect to the clusters with no register in the top.

3.7 Power sequence
------------------

The power controller runs on ``clk_core`` and takes ``power_off_request``
and ``power_good`` through two-register synchronizers. Its states are listed
below with the outputs that each holds.

================  =====  ===========  ==========  ==============  =========
State             Code   Clamps set   East clock  East reset      Ack
================  =====  ===========  ==========  ==============  =========
removed           0      yes          stopped     held            1
starting clock    1      yes          running     held            0
releasing reset   2      yes          running     released        0
reloading         3      yes          running     released        0
on                4      no           running     released        0
removing          5      steps        steps       steps           0
================  =====  ===========  ==========  ==============  =========

The controller enters the removed state at core reset. From removed, with
``power_good`` high and ``power_off_request`` low (levels, after
synchronization), it restores the east half:

1. starting clock: ``power_off_ack`` falls and the east clock starts, with
   the east reset held, for 16 cycles;
2. releasing reset: the east reset is released and held off for 4 cycles;
3. reloading: once ``IMAGE_COMPLETE`` is 1 and no load or AXI image access is
   in progress (section 3.5), the distributor copies entries 0 to
   ``SLOTS``-1 of tiles 4 to 7 from the image. An image access whose
   handshake comes after the reload has started waits for the reload, like
   one that arrives during a load;
4. on: the clamps are released. If the west column runs, the east column
   joins it at its next step boundary, or after a load that writes an east
   tile (section 3.5). Otherwise it starts with the next ARM and
   ``sync_in``.

In the states starting clock, releasing reset and reloading, and in on,
``power_off_request`` high or ``power_good`` low starts a removal. A reload
in progress is abandoned, and the RAM port is free from the removal's third
cycle. Removal sets the clamp enable in its first cycle, and the clamps
close in the second. The east clock stops in the third cycle, the east
reset is asserted in the fourth, and ``power_off_ack`` rises in the fifth,
entering removed. At a core reset the clamps close, the east clock stops
and ``power_off_ack`` rises together. The handshake synchronizers have no
reset.

The clamps close four cycles after ``power_off_request`` rises or
``power_good`` falls at the pin (two synchronizer registers, the state
register and the clamp-enable stage beside each group of clamps), and open
one cycle after the controller enters the on state. The east tiles take
the east reset one cycle after the controller's register changes.
``east_join`` clears when the east half leaves the on state, and the
sequencer counts the east column as stopped from the first cycle of a
removal. A core reset stops the east clock in the cycle in which it asserts
the east reset, so the east tiles take their reset when a restore restarts
the clock with the reset held; their outputs stay clamped until then.

The board may remove VDD_SW only while ``power_off_ack`` is 1 and must hold
``power_off_request`` high until it has restored the rail. While VDD_SW is
off, every signal from the east half into VDD logic is held at zero by the
clamps: the middle clusters' inputs from the east tiles, W0 ``south_in``
from the column link, ``next_east_out`` and ``scan_out_east``.

3.8 Collisions and order
------------------------

Where two requests can meet on one resource, the outcome is fixed as
follows.

================================================  ==========================================
Case                                              Outcome
================================================  ==========================================
AXI image write during a load                     waits for the load to end, then written
AXI image read during a load                      waits, then reads the image
Load while the port serves an AXI access          waits for the access, at most 6 cycles
LOAD while any selected tile runs                 refused, load_error set
LOAD while a load is in progress                  refused, load_error set
LOAD of an east tile while east_join is set       taken, the join waits for the load to end
ARM and sync_in during a load                     start waits for the next sync_in
ARM and sync_in during a reload                   west starts, east joins once on
STOP and ARM in one write                         STOP acts, then ARM sets armed
LOAD of an east tile not powered on               refused, load_error set
Restore reaches reloading during a load           reload waits for the load to end
Restore reaches reloading during an image access  reload waits for the access's response
power_off_request during reload                   reload abandoned, removal starts
power_good falls during restore                   removal starts
request and power_good change at once             removal if request is 1 or power_good is 0
AXI write and read in one cycle                   write served first
Core reset, image access taken into the RAMs      completes, OKAY
Core reset, image access not yet in the RAMs      SLVERR, no effect, a read returns 0
Core reset during a register access               SLVERR, no effect
AXI reset during an image access                  access completes, no response
Table write to a running tile                     ignored by the tile
================================================  ==========================================

3.9 Timing at the ports
-----------------------

Port budgets are measured from the mean clock arrival at the registers of
the level. Each budget below is the time used outside the level.

=============================  =========  ============  =================
Ports                          Clock      Input         Output
=============================  =========  ============  =================
s_axi_*                        clk_axi    0.940 ns      0.940 ns
next_*                         clk_core   0.425 ns      0.425 ns
axi_phase, sync_in             clk_core   0.425 ns      -
cluster pins (inside the box)  clk_core   0.375 ns      0.375 ns
power_off_request, power_good  none       asynchronous
power_off_ack                  none       asynchronous
rst_core_n, rst_axi_n          none       asynchronous
=============================  =========  ============  =================

In scan shift, ``clk_core`` has a period of 10 ns and the scan ports are
timed against it.

4. Cluster views
================

The clusters are black boxes. Each has the ports below, timed at 0.375 ns
inside the box against ``clk_core`` (setup at inputs, clock to output at
outputs), and draws 30 mW at peak, spread evenly over its supply pins.

The quadrant's hold at the cluster pins is signed off for the figures
below, and a cluster design must meet them. The views give each output a
single clock-to-output arc, 0.375 ns at the smallest load, and the
quadrant's constraints derate the cluster instances by 0.90 early.

=============================================  ================================
Figure                                         Value
=============================================  ================================
Earliest clock to output at a cluster output   0.375 ns, 0.3375 ns derated
Largest hold time at a cluster input           0 ps
Cluster clock ahead of the tiles' registers    60 ps (slow), 35 ps (fast)
=============================================  ================================

The edge view ``mnr_cluster_edge`` serves the west and east cluster columns
(mirrored in the east) and has its pins on the long edge that faces its tile.

==============  ====  =====  ==========================================
Port            Dir   Width  Function
==============  ====  =====  ==========================================
clk_core        in    1      clock (the east clock in the east column)
to_tile         out   32     into the tile's west_in or east_in
from_tile       in    32     from the tile's west_out or east_out
==============  ====  =====  ==========================================

The middle view ``mnr_cluster_middle`` has pins on both long edges.

==============  ====  =====  ==========================================
Port            Dir   Width  Function
==============  ====  =====  ==========================================
clk_core        in    1      clock
west_to_tile    out   32     into the west tile's east_in
west_from_tile  in    32     from the west tile's east_out
east_to_tile    out   32     into the east tile's west_in
east_from_tile  in    32     from the east tile's west_out, clamped
==============  ====  =====  ==========================================

The instances are ``u_cluster_west0`` to ``u_cluster_west3``,
``u_cluster_middle0`` to ``u_cluster_middle3`` and ``u_cluster_east0`` to
``u_cluster_east3``, and the tiles are ``u_tile_w0`` to ``u_tile_w3`` and
``u_tile_e0`` to ``u_tile_e3``, numbered by row from the south.
