.. ===========================================================================
.. views_1_2.rst   Run record: timing views characterized from the netlist
.. ===========================================================================

=========================================================
Run record: timing views that agree with their netlists
=========================================================

Release 1.1 handed off Liberty views written by the timer's model writer
(``write_timing_model``), and ``make views-check`` failed 135 port groups
against the tolerance of 5 ps (doc/specification.rst, section 9.5;
runs/handoff_checks.rst). This record shows the causes, the generator that
replaces the model writer, the timer behaviours that the generator works
around, and the check of the new views.

Causes of release 1.1's differences
-----------------------------------

Each cause was shown by an OpenSTA session on run 44's hand-off
(build/handoff of commit c0b805c). The sessions are runs/views_1_2/
cause_a.tcl to cause_d.tcl, with figures.tcl for the parts they share, and
run with ``sta -no_splash -exit`` on that build's folder, named at their
top. Each first rebuilds the 1.1 check and stops unless its slack at every
port equals the logged one within 0.01 ps. The steps are named as below,
and figures are view less netlist at SS (positive: the view is optimistic).

==========  ==================================================================
Step        Session
==========  ==================================================================
checked     the 1.1 check as it ran
drivers     drivers on every input, derates at 1.0
clock       a driver on ``clk_core`` only
writer      no drivers and no derates, as the model writer saw the level
==========  ==================================================================

a. Tile inputs (+34.9 ps setup, +32.3 ps hold) and outputs (+17.7 ps
setup). The model writer's check arcs are scalars at nominal delay with an
ideal clock edge::

  checked   inputs         setup +5.33..+34.92   hold +15.54..+32.34
  drivers   inputs         setup -7.67..+2.87    hold +1.84..+12.38
  clock     inputs         setup -11.16..-10.59  hold +14.39..+15.05
  writer    inputs         setup -0.00..+0.00    hold -0.00..+0.00
  checked   outputs        setup +15.95..+17.65  hold +2.42..+7.28
  clock     outputs        setup +15.19..+16.81  hold +2.55..+7.66

The derates account for ``south_in[30]``'s setup (+34.92 to +2.87) and for
most of ``config_data[1]``'s hold (+32.34 to +11.47). The rest is the slew
at the clock pin: the hand-off's BUFx2 gives ``clk_core`` a 98 to 108 ps
edge, which moves the tile's whole tree, and the arcs do not follow it. At
the outputs the clock-pin edge accounts for 15.05 ps of ``west_out[6]``'s
+17.65 ps and the derates for 0.84 ps; 1.76 ps were not accounted for.

b. Quadrant inputs on ``clk_core`` (+58.9 ps) and ``scan_out_east`` hold
(+227.8 ps). Without derates the functional ``clk_core`` inputs come within
+0.08 ps setup and +3.89 ps hold. ``scan_in_east`` keeps exactly +25.00 ps
and +20.00 ps, the tiles' extra clock pin uncertainty (55/30 against
30/10 ps), which the netlist applies at the tiles' pins and the model writer
drops. The view has one clock-to-output arc for each pin, used for the late
and the early arrival, and it follows the latest path::

   657.84  657.84   clock network delay (propagated)   (u_stage_clamp_scan)
          1183.20   data arrival time                  (netlist earliest)
  1365.73 1373.89 ^ u_view/scan_out_east[0] (mnr_quad) (view early)
  scan_shift/checked   scan_out_east[0]    setup +6.97           hold +190.69

Of ``scan_out_east[0]``'s +190.69 ps, 164.81 ps is the earliest path from
the clamp stage register, which the single arc leaves out, and 25.88 ps the
single arc against the chain's own earliest path. ``next_east_out[6]``
shows the reverse (+50.83 ps), with its earliest path from tile E3 and its
latest from ``u_stage_clamp_north``.

c. Quadrant AXI ports (43 to 88 ps pessimistic). The netlist session timed
them against the generated ``clk_axi`` with ``-source_latency_included``,
and the timer then credits clock reconvergence pessimism on the path from
``clk_core`` to the gate (696.16 late against 601.08 early at
``u_axi_gate/GCLK``)::

   95.08 1951.08   clock reconvergence pessimism
          936.16   slack (MET)                      (against clk_axi)
    0.00 1856.00   clock reconvergence pessimism
          841.08   slack (MET)                      (against a virtual clock)

The die's AXI master shares no part of that path, so the credit does not
exist at the die. Timed against a virtual clock of 1,886 ps, every AXI port
moves by 95.08 ps and the view becomes optimistic, by causes a and b: the
inputs by +40 to +52 ps (no derates in the checks; without derates within
+0.84 ps setup and +3.64 ps hold), the outputs by +7 ps setup (the
clock-pin edge) and +32 to +38 ps hold (the single arc).

d. Tile outputs' hold (+18.8 ps with derates and drivers removed). The
earliest and latest paths to ``scan_out[2]`` start at the same register on
the same clock branch (204.07 and 221.43 ps at its clock pin). The earliest
is faster because the cells' pins have a range of capacitance (the net of
``clk_core`` 11.85 to 13.03 fF) and the timer takes the low end for early
paths, while the model writer's single arc holds the latest path::

   363.11  363.11 v u_view/scan_out[2] (mnr_tile)        (view, both)
                  341.61   data arrival time             (netlist earliest)
  writer    scan_out[2]   setup +0.18    hold +21.50

The +18.8 ps of release 1.1's record is ``north_out[23]`` in functional
mode with the same cause. In the 1.1 check the clock-pin edge cancelled
about 11 ps of it.

