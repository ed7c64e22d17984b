# levanger-mnr

levanger-mnr is one quadrant of the time-slotted net mesh of a logic-emulation
processor, implemented in ASAP7 for 1.06 GHz. Eight router tiles in two columns
of four forward, fork and hold byte lanes between twelve processor clusters by a
compiled schedule of 30 slots, one slot per cycle, with a hop of exactly three
cycles. The quadrant top loads the schedules from an image RAM, starts every
tile on one cycle, links the columns to each other and to the next quadrant,
and switches the east half, which runs on the external rail VDD_SW, off and on.

The design is built as two hardened levels: the tile `mnr_tile` (hardened once,
placed eight times) and the quadrant top `mnr_quad`, which also holds the twelve
cluster black boxes and five image RAMs. doc/specification.rst is the
specification, doc/interface.rst fixes every port and register, and
doc/design_review.rst lists the faults found in the plan and their tests.

![Routed quadrant (run 56, with the mended RTL and the VDD_SW rows in the channel east of the east tiles): five macro columns with the tiles' M7 straps and the clusters' M7 pins, the south band with the image RAMs and the top logic, the VDD_SW region (blue) with its blocked row gaps (red)](runs/quad_routed.png)

The routed tile (M3 to M6) is in runs/tile_routed.png; drawn again from run
44's tile database, it is the same picture, byte for byte, as run 22's. Both
pictures were drawn by flow/common/layout_picture.py from DEF written out of
the databases.

## Targets and results

Release 1.3 is declared at commit 407f83b (runs/release_1_3.rst), but
its quadrant RTL gets four collisions wrong (a LOAD of an east tile in
the join window, a core reset during an image access that has reached the
RAMs or waits at their port, a reload beside an image access that the
slave holds) and its UPF names the wrong isolation signal. This commit
holds the mended RTL (commits 3bea153 and 2b96358), the UPF (commit
05952a0) with the UPF of the routed netlist (power/mnr_quad_layout.upf),
and a floorplan with VDD_SW rows in the channel east of the east tiles
for the east scan hops' repeaters.

