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

![Routed quadrant (run 30): five macro columns with the tiles' M7 straps and the clusters' M7 pins, the south band with the image RAMs and the top logic, the VDD_SW region (blue) with its blocked channel and row gaps (red)](runs/quad_routed.png)

The routed tile (run 22, M3 to M6) is in runs/tile_routed.png. Both
pictures were drawn by flow/common/layout_picture.py from DEF written out of
the databases.

## Targets and results

The tile is signed off: `signoff run signoff/mnr_tile.toml --record` gives
SIGNOFF PASS on run 22 (runs/signoff_mnr_tile.txt), built from the tile's RTL
and flow of commit 8bbdec4 and judged again at commit 5f2e06a with the
outline goal. The quadrant is not signed off. Its latest whole sign-off run,
on run 29 (built from the flow of commit c087e9a on the routed tile's views),
gives SIGNOFF FAIL (runs/quad_closure.rst, runs/signoff_mnr_quad.txt); every
miss is in signoff/pending. Run 30, built from the flow of commit 76f5eb1 with the fixes
that run 29's misses asked for, reached GDS at the end of the session; a
partial sign-off run on it (every check but drc, bench, coverage, mutants and
rtl, not recorded) is compared with run 29 in runs/quad_closure.rst and
gives the run 30 rows below. The bench figures come from commit a44cd52.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile cells, placed (no taps) | about 22,800 | 22,857 at SLOTS = 30 before the tree; 24,636 routed | runs/slots_sizing.rst, sign-off, run 22 |
| Tile outline | 3:1 strip, 52% utilization, at most 8,300 um2 | 53.24 x 155.52 um (8,280 um2); 4,004 um2 of cells, 51.5% of the core | sign-off, run 22 |
| Tile setup / hold | no negative slack, slow and fast corners | +7.3 ps (slow) / +3.6 ps (fast), every mode | sign-off, run 22 |
| Tile clock | skew at the registers | 272 ps latency, 42 ps skew, 24 ps at port registers | sign-off, run 22 |
| Tile routing, DRC, LVS | clean | clean | sign-off, run 22 |
| Tile static IR | 0.4% at peak | 0.31% (11.5 mW on the workload) | sign-off, run 22 |
| Quadrant outline and macros | at most 293,000 um2, every macro inside the die, channels at most 10 um | 420 x 694.17 um (291,551 um2); channels 3.364 to 3.392 um; macros pass | sign-off, run 29 |
| Quadrant supply grid | every pin on its net, each net in one piece | pass (VSS joined across the domains) | sign-off, run 29 |
| Quadrant routing / LVS | clean | 15 router violations and 1 short, all in the row gap between W1 and W2 | sign-off, run 29 |
| Quadrant DRC | no class beyond a stock block's | 857 markers on a fifth of the die (810 M6 width at the image RAMs' via stacks, 46 V7 enclosure, 1 M5 bend); no V6 spacing marker left of run 27's 33,772 | sign-off, run 29 |
| Quadrant setup, slow corner | 0.943 ns, no negative slack | -94.5 ps (power controller's reset stage to the clamp stages) | sign-off, run 29 |
| Quadrant hold | no negative slack | -70.5 ps (slow) and -32.2 ps (fast), clk_core to clk_axi crossings | sign-off, run 29 |
| Quadrant clocks | port registers within 47.2 ps of the mean; clock slew at most 60 ps (typical) | 58.1 ps (north link registers); 93.9 ps at 2 pins | sign-off, run 29 |
| Quadrant slew | 320 ps | 1.0 ns at scan_out_west[3], 52 pins | sign-off, run 29 |
| Static IR, quadrant | 2.0% at peak per rail | VDD 2.34%, VSS 3.76%, VDD_SW within | sign-off, run 29 |
| IR maps at 1.25 x peak with the tile's own drop | 3% per rail | VDD 3.20%, VDD_SW 2.34%, VSS 3.06% | scripts/ir_maps, runs 22 and 29 |
| Static IR, quadrant, run 30 | 2.0% at peak per rail | VDD and VSS within, VDD_SW 2.01% | partial sign-off, run 30 |
| Quadrant setup / hold, run 30 | no negative slack | setup -83.0 ps; hold -54.1 ps (slow), -39.8 ps (fast) | partial sign-off, run 30 |
| Quadrant clocks, run 30 | as above | port skew 61.8 ps; clock slew 182 ps at 25 pins | partial sign-off, run 30 |
| Gate-level bench, run 30 | every run passes | 4 runs fail with seed 2 on the final netlist | partial sign-off, run 30 |
| Static IR, run 30's grid (estimate) | 2.0% at peak per rail | VDD 1.34%, VDD_SW 1.54%, VSS 1.13% on run 29's global-routed database | scripts/ir_maps, runs/quad_closure.rst |
| Tile throughput | 128 bits a cycle | 128 | tile bench, workload |
| Quadrant throughput | 1,024 bits a cycle | 1,024 | quadrant bench, workload |
| Hop latency | 3 cycles at most | 3 (2 pin to pin through a bypassed port) | both benches, workload |
| SLVT share per level | at most 25% | 0% at both levels | scripts/figures, runs 22 and 29 |
| Flat timing of the routed pair | no negative slack | setup -100 ps (west config bus into W3's table clock gates), hold -71 ps (slow) and -32 ps (fast) on the clk_axi crossings | scripts/flat_timing, runs 22 and 29 |
| Flat clock balance | skew at all registers | 221 ps over all registers at the slow corner (top registers 604 to 824 ps, where the east gate's enable register is padded 200 ps ahead on purpose; tile registers 668 to 802 ps); neighbouring tile rows within 34 ps | scripts/figures, runs 22 and 29 |
| Scan shift | every chain flushed, east on and off | pass | scripts/scan_shift, runs 22 and 29 |
| Four-state reset | no control output unknown after reset | pass | scripts/reset_x, runs 22 and 29 |
| Four-state power cycle | no VDD flop or top output unknown; workload after reload; the review's restore cases | pass (three scenarios, gate level) | scripts/power_cycle, runs 22 and 29 |

Static IR figures of the quadrant rest on the typical-only views of the
image RAM and the clusters, and timing through those macros on their views
derated by 10%; both are estimates.

## What is closed and what is open

Closed:
- Specification, interface, design-review table and integration notes
  (doc/integration.rst).
- RTL of both levels; SLOTS set from the placed cell count. The RTL is frozen
  at commit a44cd52 (doc/specification.rst, section 1): later RTL changes
  need a reason from a report, a review or a failing test.
- Tile bench: nine runs pass on the RTL, with 100% line and branch coverage
  and 30 of 30 (20 of 20 control) mutants caught.
- Quadrant bench: all seven runs pass, with coverage and mutants passing
  their bars.
- Constraints of every mode at both levels; early sign-off of both levels.
- The tile, signed off in all three modes (run 22), with its views written
  from the routed database one corner a session.
- The quadrant's supply grid (VSS in one piece, no edge rows, V6 cut pitch)
  and macro placement (every macro inside the die): both pass at sign-off
  on run 29.
- The project's scan-shift, four-state reset, power-cycle (with the review's
  restore cases at gate level) and figures scripts pass on run 29.
- `make handoff` builds the hand-off views of both levels with a manifest.

Open (each with its figure in signoff/pending, causes in runs/quad_closure.rst):
- Quadrant routing and LVS: M5 straps on the tiles' link tracks in one row
  gap (run 29); run 30 cleared the gap but left 72 router violations and 4
  shorts in M6 over the image RAMs, among the RAM grid's via stacks to the
  denser M8.
- Gate-level simulation of run 30's final netlist: 4 bench runs fail with
  seed 2 (AXI outputs during the AXI reset), and the project's four-state
  reset and power-cycle scripts see scan_out_top[0] unknown after reset;
  run 29's netlist passed all of them, and the cause was not found yet.
- Quadrant timing and clocks: the clock branches were balanced on
  global-route estimates that lie 28 to 138 ps off sign-off's extraction,
  unevenly by branch, which leaves port skew, setup of the long control
  stages and of W3's config inputs, and hold into E3; the clk_core and
  clk_axi branches diverged at the root, which costs their crossings 70 ps
  of hold to on-chip variation. Run 30's corrections, measured on run 29,
  did not carry over to its changed grid (port skew 61.8 ps); a probe of pad
  threshold swaps on run 29's routed database brought port skew to 24.7 ps
  without rerouting (runs/quad_closure.rst), which points to a trim on
  extracted parasitics after routing.
- Slew at port nets whose buffers stood away from their ports; run 30 starts
  port buffers at their ports.
- Quadrant static IR: run 30's grid brought VDD and VSS within the share
  and left VDD_SW at 2.01%.
- Flat timing: the same crossings, and 45 ps between flat and view timing on
  W3's config inputs.
- Quadrant DRC: M6 pads of the image RAMs' via stacks taller than M6 may
  be, and V7 enclosure at pdngen's repair straps; run 30 has no repair
  straps in the channels beside the west tiles.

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
