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

![Routed quadrant (run 40): five macro columns with the tiles' M7 straps and the clusters' M7 pins, the south band with the image RAMs and the top logic, the VDD_SW region (blue) with its blocked channel and row gaps (red)](runs/quad_routed.png)

The routed tile (run 22, M3 to M6; run 34 is the same layout) is in runs/tile_routed.png. Both
pictures were drawn by flow/common/layout_picture.py from DEF written out of
the databases.

## Targets and results

The tile is signed off: `signoff run signoff/mnr_tile.toml --record` gives
SIGNOFF PASS on run 34 (runs/signoff_mnr_tile.txt), the tile of commit
0a61e4f rebuilt from a clean checkout, whose RTL and flow are those of run
22 and whose figures equal run 22's. The quadrant is signed off:
`signoff run signoff/mnr_quad.toml --record` gives SIGNOFF PASS on run 40
(runs/signoff_mnr_quad.txt, runs/quad_closure.rst), the flow of commit
a15cbde (with commits f69c9b2 and 2b249df) on run 34's views, ECO, detour
and trim stages included: 29 groups pass. Flat timing of the routed pair,
one of the project's own scripts, still misses by a few ps, and release
1.0 has not been declared (below). The flow of the current commits
(7872035: south link registers beside their tiles, the scan-hop buffers)
was built from a clean checkout as run 42: the tile gives SIGNOFF PASS
again, and the quadrant SIGNOFF FAIL in slack alone, by 0.97 ps of setup
on one path (runs/quad_closure.rst, run 42); the figures in the table
below are run 40's unless a row says otherwise. The project's own scripts of the rows
below ran on run 40's database, the IR maps and figures on runs 39 and 40
alike.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile cells, placed (no taps) | about 22,800 | 22,857 at SLOTS = 30 before the tree; 24,636 routed | runs/slots_sizing.rst, sign-off, run 34 |
| Tile outline | 3:1 strip, 52% utilization, at most 8,300 um2 | 53.24 x 155.52 um (8,280 um2); 4,004 um2 of cells, 51.5% of the core | sign-off, run 34 |
| Tile setup / hold | no negative slack, slow and fast corners | +7.3 ps (slow) / +3.6 ps (fast), every mode | sign-off, run 34 |
| Tile clock | skew at the registers | 272 ps latency, 42.5 ps skew | scripts/figures, run 34 |
| Tile routing, DRC, LVS | clean | clean | sign-off, run 34 |
| Tile static IR | 0.4% at peak | 0.31% (11.5 mW on the workload) | sign-off, run 34 |
| Quadrant outline and macros | at most 293,000 um2, every macro inside the die, channels at most 10 um | 420 x 694.17 um (291,551 um2); channels 3.364 to 3.392 um; macros pass | sign-off, run 40 |
| Quadrant cells | about 191,000 as placed with the clusters as black boxes | 7,858 placed at the top (run 36: 7,923); 8 x 24,636 + 7,858 = 204,946 | scripts/figures, runs 34 and 40 |
| Quadrant supply grid | every pin on its net, each net in one piece | pass | sign-off, run 40 |
| Quadrant routing / LVS | clean | clean (the ECO and detour stages' routes: 0 violations; no short, no open) | sign-off, run 40 |
| Quadrant DRC | no class beyond a stock block's | pass (258 rules) | sign-off, run 40 |
| Quadrant setup, slow corner | 0.943 ns, no negative slack | +14.4 ps, every mode (run 39: +27.0 ps; run 36: -195.0 ps) | sign-off, run 40 |
| Quadrant hold | no negative slack | +0.8 ps (fast), +4.3 ps (typical), +8.8 ps (slow), every mode (run 36: -1.6 ps) | sign-off, run 40 |
| Quadrant clocks | port registers within 47.15 ps of the mean; clock slew at most 60 ps (typical) | port skew 18.8 ps (slow), 31.3 ps (typical), 38.0 ps (fast); clock slew 38.4 ps; pass | sign-off, run 40 |
| Quadrant slew | 320 ps | 288.6 ps at worst, slow corner, pass (run 39: 336.6 ps at 1 pin; run 36: 577 ps at 39 pins) | sign-off, run 40 |
| Static IR, quadrant | 2.0% at peak per rail | VDD 1.76%, VDD_SW 1.73%, VSS 1.57% (run 36: VDD 2.61%) | sign-off, run 40 |
| Quadrant power | | 472 mW on the workload (typical corner) | sign-off, run 40 |
| Gate-level bench | every run passes, netlists of synthesis and routing | pass | sign-off, run 40 |
| Quadrant bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass: 100% lines, 98.8% branches, 30 of 30 and 20 of 20 mutants caught | sign-off, runs 39 and 40 |
| IR maps at 1.25 x peak with the tile's own drop | 3% per rail | VDD 2.06%, VDD_SW 2.08%, VSS 1.66% (run 36: VDD 13.2%) | scripts/ir_maps, runs 34 and 40 |
| Tile throughput | 128 bits a cycle | 128 | tile bench, workload |
| Quadrant throughput | 1,024 bits a cycle | 1,024 | quadrant bench, workload |
| Hop latency | 3 cycles at most | 3 (2 pin to pin through a bypassed port) | both benches, workload |
| SLVT share per level | at most 25% | 0% at both levels | scripts/figures, runs 34 and 40 |
| Flat timing of the routed pair | no negative slack | setup -1.6 ps (slow; into u_tile_e0's delay lanes), hold -3.6 ps in scan shift (slow; from scan_in_top[0]); every other mode and corner passes (run 39: +4 ps and -5.9 ps) | scripts/flat_timing, runs 34 and 40 |
| Flat clock balance | skew at all registers | top registers 558 to 847 ps, tiles' registers 660 to 764 ps (the east gate's enable register padded ahead, and groups clocked later on purpose by the ECO stage), at the slow corner | scripts/figures, runs 34 and 40 |
| Scan shift | every chain flushed, east on and off | pass | scripts/scan_shift, runs 34 and 40 |
| Four-state reset | no control output unknown after reset | pass | scripts/reset_x, runs 34 and 40 |
| Four-state power cycle | no VDD flop or top output unknown; workload after reload; the review's restore cases | pass (three scenarios, gate level) | scripts/power_cycle, runs 34 and 40 |

Static IR figures of the quadrant rest on the typical-only views of the
image RAM and the clusters, and timing through those macros on their views
derated by 10%; both are estimates.

## What is closed and what is open

Closed:
- Specification, interface, design-review table and integration notes
  (doc/integration.rst).
- RTL of both levels; SLOTS set from the placed cell count. The RTL is frozen
  at commit a44cd52, with one ECO since (one config register set per tile,
  commit 5be7529; doc/specification.rst, section 1).
- Tile bench: nine runs pass on the RTL, with 100% line and branch coverage
  and 30 of 30 (20 of 20 control) mutants caught.
- Quadrant bench: every run passes on the RTL and on both netlists of runs
  36 and 39, with coverage and mutants passing their bars.
- Constraints of every mode at both levels; early sign-off of both levels.
- The tile, signed off in all three modes (run 34, equal to run 22), with
  its views written from the routed database one corner a session.
- The quadrant, signed off in all three modes: SIGNOFF PASS on run 40
  (setup, hold, clocks, slew, the static drop of VDD, VDD_SW and VSS, DRC,
  routing, LVS, the supply grid, macros, the gate-level bench, equivalence,
  crossings and power among its 29 groups).
- The project's scan-shift, four-state reset, power-cycle, IR-map and
  figure scripts pass on run 40.
- The distributor reaches the tiles' config register sets through planned
  repeater chains (flow/mnr_quad/config_trunk.tcl), and the west sets of
  rows 1 to 3 stand in the middle column's row gaps.
- `make quad` runs a scripted ECO stage on the routed database
  (flow/mnr_quad/eco.sh): useful skew counted from slack, leaf buffers
  moved to their registers, slew, setup and hold repair, and incremental
  routing; a detour stage after it (flow/mnr_quad/detour.sh) moves buffers
  that stand off their nets' way near the slew limit; the pad trim also
  moves the registers of a failing clk_core to clk_axi hold crossing to
  RVT.
- `make handoff` builds the hand-off views of both levels with a manifest
  (on run 40: PASS, 30 files listed in MANIFEST.tsv).

Open (each with its figure in signoff/pending, causes in runs/quad_closure.rst):
- Setup of the quadrant at the current flow, run 42 (clean build of
  commit 7872035): -0.97 ps at the slow corner from the port
  `scan_in_east[3]` to `u_tile_e0/scan_in[3]`, through five RVT hold
  buffers on a path with +37 ps of hold at the fast corner. A timer probe
  with two of them on LVT reads +19.9 ps setup and +31.3 ps hold; the swap
  is not yet a flow step. Every other group of sign-off passes on run 42,
  and the project's own scripts did not run on it.
- Flat timing of the routed pair (scripts/flat_timing), run 40: setup
  -1.6 ps at the slow corner into `u_tile_e0`'s delay lanes from
  `u_link_east_south.data_out[21]`, and hold -3.6 ps in scan shift at the
  slow corner from the port `scan_in_top[0]`; every other mode and corner
  passes.
- Release 1.0 has not been declared: `make signoff` from a clean checkout
  (run 42) did not pass at the quadrant, so `signoff run --release` was not
  run.

CI (`.ci/run` with an empty HOME, 4 threads) passed 11 of 11 steps at
commit 6271aef.

## Using it

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME` with
the asap7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3, and the sign-off command `signoff`, which the project needs and does
not contain. Only `SIGNOFF PASS` from `signoff run` is signed off.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI): lock, design, bench, coverage and mutants at both levels, the tile through placement with its placement, floorplan and scan checks, early sign-off of both levels |
| `make tile-place`, `make tile` | the tile to placement, or to GDS |
| `make tile-views` | the tile's LEF and one Liberty view a corner |
| `make quad-place`, `make quad` | the quadrant to placement, or to GDS |
| `make signoff` | every level from a clean build, `signoff run` on each, and the project's own scripts |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF per corner and SDC per mode of both levels, with the UPF and the cluster views, into build/handoff with MANIFEST.tsv |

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
