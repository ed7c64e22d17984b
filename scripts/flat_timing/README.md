# Flat timing

`flat_timing.py` times the quadrant top and its eight tiles in one OpenSTA
session for each mode (functional, east_off, scan_shift) and corner (slow
and fast). The tile netlist is read once and linked as the module
`mnr_tile` under the eight tile instances, and the tile SPEF is read for
each of them with `-path`. The clusters and the image RAMs enter by their
Liberty views. Each session reads the quadrant SDC of its mode with
`SIGNOFF_MODE` set, so the derates and case analysis are those of
sign-off, and the clocks are propagated once both levels have a tree.

    python3 scripts/flat_timing/flat_timing.py
    python3 scripts/flat_timing/flat_timing.py --selftest

The kit's SEQ libraries are read from run-time copies without the clock
gates' condition on the test enable, as sign-off reads them. With the
condition, the timer passes no clock edge through a gate whose test enable
is held at 1, and in shift the registers behind the tiles' table clock
gates launched nothing (five of W3's eight scan outputs had no path, run
44's databases). Release 1.1's flat figures in shift came from sessions
with the condition.

## 1. Inputs

A level's database is the newest of 6_final, 5_3_fillcell, 5_2_route,
5_1_grt, 4_cts and 3_place in its results folder, or the one given by
`--tile-odb` or `--quad-odb`. At 6_final the netlist and the SPEF of the
corner come from the level's sign-off output (`layout/final.v`,
`parasitics/SS.spef` or `FF.spef`) or from the flow's `6_final.v` and
`6_final.spef`, and a missing one fails the run. In shift the session sets
the test enable of the clk_axi gate to 0, because the timer passes no clock
edge through a clock gate whose test enable is held at 1, and clk_axi would
lose the latency ahead of its gate. Before that the netlist
is written from the database and the wires are estimated from placement,
and the output says so.

The quadrant's port budgets are taken against the register nearest the mean
clock arrival at the level's own registers. A flat session also counts the
tiles' registers, and on run 40 that chose a register 17 ps earlier than
sign-off's. At 6_final the session therefore reads the reference register of
each clock from the quadrant sign-off's written constraints of the same mode
and corner (`timing/MODE/SS/effective.sdc` or `FF`) and passes it to the SDC
in `MNR_PORT_REFERENCE`. A missing file, or one without a reference for
`clk_core`, fails the run. Work files go to `build/scripts/flat_timing/`, or
to `MNR_SCRIPTS_WORK` when it is set.

## 2. Results

The output gives the figures below, and the full paths of each session
are in `sessions/MODE_CORNER/paths.rpt`.

| Table | Contents |
|---|---|
| worst slack | setup and hold WNS, TNS and failing endpoints of each mode and corner |
| tile boundary | the worst paths through the ports of any tile |
| tile copies | for each copy, the worst slack at its own endpoints and through its ports |

The run fails on any negative slack, on setup under 5 ps at the slow
corner or hold under 5 ps at the fast corner (the guard bands of
doc/specification.rst, section 9.6, set by `--setup-guard-ps` and
`--hold-guard-ps`), on a cell without a library or module, on any net that
has a load but no parasitics, and on a missing file or tool error. The
self-test feeds it a small netlist with a missing tile SPEF, with a SPEF
that lacks one net, with sign-off constraints that name no reference
register, and with a setup guard band of 1 ms, and passes only if all four
runs fail for those reasons.

## 3. Tile boundaries, by view and flat

`boundary_compare.py` compares the quadrant's timing through the tiles'
boundaries as its sign-off sees it, with each tile by its Liberty view, with
flat timing of the routed pair. Each mode and corner gets two sessions of
`boundary_session.tcl`, which read the inputs, port references and
constraints of `flat_timing.py`. The view session reads the tile's view of
the corner from `build/mnr_tile/views/`, or from `--tile-views`, and chooses
the paths below. The flat session times each of them again through the same
tile pins, from the same quadrant startpoint or to the same quadrant
endpoint. A side that lies inside a tile is matched through the tile pin
alone.

    python3 scripts/flat_timing/boundary_compare.py --tile-views DIR
    python3 scripts/flat_timing/boundary_compare.py --selftest

| Chosen as | Paths of each mode and corner |
|---|---|
| worst N | the 10 worst setup and the 10 worst hold paths through a data pin of any tile, one for each endpoint |
| group NAME of tile INSTANCE | the worst setup and the worst hold path through the pins of one pin group of one tile |

A pin group is a port bus or a single port of `mnr_tile` by its base name
(`north_in[*]`, `config_address[*]`, `scan_en`). Both sessions read the
groups from the tile instances' pins, the view session from the view and
the flat session from the netlist, and leave out `clk_core` and the supply
pins that the tile's abstract (`mnr_tile.lef` beside the views) marks as
power or ground. A path chosen for more than one reason is compared once,
and the table names every reason in its `chosen as` column. A group whose
pins carry no constrained path of a check by view, for example under the
mode's case analysis, is searched flat through any of its pins.

The quadrant's constraints give the tiles' clock pins 5 ps more uncertainty
than `clk_core` has, 35 ps for setup and 15 ps for hold. By view that pin is a
cell pin, and the checks at the tile's inputs carry it. Flat it is a
hierarchical pin, and the timer does not pass its uncertainty on to the
registers below: the flat checks inside the tiles read 30 ps and 10 ps.
The table therefore gives the raw difference (view slack less flat slack,
positive where the view is optimistic), the extra uncertainty of the view's
check over the flat one, and the judged difference, raw plus extra. The
judged difference is held to 5 ps either way (doc/specification.rst, section
9.5). That tolerance bounds the view's own error, and the extra uncertainty
is a margin that the quadrant adds on top of the view, so it is taken out
before the view is judged.

| Result | Meaning |
|---|---|
| PASS | judged difference within 5 ps |
| PASS* | judged difference within 5 ps, raw difference beyond it, the margin accounting for the rest |
| FAIL | judged difference beyond 5 ps, or a path or group found by one session only |
| no path | the group carries no constrained path of the check, neither by view nor flat |

One workaround keeps the flat session comparable. The timer finds no path
through two hierarchical pins on one wire, as from one tile straight into
the next, so the first of them is taken at its driver inside the tile, and
the table notes it. In shift both sessions read the kit's SEQ libraries
without the clock gates' condition on the test enable, as every session of
these scripts does (section 1).

The run fails on a judged difference beyond 5 ps, on a path that the flat
session does not find, on a group that has no path by view and one flat,
on a pin group that the view and the netlist do not share, on a differing
uncertainty where the path ends outside the tiles, on a black box, a net
without parasitics, a missing file, a tool error or an unparsed line. A
group without a path is listed but neither passes nor fails. The tables go
to `boundary/boundary_compare.txt` in the work folder, and each session's
log, results and path reports to `boundary/sessions/MODE_CORNER/view` and
`flat`.

The self-test runs every case `tests/cases/flat_timing/view_shift*.txt` and
passes only if each passes. A case copies the tile view with the arcs that
it names moved by its shift, runs its mode and corner on the copy, and
passes only if the run fails on paths through those pins and on no other
path. Paths that the unshifted view fails already count neither way.
`view_shift.txt` moves the setup checks of the scan inputs and
`view_shift_config.txt` those of the config address inputs, each by 10 ps.
Because every group's worst path is compared, a shifted group is compared
on each tile where its pins carry a constrained path, whether or not its
paths rank among the ten worst.
