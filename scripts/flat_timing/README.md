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

The run fails on any negative slack, on a cell without a library or
module, on any net that has a load but no parasitics, and on a missing
file or tool error. The self-test feeds it a small netlist with a missing
tile SPEF, with a SPEF that lacks one net, and with sign-off constraints
that name no reference register, and passes only if all three runs fail for
those reasons.