e. The model writer has no setting for on-chip variation in its checks, for
the driver of the clock pin, for separate earliest and latest arcs, or for
uncertainty on a block's clock pin, so none of these can be mended from the
project's side with it. The project therefore characterizes its views
itself.

Generator
---------

scripts/views/timing_views.py times the routed netlist with its SPEF in
``sta`` at every point of a grid, with the level's functional constraints
as sign-off reads them, port delays, drivers, loads and the case analysis of
``scan_en`` left out, and every port delay set to 0 against its clock. The
grid and the conversion are given in doc/specification.rst, section 9.5.
``make tile-views`` writes the tile's views, and ``make handoff`` the
quadrant's, on the hand-off's tile views.

Five behaviours of the timer shaped it. Each was seen in a session on run
44's tile or quadrant.

- A port with an ideal edge (``set_input_transition``) and a port driven by
  a cell with the same slew do not time alike. The tile's clock path read
  49.31 ps through its first buffer behind an ideal 98.47 ps edge (5.97 ps
  of wire, 118.39 ps at the buffer) and 41.23 ps behind a BUFx2 giving
  98.47 ps (0.00 ps of wire, 101.05 ps). Arcs from ideal edges came out
  8 ps optimistic at the inputs. Every grid point therefore drives the
  ports from a library cell.
- The timer counts a driving cell's delay beyond its delay without load:
  BUFx2 on the tile's ``clk_core`` (13.03 fF) gives 43.8 ps, the table's
  61.0 ps less 17.2 ps. A view's pin is a lumped capacitance, so the
  generator takes the drivers' delays out of each arc as the level above
  will count them at the pin, from the drivers' own tables.
- The timer reduces a net's parasitics with its port's load at the first
  timing query and keeps that reduction when ``set_load`` changes it:
  after a query at 1 fF, ``set_load 4`` on ``west_out[26]`` left the total
  at 4.97 fF and the slack at 594.75 ps (7.97 fF and 583.94 ps in a fresh
  session). Each output load therefore has a session of its own.
- The timer keeps a generated clock's insertion when the clock pin's driver
  changes: ``s_axi_rdata[0]`` read 855.73 ps of slack at the BUFx2 point
  after a sweep of drivers and 844.91 ps in a fresh session. Each clock
  driver therefore has a session of its own.
- Of two timing groups between the same pins with the same type, the timer
  keeps the last. The latest and earliest clock-to-output arcs therefore
  carry different ``sdf_cond`` strings (``MAX_PATH``, ``MIN_PATH``).

The characterization runs 49 sessions a corner (seven clock drivers, seven
loads, the inputs at seven drivers in the sessions of the first load):
about 3 min for the tile with 14 sessions side by side, and 2.5 min for the
quadrant with 8. The views of run 47's tile, written again at commit 15b3296
with 10 sessions side by side, equal run 47's own byte for byte, LEF
included.

Check on run 44's databases
---------------------------

Before the rebuild, the new views of run 44's tile and of run 44's quadrant
(on the new tile views) were checked against their netlists. Every port
group of both levels, at every corner, mode and point, lies within
-1.14 and +1.30 ps (``views_check: PASS, every port group within 5 ps of
its netlist``). With the clock leaf of the grid left out and the tile's
clock pin driven by BUFx16f (stronger than any cell of the grid around
it), the tile's fast corner read up to +6.0 ps at the inputs and -5.8 ps at
the outputs: the view follows the slew at the pin, while the netlist also
sees how hard the driver pulls through the pin's wire. The quadrant drives
each tile's clock pin from a BUFx4f (LVT) leaf, which is a grid point now.

Check on run 47
---------------

``make handoff`` of run 47 (runs/release_1_2.rst) wrote the quadrant's views
on the tile's, and its views check passed: 405 lines, each the largest
difference of one port group at one point, mode and corner, all within
-1.15 and +1.30 ps. runs/views_check_run47.txt is the check's own output,
written by scripts/handoff/views_check.py. The range of each view and
corner (view less netlist, ps) is listed below.

==========  ========  ======  ================  ================
View        Corner    Lines   Setup             Hold
==========  ========  ======  ================  ================
mnr_tile    slow      48      -0.86 to +0.28    -0.53 to +0.69
mnr_tile    typical   48      -0.98 to +0.19    -0.43 to +0.81
mnr_tile    fast      48      -0.73 to +0.40    -0.46 to +0.72
mnr_quad    slow      87      -0.87 to +0.59    -1.15 to +1.30
mnr_quad    typical   87      -0.88 to +0.35    -0.61 to +1.08
mnr_quad    fast      87      -0.81 to +0.28    -0.30 to +0.66
==========  ========  ======  ================  ================

``make views-selftest`` shifted the arcs of tests/cases/views/
shifted_arcs.tsv, and the check failed exactly the groups shifted beyond
the tolerance, at every point::

  mnr_quad  slow     handoff  next_west_in         input     32     -0.13     -9.00  FAIL
  mnr_tile  fast     handoff  west_out             output    32     +0.00     +6.65  FAIL
  mnr_tile  slow     handoff  east_in              input     32     +8.00     -0.00  FAIL
  views_check selftest: PASS, every shifted group got the case's verdict

The 3 ps shift of ``next_east_in``'s setup passed, as the case expects.
Not compared, as before: the clock pins, ``scan_en`` (held in every
signed-off mode; its arcs are in the views for the flow above), the tile's
bypass inputs, the quadrant's asynchronous ports (bounded by
``set_max_delay`` from or to the pin, which carry no arc) and the four
unread address bits. The views are characterized in functional mode with
``scan_en`` free; the check covers functional and scan_shift. How the
views time inside the quadrant, where pins sit at the ends of long wires,
is in runs/release_1_2.rst (boundary paths).
