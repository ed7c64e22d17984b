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

![Routed quadrant (run 43; run 44 of release 1.1 draws the same picture): five macro columns with the tiles' M7 straps and the clusters' M7 pins, the south band with the image RAMs and the top logic, the VDD_SW region (blue) with its blocked channel and row gaps (red)](runs/quad_routed.png)

The routed tile (M3 to M6) is in runs/tile_routed.png; drawn again from run
44's tile database, it is the same picture, byte for byte, as run 22's. Both
pictures were drawn by flow/common/layout_picture.py from DEF written out of
the databases.

## Targets and results

Release 1.1 is declared at commit c0b805c (runs/release_1_1.rst). It changes
only the hand-off: stand-alone SDC files for each level, mode and corner,
written from the sign-off constraints, a timing check of the hand-off alone
against sign-off's figures, and a check of the Liberty views against their
netlists (doc/integration.rst, section 11). `make signoff` of commit f9cea2d
from a clean checkout (run 44), brought forward to c0b805c with no layout
input changed, gives SIGNOFF PASS at both levels (the tile 28 groups, the
quadrant 30, the lock included), the project's own scripts pass, `signoff
run --release` passes at both levels, and `make handoff` passes with its
check. Every figure below is run 44's unless its row names another run.
runs/signoff.csv holds run 44's release sign-off figures, written by
scripts/records/signoff_csv.py. Release 1.0 (commit bd1022a) keeps
its record in runs/release_1_0.rst.

Builds of the same commit on this machine repeat exactly, stage by stage
(runs/repeatability.rst), but the quadrant's figures differ between
machines: setup at the slow corner +5.6 ps (run 43), +6.0 ps (run 44) and
+5.9 ps (a build on another machine); hold at the fast corner +1.16, +1.16
and +3.2 ps; the largest port skew 26.6 ps (run 44) and 27.0 ps. The tile's
figures are the same in every build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile cells, placed (no taps) | about 22,800 | 22,857 at SLOTS = 30 before the tree; 24,636 routed | runs/slots_sizing.rst; scripts/figures |
| Tile outline | 3:1 strip, 52% utilization, at most 8,300 um2 | 53.24 x 155.52 um (8,280 um2); 4,004 um2 of cells, 51.5% of the core | sign-off |
| Tile setup / hold | no negative slack, slow and fast corners | +7.3 ps (slow) / +3.6 ps (fast), every mode | sign-off |
| Tile clock | skew at the registers | 272 ps mean insertion, 42.5 ps skew | scripts/figures |
| Tile routing, DRC, LVS | clean | clean | sign-off |
| Tile static IR | 0.4% at peak | 0.31% (11.5 mW on the workload) | sign-off |
| Quadrant outline and macros | at most 293,000 um2, every macro inside the die, channels at most 10 um | 420 x 694.17 um (291,551 um2); channels 3.364 to 3.392 um; macros pass | sign-off and scripts/figures |
| Quadrant cells | about 191,000 as placed with the clusters as black boxes | 7,966 placed at the top; 8 x 24,636 + 7,966 = 205,054 | scripts/figures |
| Quadrant supply grid | every pin on its net, each net in one piece | pass | sign-off |
| Quadrant routing / LVS | clean | clean (0 router violations; no short, no open) | sign-off |
| Quadrant DRC | no class beyond a stock block's | pass | sign-off |
| Quadrant setup, slow corner | 0.943 ns, no negative slack | +6.0 ps, every mode (run 43: +5.6 ps; run 42: -0.97 ps) | sign-off |
| Quadrant hold | no negative slack | +1.2 ps (fast), +10.2 ps (typical), +16.1 ps (slow), every mode | sign-off |
| Quadrant clocks | port registers within 47.15 ps of the mean; clock slew at most 60 ps (typical) | port skew 15.7 ps (slow), 15.7 ps (typical), 22.3 ps (fast) in functional, 26.6 ps in scan_shift (limit 500 ps there); clock slew 50.1 ps; pass | sign-off |
| Quadrant slew | 320 ps | 296.3 ps at worst, slow corner, pass | sign-off |
| Static IR, quadrant | 2.0% at peak per rail | VDD 1.76%, VDD_SW 1.73%, VSS 1.57% | sign-off |
| Quadrant power | | 472 mW on the workload (typical corner) | sign-off |
| Gate-level bench | every run passes, netlists of synthesis and routing | pass | sign-off |
| Quadrant bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass: 100% lines, 98.8% branches, all mutants caught | sign-off |
| IR maps at 1.25 x peak with the tile's own drop | 3% per rail | VDD 2.06%, VDD_SW 2.08%, VSS 1.64% | scripts/ir_maps (equal to run 43's, runs/quad_ir.rst) |
| Tile throughput | 128 bits a cycle | 128 | tile bench, workload |
| Quadrant throughput | 1,024 bits a cycle | 1,024 | quadrant bench, workload |
| Hop latency | 3 cycles at most | 3 (2 pin to pin through a bypassed port) | both benches, workload |
| SLVT share per level | at most 25% | 0% at both levels | scripts/figures |
| Flat timing of the routed pair | no negative slack | setup +6 ps (slow), hold +1 ps (fast), every mode; worst through a tile boundary +17 ps setup, +12 ps hold | scripts/flat_timing |
| Flat clock balance | skew at all registers | top registers 556 to 840 ps, tiles' registers 676 to 758 ps, at the slow corner (the east gate's enable register padded ahead, and groups clocked later on purpose by the ECO stage) | scripts/figures |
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
- RTL of both levels; SLOTS set from the placed cell count. The RTL is frozen
  at commit a44cd52, with one ECO since (one config register set per tile,
  commit 5be7529; doc/specification.rst, section 1).
- Tile bench: nine runs pass on the RTL, with 100% line and branch coverage
  and 30 of 30 (20 of 20 control) mutants caught.
- Quadrant bench: every run passes on the RTL and on both netlists, with
  coverage and mutants passing their bars.
- Constraints of every mode at both levels; early sign-off of both levels.
- The tile, signed off in all three modes (runs 34, 42, 43 and 44, with equal
  figures), with its views written from the routed database one corner a
  session.
- The quadrant, signed off in all three modes: SIGNOFF PASS on runs 43 and
  44, and with `--release`.
- Flat timing of the routed pair, and the project's scan-shift, four-state
  reset, power-cycle, IR-map and figure scripts, pass on runs 43 and 44.
- The distributor reaches the tiles' config register sets through planned
  repeater chains (flow/mnr_quad/config_trunk.tcl), and the west sets of
  rows 1 to 3 stand in the middle column's row gaps.
- `make quad` runs a scripted ECO stage on the routed database
  (flow/mnr_quad/eco.sh): useful skew counted from slack, leaf buffers
  moved to their registers, slew, setup and hold repair, and incremental
  routing; a detour stage after it (flow/mnr_quad/detour.sh) moves buffers
  that stand off their nets' way near the slew limit; the trim
  (flow/mnr_quad/trim.sh) swaps clock pads to LVT for port skew, moves the
  registers of a failing clk_core to clk_axi hold crossing to RVT, and
  swaps RVT buffers on paths short of setup at the slow corner to LVT where
  hold stays met.
- `make handoff` builds the hand-off of both levels with a manifest (on run
  44: PASS, 43 files), with one stand-alone SDC file for each level, mode and
  corner, and times it alone in an empty environment: every mode and corner
  equals sign-off's constraints, endpoints and slack (runs/handoff_checks.rst).
  `make handoff-selftest` shows the check failing on the flow's hold cut
  between clk_core and clk_axi.
- Release 1.0 (runs/release_1_0.rst) and release 1.1 (runs/release_1_1.rst).

Open: signoff/pending holds one row of the project's own, `views_check`.
The Liberty views of both levels differ from their netlists by more than the
5 ps of doc/specification.rst, section 9.5 (`make views-check` fails): their
check arcs carry no on-chip variation, so the quadrant's view is optimistic
by up to 58.9 ps at its clk_core inputs and by 227.8 ps for the hold of
scan_out_east, and the tile's by up to 34.9 ps at its inputs, at the slow
corner. The quadrant's view cannot carry clk_axi: its AXI arcs refer to
clk_core and need the multicycle exceptions of doc/integration.rst, section
11.4, and with them they are pessimistic by up to 88 ps.
The die must time the quadrant flat from the hand-off's netlists and SPEF
(doc/integration.rst, section 11.6). Nothing that sign-off judges fails.
Weaknesses that remain, with their figures: the quadrant's hold margin at
the fast corner is 1.2 ps (the AXI read-data crossing), and its setup
margin 6.0 ps; flat timing's are 1 ps and 6 ps. The quadrant's figures
differ between machines by up to 0.4 ps of setup and 2 ps of hold
(runs/repeatability.rst), and the stage where they part could not be found
because the other builds' databases are gone. The RAM and cluster views are
typical-only, so every figure through them is an estimate.

CI (`.ci/run` with an empty HOME, 4 cores) passed 11 of 11 steps at
commit 2562b8b, the release 1.1 record (10 min 36 s), and at ee7282e, the
last code commit of release 1.1.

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
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF per corner and stand-alone SDC per mode and corner of both levels, with the UPF and the cluster views, into build/handoff with MANIFEST.tsv; then the hand-off timed alone against sign-off |
| `make handoff-selftest`, `make views-check` | the hand-off check on a bad input; the Liberty views against their netlists |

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
