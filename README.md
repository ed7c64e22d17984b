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

![Routed quadrant (run 27): five macro columns with the tiles' M7 straps and the clusters' M7 pins, the south band with the image RAMs and the top logic, the VDD_SW region (blue) with its blocked channel and row gaps (red)](runs/quad_routed.png)

The routed tile (run 22, M3 to M6) is in runs/tile_routed.png. Both
pictures were drawn by flow/common/layout_picture.py from DEF written out of
the databases.

## Targets and results

The tile is signed off: `signoff run signoff/mnr_tile.toml` gives SIGNOFF
PASS on run 22 (runs/signoff_mnr_tile.txt), built from the tile's RTL and flow
of commit 8bbdec4 and judged with the configuration of commit 1bd1d5f. The
quadrant is not signed off. Its first whole sign-off run, on run 27 (built
from the quadrant's flow of commit 978c944 with the tile's views from its
clock-tree stage, and judged with the configuration of commit c81c825 and
the routed tile's views), gives SIGNOFF FAIL (runs/quad_signoff.rst,
runs/signoff_mnr_quad.txt). The bench figures come from commit a44cd52.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile cells, placed (no taps) | about 22,800 | 22,857 at SLOTS = 30 | runs/slots_sizing.rst |
| Tile outline | 3:1 strip, 52% utilization | 53.24 x 155.52 um; 4,004 um2 of cells, 51.5% of the core | sign-off, run 22 |
| Tile setup / hold | no negative slack, slow and fast corners | +7.3 ps (slow) / +3.6 ps (fast), every mode | sign-off, run 22 |
| Tile clock | skew at the registers | 272 ps latency, 42 ps skew, 24 ps at port registers | sign-off, run 22 |
| Tile routing, DRC, LVS | clean | clean | sign-off, run 22 |
| Tile static IR | 0.4% at peak | 0.31% (11.5 mW on the workload) | sign-off, run 22 |
| Quadrant routing | clean | 41 router violations (M6 shorts over image RAM 0, M5 spacing in two row gaps) | sign-off, run 27 |
| Quadrant DRC / LVS | clean | DRC: 34,352 markers on a fifth of the die, 33,772 of them V6 spacing in the grid's via stacks; LVS: 5 shorts, VSS open at the first row | sign-off, run 27 |
| Quadrant setup, slow corner | 0.943 ns, no negative slack | -282.7 ps (east tile outputs to the east clusters) | sign-off, run 27 |
| Quadrant hold, fast corner | no negative slack | -79.6 ps (tile inputs, against the routed tile's views) | sign-off, run 27 |
| Quadrant clock structure | balanced branches at both corners | 45 ps spread (slow), 72 ps (fast) on a trial route; port skew 55.9 ps against 47.2 ps | runs/quad_clock_plan.rst, sign-off, run 27 |
| Static IR, quadrant | 2.0% at peak | VDD 2.08%, VDD_SW 1.95% (sign-off; VSS not solved, not in one piece); 1.93% / 1.56% (scripts/ir_maps) | sign-off, run 27 |
| Static IR with the tile's own drop | 2.4% at peak | VDD 2.24%, VDD_SW 1.87% (scripts/ir_maps) | run 27 |
| Tile throughput | 128 bits a cycle | 128 | tile bench, workload |
| Quadrant throughput | 1,024 bits a cycle | 1,024 | quadrant bench, workload |
| Hop latency | 3 cycles at most | 3 (2 pin to pin through a bypassed port) | both benches, workload |
| SLVT share per level | at most 25% | 0% at both levels | scripts/figures, runs 22 and 27 |
| Flat timing of the routed pair | no negative slack | setup -307 ps (tile E0 to cluster E0; -267 ps on the west config bus into W3's tables), hold -96 ps (north link registers into E3) | scripts/flat_timing, runs 22 and 27 |
| Flat clock balance | skew at all registers | 169 ps over all registers at the slow corner; neighbouring tile rows within 37 ps | scripts/figures, runs 22 and 27 |
| Scan shift | every chain flushed, east on and off | pass on the routed netlists | scripts/scan_shift, runs 22 and 27 |
| Four-state reset and power cycle | no control output unknown after reset | pass on the routed netlists | scripts/reset_x, scripts/power_cycle, runs 22 and 27 |

## What is closed and what is open

Closed:
- Specification, interface and design-review table.
- RTL of both levels; SLOTS set from the placed cell count. The RTL is frozen
  at commit a44cd52 (doc/specification.rst, section 1): later RTL changes
  need a reason from a report, a review or a failing test.
- Tile bench: nine runs pass on the RTL, with 100% line and branch coverage
  and 30 of 30 (20 of 20 control) mutants caught.
- Quadrant bench: all seven runs pass, with coverage and mutants passing
  their bars.
- Constraints of every mode at both levels; early sign-off of both levels.
- The tile, signed off in all three modes (run 22), with its views written
  from the routed database one corner a session. Outline 53.24 x 155.52 um,
  4,004 um2 of cells.
- The quadrant to GDS and a whole sign-off run in all three modes (run 27);
  the project's scan, reset, power-cycle, IR and figures scripts pass on it.

Open (each with its figure in signoff/pending):
- Quadrant routing and LVS: M6 shorts over image RAM 0 from its new M6
  straps, and M5 spacing in the row gaps at W2 and W3.
- Quadrant supply grid: the first row's VSS rail on the die's edge has no
  via, the east half's ground is apart from the top's, and the grid's via
  stacks break V6 spacing (DRC).
- The east clusters end 16 nm beyond the die.
- Quadrant timing: the quadrant must be built again on the routed tile's
  views (hold -79.6 ps at tile inputs); the hold buffers of the east tile
  to east cluster nets stand far from their rowless channel (setup
  -282.7 ps, and the slew misses); port skew of the north link registers
  and clock slew at some register trees.
- Quadrant static IR, 2.08% at peak against 2.0% by sign-off.
- Flat timing of the routed pair (scripts/flat_timing): the same east tile
  to cluster and north link paths as sign-off, and the west config bus into
  tile W3's tables (-267 ps), which the tile's view does not show at the
  quadrant.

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
