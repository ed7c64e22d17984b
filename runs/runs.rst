.. ===========================================================================
.. runs.rst   Table of implementation runs
.. ===========================================================================

=====================
Implementation runs
=====================

Each run that decided something is listed below, newest last. WNS and TNS are
setup figures at the slow corner (SS, 0.63 V, 100 C, 5% derates), in ps;
hold is the worst hold slack in ps at the stage reached. Figures before the
clock tree use ideal clocks. Area is the standard-cell area in um2, taps
included. A dash marks a figure that the stage does not give.

The runs are listed below.

.. csv-table::
   :header: "No.", "Level", "Change", "Stage", "WNS", "TNS", "Hold", "Overflow", "DRC", "Area", "Record"
   :widths: 4, 5, 22, 22, 8, 8, 6, 6, 6, 8, 12

   "1", "tile", "first floorplan, 24 slots, scan_en free", "placement", "-1514", "-2.2e6", "+38", "-", "-", "3,200", "slots_sizing.rst"
   "2", "tile", "scan_en setup cut, bypass false path", "placement", "+43.6", "0", "-12", "-", "-", "3,146", "slots_sizing.rst"
   "3", "tile", "SLOTS 27 / 28 / 29 / 30", "placement", "+41 / +27 / +8 / +50", "0", "-", "-", "-", "3,364 to 3,579", "slots_sizing.rst"
   "4", "tile", "SLOTS 30, 50.76 x 148.77 um outline", "clock tree (stopped: RSZ-0060, 5,094 hold buffers)", "-", "-", "-", "-", "-", "-", "tile_first_pass.rst"
   "5", "tile", "chains by clock gate, input minimum 25 ps, hold margin 8 ps", "global route", "+2.4", "0", "+8.0", "0", "-", "-", "tile_first_pass.rst"
   "6", "quad", "stock global placer", "global place", "-", "-", "-", "1.18", "-", "-", "quad_placement.rst"
   "7", "quad", "own seed placement", "placement", "-726", "-51,933", "+25.5", "-", "-", "-", "quad_placement.rst"
   "8", "quad", "control stages", "placement", "-382", "-17,407", "+24.0", "-", "-", "-", "quad_placement.rst"
   "9", "quad", "stages at their loads", "placement", "-20.7", "-20.7", "+25.0", "-", "-", "-", "quad_placement.rst"
   "10", "quad", "views of the 148.77 um tile, per-tile sync", "placement", "-34.5", "-80.1", "-15.4", "-", "-", "-", "quad_placement.rst"
   "11", "quad", "stock tree", "clock tree", "-215", "-13,110", "-824", "-", "-", "-", "quad_clock_tree.rst"
   "12", "quad", "-no_insertion_delay", "clock tree", "-218", "-7,381", "-301", "-", "-", "-", "quad_clock_tree.rst"
   "13", "tile", "run 5 continued", "detailed route, 5th iteration, stopped", "-", "-", "-", "-", "10", "-", "tile_first_pass.rst"
   "14", "tile", "M5 straps at 5.4 um, clock port driven", "clock tree (bypass inputs: budget counted from the clock; SDC fixed, rerun)", "-274", "-1,541", "+8.0", "-", "-", "-", "tile_first_pass.rst"
   "15", "tile", "bypass bound from the pin", "global route (after the tree: -6.1 setup, +8.0 hold)", "-16.1", "-", "+8.1", "0", "-", "-", "tile_first_pass.rst"
   "16", "tile", "53.24 x 155.52 um outline, no padding", "detailed route, 3rd iteration, stopped (setup and hold after the tree)", "+7.6", "0", "+8.1", "0", "1,684", "-", "tile_routing.rst"
   "17", "quad", "own clock structure, tile views from its tree stage", "global route, stopped (RAM to config register; after the tree +10.2 setup, 1,096 hold buffers)", "-202", "-9,052", "+8.0", "0", "-", "-", "quad_clock_plan.rst"
   "18", "quad", "distributor data register", "global route, stopped (overflow on M6 beside W1 at the config registers; setup and hold after the tree)", "+10.7", "-", "+8.0", "640", "-", "-", "quad_clock_plan.rst"
   "19", "quad", "config registers in the row gaps, M6 and M7 at full capacity", "global route, stopped (config bus to W0 and W3)", "-138", "-", "-", "0", "-", "-", "this table"
   "20", "tile", "cells padded 2 / 1 sites", "detailed route, guide and stubborn-tile iterations when the session ended (setup and hold at global route)", "-2.0", "-4.7", "+8.0", "0", "36 (4th iter.)", "4,054", "tile_routing.rst"
   "21", "quad", "cells spread along macro edges, M6 and M7 at full capacity", "detailed route, stubborn-tile iterations when the session ended (setup and hold at global route; hold misses at the next-quadrant inputs)", "+10.6", "0", "-59.3", "0", "22 (6th iter.)", "-", "quad_clock_plan.rst"
   "22", "tile", "run 20 continued from global route on 12 threads", "GDS, sign-off run (setup and hold from sign-off)", "+7.3", "0", "+3.6", "0", "0", "4,004", "tile_routing.rst"
   "23", "quad", "padding at both corners and again on a trial route; west trunks over the tile; M9 straps every 5 um", "clock tree, stopped (trial route: rows 2 and 3 of the west column 180 ps late)", "-", "-", "-", "-", "-", "-", "quad_clock_plan.rst"
   "24", "quad", "west spine in the channel east of the tiles, trunks every 80 um", "clock tree, stopped (same 180 ps step)", "-", "-", "-", "-", "-", "-", "quad_clock_plan.rst"
   "25", "quad", "west spine in the channel west of the tiles", "global route, stopped (AXI gate enable)", "-97.5", "-", "-", "0", "-", "-", "quad_clock_plan.rst"
   "26", "quad", "east cluster leaves at the row gap, pads ahead of both gates", "global route, stopped by GRT-0232 in hold repair of the AXI read data", "-", "-", "-131", "-", "-", "-", "quad_clock_plan.rst"
   "27", "quad", "clk_axi pads behind its gate", "GDS and sign-off run, SIGNOFF FAIL (global route: -17.5 ps setup at the AXI gate's enable, +8.1 ps hold)", "-282.7", "-2,408", "-79.6", "0", "41", "777", "quad_signoff.rst"
   "28", "quad", "routed tile's views; V6 cut pitch; edge rows out; VSS joined; clusters at exact pitch; register trees by side; clusters 60 ps ahead; slew limit at every pin", "global route (stopped three times before: PDN-0179, an empty net list, DRT-0073 at off-track tile pins); detailed route stopped for run 29", "-130.9", "-", "+6.5", "0", "-", "-", "quad_closure.rst"
   "29", "quad", "clk_axi pads ahead of its gate, east enable register on its own branch", "GDS and sign-off run, SIGNOFF FAIL (global route: -8.0 ps setup, +5.2 ps hold)", "-94.5", "-1,751", "-70.5", "0", "15", "-", "quad_closure.rst"
   "30", "quad", "branch corrections measured on run 29, pads shared by the south tree and the clk_axi gate, port buffers at their ports, leaf clusters within 40 um, M5 straps in pairs between the west tiles' pin tracks, M8 every 5 um", "GDS, partial sign-off run (detailed route: 72 violations after 14 iterations, over the image RAMs)", "-83.0", "-1,800", "-54.1", "0", "72", "-", "quad_closure.rst"
   "31", "quad", "gated top scan outputs, RAM via stacks of two cut rows, leaf clusters within 25 um, repair 20% below the slew limit, east M9 2 um wide; pad trim after routing (57 pads to LVT)", "GDS and sign-off run, SIGNOFF FAIL (detailed route: 0 violations after 5 iterations)", "-39.0", "-383", "-48.5", "0", "0", "-", "quad_closure.rst"
   "32", "quad", "top grid's stacks to M8 held to seven cut rows; pad trim after routing (90 pads to LVT)", "GDS and sign-off run, SIGNOFF FAIL: DRC, routing, LVS, IR and gate-level pass (detailed route: 0 violations after 4 iterations)", "-31.9", "-247", "-6.3", "0", "0", "-", "quad_closure.rst"
   "33", "quad", "one config register set a tile below its south edge; register groups cut at 50 um; both corners' clock targets chosen together; tries a to d place the sets", "a, c: clock tree, stopped (GRT-0116 in the trial route); b: placement, stopped (23 overflows at E1); d: detailed route, cut off by a machine shutdown (global route: -136 ps setup at the AXI read data, a flow-only reading; -5.8 ps hold)", "-136", "-", "-5.8", "0", "-", "-", "quad_closure.rst"
   "34", "tile", "run 22's RTL and flow rebuilt from a clean checkout on a new machine, 14 threads", "GDS and sign-off run, SIGNOFF PASS (figures equal to run 22's)", "+7.3", "0", "+3.6", "0", "0", "4,004", "quad_closure.rst"
   "35", "quad", "run 33 try d rebuilt on run 34's views", "GDS and sign-off run, SIGNOFF FAIL: setup, hold, slew, clock slew and VDD drop (2.61%) open or failed; port skew, DRC, routing and LVS pass", "-161.9", "-1,932", "-6.2", "0", "0", "-", "quad_closure.rst"
   "36", "quad", "run 35 with an ECO stage after routing: useful skew at E3's set and west_issue, leaf buffers to their registers, slew, setup and hold repair at both corners with the AXI crossings left out, incremental routing; tries with the west sets moved (placement, and in the ECO) and with other repair sessions stopped", "GDS and sign-off run, SIGNOFF OPEN: setup, hold, slew, clock slew and VDD drop open; port skew, DRC, routing and LVS pass", "-195.0", "-858", "-1.6", "0", "0", "-", "quad_closure.rst"
   "37", "quad", "config chains from the distributor to the sets (one repeater a row, in the middle column's gaps); west sets of rows 1 to 3 in the middle column's gaps; useful skew counted for every set", "GDS, sign-off run stopped in DRC (no verdict): setup -1,360.7 ps after the ECO stage's slew repair put buffers on the chains (routed before the ECO: -179.9 ps); hold and static drop pass", "-1,360.7", "-", "pass", "0", "0", "-", "quad_closure.rst"
   "38", "quad", "chain repeaters at the gaps' west ends; chain nets dont_touch, no pin swap or cloning in repair", "ECO stage's detailed route, stopped (routed before the ECO: -254.2 ps; chains climb 160 um of M3 a stage)", "-254.2", "-", "-", "0", "-", "-", "quad_closure.rst"
   "39", "quad", "chain repeaters in the channel beside the west tiles, at each row gap and half way up each row; leaf clusters of at most 16 sinks; crossing registers to RVT in the trim (tries a and b stopped: slow chains, GRT-0116)", "GDS and sign-off run, SIGNOFF OPEN: one slew pin (336.6 ps, a scan net round W2) open; setup, hold, clocks, IR, DRC, LVS and routing pass", "+27.0", "0", "+0.3", "0", "0", "1,016", "quad_closure.rst"
   "40", "quad", "run 39 with a detour stage after the ECO: buffers off their nets' way near the slew limit moved and their nets routed again (wire730, wire726)", "GDS and sign-off run, SIGNOFF PASS (29 groups)", "+14.4", "0", "+0.8", "0", "0", "1,016", "quad_closure.rst"
   "41", "quad", "south link registers under the tile pins they drive; flat timing on sign-off's port reference; three buffers on each scan hop into a clk_axi register (second database)", "first database: GDS and trim (setup +0.5 ps, hold -14.6 ps fast on one scan hop); second database: ECO stage, cut off by a machine shutdown", "+0.5", "-", "-14.6", "0", "-", "-", "quad_closure.rst"
   "42", "both", "commit 7872035 from a clean checkout on a new machine (make signoff)", "GDS and sign-off runs: tile SIGNOFF PASS (equal to run 34); quadrant SIGNOFF FAIL in slack alone (scan_in_east[3] to u_tile_e0/scan_in[3]); own scripts not run", "-0.97", "-0.97", "+1.16", "0", "0", "1,027", "quad_closure.rst"
   "43", "both", "trim step: LVT twins of RVT buffers on paths under 5 ps of setup at SS, kept where hold stays above 5 ps (33 hold buffers); make signoff from a clean checkout (df7f967 pulled forward to bd1022a before the trim)", "GDS, sign-off runs and own scripts: tile SIGNOFF PASS, quadrant SIGNOFF PASS (29 groups), flat timing, scan shift, reset, power cycle, IR maps and figures pass; release runs of both levels (runs/release_1_0.rst)", "+5.6", "0", "+1.16", "0", "0", "1,027", "quad_closure.rst"
   "44", "both", "commit f9cea2d from a clean checkout (make signoff), pulled forward to c0b805c for the hand-off (no layout input changed; the stage stamps rebuilt nothing)", "GDS, sign-off runs and own scripts: tile SIGNOFF PASS (28 groups), quadrant SIGNOFF PASS (30 groups, lock included), own scripts pass; release runs of both levels, hand-off checks (runs/release_1_1.rst)", "+6.0", "0", "+1.16", "0", "0", "1,027", "release_1_1.rst"
   "45", "tile", "run 44's commit in a second clean checkout beside it, lowest priority", "global route (detailed route killed by the kernel for memory); equal to run 44 at every stage it holds", "-", "-", "-", "0", "-", "-", "repeatability.rst"
   "46", "quad", "run 44's commit in a checkout at a longer path, on run 44's tile views", "GDS (no sign-off run): equal to run 44 at every stage, 6_final included", "-", "-", "-", "0", "-", "-", "repeatability.rst"
   "47", "both", "tile views characterized from the netlist (scripts/views/timing_views.py) for the quadrant's flow and sign-off; the tiles' extra clock pin uncertainty 5 ps for setup and hold; commit 4ebf407 from a clean checkout (tile), pulled to cf81882 for the views and the quadrant (two earlier starts stopped in the quadrant's synthesis and clock step)", "GDS, sign-off runs and own scripts: tile SIGNOFF PASS (28 groups), quadrant SIGNOFF PASS (30 groups), own scripts pass; release runs of both levels; hand-off, hand-off check and views check pass; boundary comparison: 17 of 120 checks beyond 5 ps (runs/release_1_2.rst)", "+8.1", "0", "+1.93", "0", "0", "1,031", "release_1_2.rst"
   "48", "both", "tile views with slow-edge data points and loaded clock pin points (commit acc7259); commit 4e70b80 from a clean checkout (tile), pulled to acc7259 for the views and the quadrant", "GDS, sign-off runs and own scripts: tile SIGNOFF PASS (28 groups, equal to run 47), quadrant SIGNOFF PASS (30 groups), own scripts pass; release runs of both levels; hand-off, hand-off check and views check pass; boundary comparison 120 of 120 within 5 ps; boundary self-test fails its scan_in case (runs/release_1_3.rst)", "+9.0", "0", "+1.70", "0", "0", "1,027", "release_1_3.rst"
   "49", "quad", "guard bands (specification 9.6): slew bar 288 ps, scan enable by a planned tree, ECO hold margin 10 ps with hold pads, trim keeps 7.5 / 6 ps; commit c4e4b6e from a clean checkout (tile, equal to run 48 at every stage), pulled to 80dc1e0 through a7aff51 for the quadrant", "ECO route with 118 violations after a DRT-1231 stop and one retry; detour stage stopped on DRT-1231; no 6_final, no sign-off (ECO estimate setup +5.03, hold +8.49)", "+5.0", "-", "+8.5", "0", "118", "-", "guard_bands.rst"
   "50", "quad", "commit acc7259 (release 1.3's flow) rebuilt on the machine of run 49 from a fresh clone, on run 49's tile (equal to run 48's), thread counts as pinned", "GDS (no sign-off run): equal to run 48 in all 80 stage files, tile and quadrant, from synthesis through the ECO, detour and trim to 6_final", "-", "-", "-", "0", "-", "-", "guard_bands.rst"
   "51", "quad", "run 49's flow with scan enable leaf buffers that abut a register moved in the ECO stage (commit 1f70021), fresh clone on a copy of run 49's build, rebuilt from synthesis", "GDS; ECO and detour routes clean (0 violations), equal to run 49 up to 5_3_fillcell; sign-off timing groups: slack passes in every mode (setup +9.39 SS, hold +5.22 FF), electrical fails at one pin (_5677_/A, 417.4 ps slew at SS, after the detour stage routed its driver's nets again)", "+9.4", "0", "+5.22", "0", "0", "-", "guard_bands.rst"
   "52", "both", "quadrant RTL mends (join waits for an east load, image access in the RAMs completes through a core reset, reload waits for image accesses at the slave; commit 3bea153), UPF per clamp enable, detour stage keeps only standing moves and swaps drivers near the bar to LVT; commit b90f933 from a fresh clone on a 2.0 GHz machine", "tile: GDS, SIGNOFF PASS and release PASS (equal to run 48 in all 37 stage files); quadrant: ECO route 0 violations (estimate setup +5.14, hold +10.00), detour route not ended when the records were written; no quadrant sign-off", "+5.1", "-", "+10.0", "0", "0", "-", "defect_mends.rst"
   "53", "quad", "run 52's build carried on at commit 2832645: ECO stage reused, detour driver step ends with exit, detour on 14 threads", "GDS and sign-off run, SIGNOFF FAIL: electrical (wire728/A 294.4 ps at SS against 288, after the detour's route took its net round the moved buffers) and clocks (seven register clock pins 75.8 ps at TT against 60); slack, DRC, LVS, routing, IR, gate level, bench and mutants pass; flat timing misses the 5 ps hold band (+2.5 ps); make upf-check on the netlist fails (62 east bits through VDD buffers)", "+22.0", "0", "+2.54", "0", "0", "-", "defect_mends.rst"
   "54", "quad", "split stage after the detour (commit 7423f2a): a clock buffer beside seven registers over 60 ps at TT, and a buffer halving net728; run 53's ECO and detour databases reused", "GDS and sign-off run, SIGNOFF FAIL: electrical (wire723/A 306.7 ps at SS against 288, a neighbour routed round the new buffer); clocks, slack, DRC, LVS, routing, IR, gate level, bench and mutants pass (28 groups); flat timing +17 ps setup, +1.1 ps hold (under its 5 ps band); scan shift, reset and power cycle pass; IR maps stop (u_cluster_east0 30.457 mW in the timer against 30 mW); figures fail only the hold band; make upf-check on the netlist fails (62 east bits through VDD buffers)", "+17.4", "0", "+1.07", "0", "0", "-", "defect_mends.rst"
   "55", "quad", "VDD_SW rows in the channel east of the east tiles with four repeaters on each east scan hop, east links and E3 scan outputs dont_touch, image_done mend (commit 2b96358); built from synthesis at 101e784", "GDS and sign-off run, SIGNOFF FAIL: drc (220 M6.AUX.3 markers on the copied channel stacks) and gatesim (a bench fault of the new sweep); electrical, slack, clocks, LVS, routing, IR, bench and mutants pass (27 groups); flat timing +27 ps setup, +3.1 ps hold (under its 5 ps band); scan shift, reset, power cycle and IR maps pass; make upf-check on the netlist fails (13 bits of E3 west_out behind hold buffers)", "+24.5", "0", "+1.11", "0", "0", "-", "defect_mends.rst"
   "56", "quad", "run 55's build carried on at c0c6f12: seven-row channel stacks with their M6 fill (af21402), east outputs to their clamps kept from repair (0593171), trim steps for the east links (two more LVT pads on E0's leaf) and the worst hold path's launch register (three registers to RVT); run 48's tile", "GDS and sign-off run, SIGNOFF PASS (29 groups), setup +13.0 ps SS, hold +7.2 ps FF, slew 270 ps, port skew 39.5 ps SS; make upf-check, scan shift, reset, power cycle, IR maps, figures and make handoff pass; flat timing misses its 5 ps hold band inside the tiles (+3.1 ps in E0); boundary comparison fails 116 checks, all with the view pessimistic", "+13.0", "0", "+7.2", "0", "0", "-", "defect_mends.rst"