The quadrant built from them at commit c0c6f12 (run 56, on run 48's
tile) gives SIGNOFF PASS in all three modes, 29 groups
(runs/signoff_mnr_quad_run56.txt): setup +13.0 ps at SS and hold +7.2 ps
at FF in every mode, slew 270 ps at worst. Its routed netlist passes
`make upf-check`, and the project's scan shift, four-state reset, power
cycle and IR map scripts pass on it (VDD 2.06%, VDD_SW 2.08%, VSS 1.68%
at 1.25 times peak with the tile's own drop, against 3%). `make handoff`
passes on it (44 files), with its timing and view checks. Flat timing of the routed pair (setup
+13 ps at SS, no negative slack) misses the project's own 5 ps hold band
(doc/specification.rst, section 9.6) inside the tiles, +3.1 ps at FF on
a scan hop in E0, and `make boundary-compare` fails 116 checks, every one
with the tile's view more pessimistic than flat timing. Both stay open
(signoff/pending), so run 56 is not declared a release, and no release
run was made. Commit ed30d44 raises the tile's own hold by RVT swaps
after routing; it changes the tile's views, and the quadrant has not been
built on them. `make signoff` here builds that tile, and the quadrant on
it; check out 407f83b to rebuild release 1.3. Every figure in the table
below is release 1.3's (run 48) unless its row names another run.

In release 1.3 the
tile's Liberty views, characterized from its routed netlist
(scripts/views/timing_views.py), now also cover the slow data edges (up to
about 340 ps) and the clock pin edges (55 to 79 ps at FF behind the east
tiles' long clock wires) that the quadrant gives the tiles' pins, and the
quadrant is rebuilt on them. Through the tiles' pins the quadrant's timing
by the views and flat timing of the routed pair now agree within 5 ps in
all 120 path checks of `make boundary-compare` (103 in release 1.2). `make
signoff` from a clean checkout (run 48: commit 4e70b80 for the tile, pulled
forward to acc7259 for the views and the quadrant) gives SIGNOFF PASS at
both levels (the tile 28 groups, the quadrant 30, the lock included), the
project's own scripts pass, `signoff run --release` passes at both levels,
and `make handoff` passes with its two checks. Every figure below is run
48's unless its row names another run. runs/signoff.csv holds run 48's
release sign-off figures, written by scripts/records/signoff_csv.py.
Releases 1.2 (commit 15b3296, runs/release_1_2.rst), 1.1 (commit c0b805c,
runs/release_1_1.rst) and 1.0 (commit bd1022a, runs/release_1_0.rst) keep
their records. The commits after acc7259 change the records, the documents
and the boundary comparison's self-test, and no input of the flow or of
sign-off.

The tile's layout is unchanged since run 22, and its figures are the same in
every build. Builds of the same commit on this machine repeat exactly, stage
by stage (runs/repeatability.rst); runs/stage_digests_run48.tsv holds run
48's stage digests for comparison with a later build. Between machines,
release 1.1's quadrant differed by up to 0.4 ps of setup and 2 ps of hold.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile cells, placed (no taps) | about 22,800 | 22,857 at SLOTS = 30 before the tree; 24,636 routed | runs/slots_sizing.rst; scripts/figures |
| Tile outline | 3:1 strip, 52% utilization, at most 8,300 um2 | 53.24 x 155.52 um (8,280 um2); 4,004 um2 of cells, 51.5% of the core | sign-off |
| Tile setup / hold | no negative slack, slow and fast corners | +7.3 ps (slow) / +3.6 ps (fast), every mode | sign-off |
| Tile clock | skew at the registers | 272 ps mean insertion, 42.5 ps skew | scripts/figures |
| Tile routing, DRC, LVS | clean | clean | sign-off |
| Tile static IR | 0.4% at peak | 0.31% (11.5 mW on the workload) | sign-off |
| Quadrant outline and macros | at most 293,000 um2, every macro inside the die, channels at most 10 um | 420 x 694.17 um (291,551 um2); channels 3.364 to 3.392 um; macros pass | sign-off and scripts/figures |
| Quadrant cells | about 191,000 as placed with the clusters as black boxes | 7,930 placed at the top; 8 x 24,636 + 7,930 = 205,018 | scripts/figures |
| Quadrant supply grid | every pin on its net, each net in one piece | pass | sign-off |
| Quadrant routing / LVS | clean | clean (0 router violations; no short, no open) | sign-off |
| Quadrant DRC | no class beyond a stock block's | pass | sign-off |
| Quadrant setup, slow corner | 0.943 ns, no negative slack | +9.0 ps, every mode (release 1.2, run 47: +8.1 ps) | sign-off |
| Quadrant hold | no negative slack | +1.7 ps (fast), +14.4 ps (typical), +21.3 ps (slow), every mode (run 47: +1.9 ps fast) | sign-off |
| Quadrant clocks | port registers within 47.15 ps of the mean; clock slew at most 60 ps (typical) | port skew 20.3 ps (slow), 25.6 ps (typical), 31.0 ps (fast) in functional, 50.8 ps in scan_shift (limit 500 ps there); clock slew 40.2 ps; pass | sign-off |
| Quadrant slew | 320 ps | 305.0 ps at worst (the east clock gate's test enable, fast corner), pass | sign-off |
| Static IR, quadrant | 2.0% at peak per rail | VDD 1.76%, VDD_SW 1.73%, VSS 1.57% | sign-off |
| Quadrant power | | 472 mW on the workload (typical corner) | sign-off |
| Gate-level bench | every run passes, netlists of synthesis and routing | pass | sign-off |
| Quadrant bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass: 100% lines, 98.8% branches, all mutants caught | sign-off |
| IR maps at 1.25 x peak with the tile's own drop | 3% per rail | VDD 2.06%, VDD_SW 2.08%, VSS 1.63% | scripts/ir_maps |
| Tile throughput | 128 bits a cycle | 128 | tile bench, workload |
| Quadrant throughput | 1,024 bits a cycle | 1,024 | quadrant bench, workload |
| Hop latency | 3 cycles at most | 3 (2 pin to pin through a bypassed port) | both benches, workload |
| SLVT share per level | at most 25% | 0% at both levels | scripts/figures |
| Flat timing of the routed pair | no negative slack | setup +9 ps (slow), hold +2 ps (fast), every mode; worst through a tile boundary +19 ps setup, +7 ps hold | scripts/flat_timing |
| Tile boundaries, views against flat | within 5 ps | 120 of 120 path checks, from 4.5 ps pessimistic to 3.8 ps optimistic (run 47: 103 of 120) | scripts/flat_timing/boundary_compare.py |
| Timing views against their netlists | within 5 ps at every port group | -1.15 to +1.30 ps, both levels, every corner, three driver points | scripts/handoff/views_check.py |
| Flat clock balance | skew at all registers | top registers 559 to 839 ps, tiles' registers 646 to 782 ps, at the slow corner (the east gate's enable register padded ahead, and groups clocked later on purpose by the ECO stage) | scripts/figures |
| Scan shift | every chain flushed, east on and off | pass | scripts/scan_shift |
| Four-state reset | no control output unknown after reset | pass | scripts/reset_x |
| Four-state power cycle | no VDD flop or top output unknown; workload after reload; the review's restore cases | pass (three scenarios, gate level) | scripts/power_cycle |

Static IR figures of the quadrant rest on the typical-only views of the
image RAM and the clusters, and timing through those macros on their views
derated by 10%; both are estimates.

## What is closed and what is open

Closed:
- Specification, interface, design-review table and integration notes
  (doc/integration.rst).
- RTL of both levels; SLOTS set from the placed cell count. The tile's RTL
  is unchanged since its freeze. The quadrant's RTL has the mends of commit
  3bea153: a join waits for a load that writes an east tile, an image
  access that has reached the RAMs completes through a core reset and is
  answered by its outcome, and a reload waits for every image access from
  its handshake to its response (doc/interface.rst, sections 3.3, 3.5 and
  3.8; runs/defect_mends.rst). Commit 2b96358 keeps the answer of an
  access that the port issues in the second cycle of a clk_axi cycle
  across a core reset. The bench run ``test=collisions`` fails on the RTL
  before the mends and passes after them.
- UPF: one isolation strategy per clamp enable, on the 200 east output
  bits that enter PD_TOP (doc/integration.rst, section 7), and the UPF of
  the routed netlist, which adds the east scan hops' VDD_SW repeaters to
  PD_EAST. `make upf-check` compares the first with the RTL (200 of 200
  bits) and, in `make own-checks`, the second with the routed netlist
  (run 56: 200 of 200 bits, each through exactly one clamp); `make
  upf-selftest` shows it failing on six bad files.
- The quadrant with these mends, signed off in all three modes: SIGNOFF
  PASS on run 56 (commit c0c6f12, run 48's tile), with the project's scan
  shift, four-state reset, power cycle, IR map and UPF scripts passing on
  it (runs/defect_mends.rst).
- No script or patch of an earlier ECO stands outside the build: the ECO,
  detour, split and trim stages of flow/mnr_quad run in every build of
  the quadrant.
- Tile bench: nine runs pass on the RTL, with 100% line and branch coverage
  and 30 of 30 (20 of 20 control) mutants caught.
- Quadrant bench: every run passes on the RTL, with coverage (100% lines,
  98.8% branches) and mutants (30 of 30, 20 of 20 control) passing their
  bars. The board's monitor holds every core reset of every run to the
  cycles of doc/interface.rst, section 3.3 (the ready outputs and
  power_off_ack, and the clamps and west tile outputs in cycle n+8), and
  ``test=reset`` sends register writes with the address or the data
  before a core reset and the other half after it, register accesses
  answered on either side of the cycle in which the ready outputs drop,
  and register accesses waiting behind an image access held by a LOAD. These checks fail on an RTL whose core
  logic leaves reset one cycle early and on one that never drops a
  register write.
- Constraints of every mode at both levels; early sign-off of both levels.
- The tile, signed off in all three modes (runs 34, 42, 43, 44, 47 and 48,
  with equal figures), with Liberty views characterized from its routed
  netlist and SPEF, which agree with it within 1.3 ps at the check points
  (runs/views_1_2.rst) and with flat timing through the quadrant's tile
  boundaries within 5 ps (runs/release_1_3.rst).
- The quadrant, signed off in all three modes on those views: SIGNOFF PASS
  on run 48, also with `--release` (as were runs 47, 44 and 43 on the
  views of earlier releases).
- Flat timing of the routed pair, and the project's scan-shift, four-state
  reset, power-cycle, IR-map and figure scripts, pass on run 48. Flat timing
  now reads the SEQ libraries without the clock gates' test-enable
  condition, as sign-off does; release 1.1's flat figures in shift left the
  registers behind the tiles' table gates untimed.
- The distributor reaches the tiles' config register sets through planned
  repeater chains (flow/mnr_quad/config_trunk.tcl), and the west sets of
  rows 1 to 3 stand in the middle column's row gaps.
- `make quad` runs a scripted ECO stage on the routed database
  (flow/mnr_quad/eco.sh): useful skew counted from slack, leaf buffers
  moved to their registers, slew, setup and hold repair, and incremental
  routing; a detour stage after it (flow/mnr_quad/detour.sh) moves buffers
  that stand off their nets' way near the slew limit, and swaps drivers
  still near it to LVT; a split stage (flow/mnr_quad/split.sh) adds a
  clock buffer beside registers whose clock pins exceed 60 ps at TT and
  a buffer on a data net still near the bar; the trim
  (flow/mnr_quad/trim.sh) swaps clock pads to LVT for port skew, gives
  the capture tile of a short east tile-to-tile link more LVT pads, moves
  the registers of a failing clk_core to clk_axi hold crossing and the
  launch register of the worst short hold path to RVT, and
  swaps RVT buffers on paths short of setup at the slow corner to LVT where
  hold stays met.
- `make handoff` builds the hand-off of both levels with a manifest (run 48:
  PASS, 43 files), with one stand-alone SDC file for each level, mode and
  corner, and times it alone in an empty environment against sign-off's
  constraints, endpoints and slack, and then checks both levels' views
  against their netlists (both pass on run 48). `make handoff-selftest` and
  `make views-selftest` show each check failing on a bad input.
- Releases 1.0, 1.1, 1.2 and 1.3 (runs/release_1_0.rst,
  runs/release_1_1.rst, runs/release_1_2.rst, runs/release_1_3.rst).
- `make boundary-compare` passes on run 48: through the tiles' pins the
  quadrant's timing by the views agrees with flat timing within 5 ps in all
  120 path checks.

Open: signoff/pending holds three rows of the project's own
(runs/defect_mends.rst, runs/guard_bands.rst).
- `guard_bands`: flat timing of run 56 reads hold +3.1 ps at FF inside
  tile E0 (a scan hop from west_reg[14] into a table register), +3 to +4
  ps inside E1 to E3 and +5 ps inside the west tiles, under the 5 ps band;
  through the tiles' boundaries it reads +14 ps. The tile alone signs off
  at +3.63 ps. Commit ed30d44 swaps 105 of the tile's launch registers to
  RVT after routing; that tile gives SIGNOFF PASS with hold +5.3 ps at FF
  (a scan input port path; +10.0 ps between registers) and setup +7.3 ps,
  run outside the main checkout, where the lock group does not apply. The
  quadrant has not been built on its new views.
- `boundary_compare`: on run 56, 116 checks are beyond 5 ps, every one
  with the view more pessimistic than flat timing: the link pin groups by
  193 to 210 ps, since the tile's view covers the bypass path that the
  quadrant ties off, and the config, sync and scan groups by 5.0 to 10.2 ps.
- `quad_eco_route`: the mends after routing moved a slew miss round one
  group of repeater chains where it turns into the channel at x = 102 um
  in runs 51, 53 and 54. Runs 55 and 56 pass electrical (270 ps at worst),
  though the detour again moved two of the group's buffers to that corner.
  The group's repeaters are still not placed before the route.

Weaknesses of release 1.3 that remain, with their figures: the quadrant's
hold margin at the fast corner is 1.7 ps (an AXI write address input) and
its setup margin 9.0 ps; flat timing's are 2 ps and 9 ps, and 7 ps of hold
and 19 ps of setup through a tile boundary. A rebuild of release 1.3 on
run 49's machine (run 50) equals run 48 in every stage file, so the spread
between machines in runs/repeatability.rst is not explained. The RAM and
cluster views are typical-only, so every figure through them is an
estimate. Release 1.3 also carries the three collision faults and the UPF
fault that this commit mends (runs/defect_mends.rst).

The bench's checks of the core reset's cycles and of register accesses
across a core reset have run on the RTL only: gatesim of the sign-off
command has not run them on the netlists, since neither level was rebuilt
after they were added. The specification gives no cycle for the AXI
domain leaving reset after ``rst_axi_n`` rises, so the check that the
ready outputs return in exactly the stated cycle after a core reset is
skipped when ``rst_axi_n`` rises after ``rst_core_n``, as in half of the
power-ups.

Weaknesses of run 56, with their figures: sign-off's hold at FF, +7.2 ps,
stands 2.2 ps over the band, and its port skew at SS, 39.5 ps, 7.7 ps
under the 47.15 ps limit (run 55: 27.5 ps); the east links from E1 into
E0 take no buffer, and their hold rests on two more LVT pads on E0's
clock leaf, chosen from the trim's model; the trim's register step acts
on the single worst hold path of each round only.

The sweep of a core reset around an image access that waits behind a
LOAD fails on the RTL before commit 2b96358 only at an odd SLOTS, which
was run by hand at SLOTS = 17 (`-DMNR_SLOTS=17`, `+part=b`); every
sign-off run uses SLOTS = 30, where the reload sweep fails before the
mend. Limits of the bench run `test=collisions`: its LOAD in the join
window is decided in west slots 9 to 26 only (slots 0 to 8 are not
covered, since the LOAD follows the answer of an image write queued
behind the reload), its placement of that LOAD assumes an even SLOTS, and
in its core reset sweep only a reset in the cycle of the handshake gives
SLVERR. The mutant run sets one mutant aside (`clamp_scan_n` stuck at 0
in mnr_quad.v). The specification's statement that the east enable
register's input from the power controller keeps a wide margin (section
4.2) rests on no report that was read.

CI (`.ci/run` with an empty HOME, 4 cores) passed 11 of 11 steps at commit
acc7259, the last commit of release 1.3 that the flow reads (14 min), at
0725334, its record (10 min), at 13f1624, with the guard band flow
(10 min), and at eca92d2 (16 min). With the UPF check's two steps it
passed 13 of 13 at b90f933, in a fresh clone with an empty environment on
two cores (23 min), and at 8953d80, with the split stage, on three cores
(20 min). At 4c97b94, with the east channel's flow and the layout UPF,
it passed 13 of 13 in a fresh clone with an empty environment on three
cores, and again at ed7ef18, the record of run 56 with the tile's hold
ECO (21 min). At ad69002, with the bench's core reset checks, it passed
13 of 13 in a fresh clone with an empty environment on four cores
(12 min).

## Using it

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME` with
the asap7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3, and the sign-off command `signoff`, which the project needs and does
not contain. Only `SIGNOFF PASS` from `signoff run` is signed off.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI): lock, design, bench, coverage and mutants at both levels, the UPF check and its self-test, the tile through placement with its placement, floorplan and scan checks, early sign-off of both levels |
| `make tile-place`, `make tile` | the tile to placement, or to GDS |
| `make tile-views` | the tile's LEF and its Liberty views, characterized from the routed netlist and SPEF |
| `make quad-place`, `make quad` | the quadrant to placement, or to GDS |
| `make signoff` | every level from a clean build, `signoff run` on each, and the project's own scripts |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF per corner and stand-alone SDC per mode and corner of both levels, with the UPF and the cluster views, into build/handoff with MANIFEST.tsv; then the hand-off timed alone against sign-off |
| `make handoff-selftest`, `make views-check`, `make views-selftest` | the hand-off check on a bad input; the Liberty views against their netlists, and that check on shifted arcs |
| `make upf-check`, `make upf-selftest` | the UPF's isolation strategies against the RTL's clamps and their enables, and that check on three bad files |
| `make boundary-compare` | the quadrant's slack through the tiles' pins by the views against flat timing, on the ten worst paths and the worst path of every tile pin group |

Under load, signoff's mutant runner has once failed to start a bench script
that it had just written ("Text file busy"); CI then repeats that step once
(.ci/checks.sh) and prints that it did.

`build/` holds every built file and is never committed. A flow stage is rebuilt
when the content of its inputs changes (flow/common/stage_stamp.sh).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of both levels, one module per file |
| sim/ | simulation model of the image RAM macro |
| tb/ | testbenches of the tile and the quadrant, cluster models |
| model/ | reference model and the generators of tests/cases |
| constraints/ | SDC of each level and mode |
| power/ | UPF of the quadrant |
| views/ | cluster black-box views and their generator |
| flow/ | flow settings and Tcl hooks of each level |
| scripts/ | the project's own checks beyond sign-off |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface and design review |
