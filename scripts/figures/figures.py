#!/usr/bin/env python3
# ===========================================================================
# figures.py   Floorplan and clock figures of both levels
# ===========================================================================

import argparse
import csv
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "levels"))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flat_timing"))
import flat_timing  # noqa: E402
import levels  # noqa: E402
from levels import ScriptError  # noqa: E402

HERE = Path(__file__).resolve().parent
SELFTEST_DIR = levels.PROJECT_DIR / "tests" / "cases" / "figures"

SLVT_LIMIT_PCT = 25.0
CHANNEL_LIMIT_UM = 10.0
GUARD_MODES = ["functional", "east_off", "scan_shift"]
GUARD_BANDS_PS = {("setup", "SS"): 5.0, ("hold", "FF"): 5.0, ("hold", "SS"): 0.0, ("hold", "TT"): 0.0}
LEVEL_SDC = {"mnr_tile": "mnr_tile.sdc", "mnr_quad": "mnr_quad_functional.sdc"}


# ---------------------------------------------------------------------------
# One level alone
# ---------------------------------------------------------------------------
def run_level(level, arguments):
    stage, database = levels.find_database(level, getattr(arguments, f"{level.split('_')[1]}_odb"))
    libraries = levels.cell_libraries("slow")
    if level == "mnr_quad":
        libraries += levels.macro_libraries() + [levels.tile_view("slow", arguments.tile_views)]
    spef = levels.final_spef(level, stage, database, "slow") if stage == "6_final" else None
    propagated = stage in levels.TREE_STAGES
    out = Path(arguments.work) / level
    out.mkdir(parents=True, exist_ok=True)
    results = out / "results.txt"
    results.unlink(missing_ok=True)
    env = {
        "FIG_ODB": database,
        "FIG_LIBS": " ".join(str(path) for path in libraries),
        "FIG_SDC": levels.require_file(levels.PROJECT_DIR / "constraints" / LEVEL_SDC[level], "constraints"),
        "FIG_SPEF": spef or "",
        "FIG_PROPAGATED": int(propagated),
        "FIG_RESULTS": results,
        "PLATFORM_DIR": levels.PLATFORM_DIR,
        "SIGNOFF_MODE": "functional",
        "PROJECT_DIR": levels.PROJECT_DIR,
    }
    _, seconds = levels.run_tool(levels.openroad_command(HERE / "level_figures.tcl", arguments.threads),
                                 out / "openroad.log", env=env, timeout=arguments.timeout,
                                 marker="FIGURES SESSION DONE")
    values = levels.read_values(results)
    if "done" not in values:
        raise ScriptError(f"unparsed output: {results} has no end line")
    return stage, database, propagated, values, seconds


def level_rows(level, stage, database, propagated, values):
    """Rows of level, figure, value, unit, limit, status; and failures."""
    rows = []
    failures = []

    def value(key, index=0):
        if key not in values:
            raise ScriptError(f"unparsed output: {level} results lack {key}")
        return levels.number(values[key][0][index], f"{level} {key}")

    cells = value("cells")
    if cells <= 0:
        raise ScriptError(f"unparsed output: {level} has no counted cells")
    core_area = value("core_area")
    cell_area = value("cell_area")
    macro_area = value("macro_area")
    tap_area = value("tap_area")
    flavours = dict(zip(values["flavours"][0][0::2], values["flavours"][0][1::2]))
    slvt_pct = 100.0 * float(flavours.get("SL", 0)) / cells

    rows.append([level, "stage", stage, "", "", database.name])
    rows.append([level, "die", f"{value('die', 0):.2f} x {value('die', 1):.2f}", "um", "", ""])
    rows.append([level, "cells, no taps or fill", f"{cells:.0f}", "", "", ""])
    rows.append([level, "utilization, cells taps macros", f"{100.0 * (cell_area + tap_area + macro_area) / core_area:.1f}",
                 "%", "", ""])
    rows.append([level, "utilization, cells of free core", f"{100.0 * cell_area / (core_area - macro_area):.1f}",
                 "%", "", ""])
    for flavour, name in [("L", "LVT"), ("R", "RVT")]:
        rows.append([level, f"{name} share", f"{100.0 * float(flavours.get(flavour, 0)) / cells:.1f}", "%", "", ""])
    status = "ok" if slvt_pct <= SLVT_LIMIT_PCT else "over"
    rows.append([level, "SLVT share", f"{slvt_pct:.1f}", "%", f"{SLVT_LIMIT_PCT:.0f}", status])
    if status != "ok":
        failures.append(f"{level}: SLVT share {slvt_pct:.1f}% over {SLVT_LIMIT_PCT}%")
    if float(flavours.get("other", 0)):
        failures.append(f"{level}: {flavours['other']} cells of no known Vt flavour")
    for name, count, width, height in values.get("macro_count", []):
        rows.append([level, f"macros {name}", count, "", "", f"{float(width):.2f} x {float(height):.2f} um"])

    # Channels and row gaps, grouped by the kinds of macro on either side
    groups = {}
    for kind in ["channel", "row_gap"]:
        for first, second, width, _ in values.get(kind, []):
            pair = " | ".join(sorted([macro_kind(first), macro_kind(second)]))
            groups.setdefault((kind, pair), []).append((levels.number(width, kind), first, second))
    for (kind, pair), entries in sorted(groups.items()):
        low = min(entries)
        high = max(entries)
        limit = ""
        status = "ok"
        if kind == "channel" and "tile" in pair and "cluster" in pair:
            limit = f"{CHANNEL_LIMIT_UM:.0f}"
            if high[0] > CHANNEL_LIMIT_UM:
                status = "over"
                failures.append(f"{level}: channel {high[1]} to {high[2]} {high[0]:.3f} um over "
                                f"{CHANNEL_LIMIT_UM} um")
        if low[0] < 0:
            status = "overlap"
            failures.append(f"{level}: {low[1]} and {low[2]} overlap by {-low[0]:.3f} um")
        label = "channel" if kind == "channel" else "row gap"
        rows.append([level, f"{label} {pair} ({len(entries)})", f"{low[0]:.3f} to {high[0]:.3f}", "um",
                     limit, status])

    latencies = values.get("latency", [])
    if propagated and not latencies:
        raise ScriptError(f"unparsed output: {level} has a clock tree but no register arrivals")
    for clock, count, low, mean, high in latencies:
        low, mean, high = (levels.number(text, "latency") for text in (low, mean, high))
        rows.append([level, f"{clock} insertion at {count} registers", f"{low:.1f} / {mean:.1f} / {high:.1f}",
                     "ps", "", "min / mean / max"])
        rows.append([level, f"{clock} skew at own registers", f"{high - low:.1f}", "ps", "", ""])
    if not propagated:
        rows.append([level, "clock insertion and skew", "not measured", "", "", f"no clock tree at {stage}"])
    return rows, failures


def view_match(rows):
    """The quadrant must place the tile's outline as the tile has it."""
    die = [row[2] for row in rows if row[0] == "mnr_tile" and row[1] == "die"]
    view = [row[5] for row in rows if row[0] == "mnr_quad" and row[1] == "macros mnr_tile"]
    if not die or not view:
        raise ScriptError("unparsed output: no tile outline at one of the levels")
    tile_size = [float(text) for text in die[0].split(" x ")]
    view_size = [float(text) for text in view[0].replace(" um", "").split(" x ")]
    if any(abs(a - b) > 0.001 for a, b in zip(tile_size, view_size)):
        return [f"mnr_quad places a tile view of {view[0]}, the tile database is {die[0]} um: "
                f"the views are out of date"]
    return []


def macro_kind(name):
    for pattern, kind in [(r"u_tile_", "tile"), (r"u_cluster_", "cluster"), (r"u_ram", "RAM")]:
        if re.search(pattern, name):
            return kind
    return "macro"


# ---------------------------------------------------------------------------
# Guard bands on the quadrant's sign-off figures
# ---------------------------------------------------------------------------
def guard_rows(report_path):
    """Slack of each mode and corner against doc/specification.rst, 9.6."""
    path = Path(report_path)
    if not path.is_file():
        raise ScriptError(f"missing file: sign-off report {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise ScriptError(f"unparsed output: {path} ({error})")
    rows = []
    failures = []
    for (side, corner), guard in GUARD_BANDS_PS.items():
        for mode in GUARD_MODES:
            key = f"{side}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise ScriptError(f"unparsed output: {path} lacks {key}")
            slack = 1000.0 * levels.number(figures[key], key)
            passed = slack >= guard if guard > 0 else slack > 0
            status = "ok" if passed else "under"
            bar = f"{guard:.0f}" if guard > 0 else "> 0"
            rows.append(["mnr_quad", f"sign-off {side} slack, {mode} {corner}", f"{slack:+.2f}", "ps",
                         bar, status])
            if not passed:
                failures.append(f"mnr_quad: sign-off {side} slack {slack:+.2f} ps in {mode} at {corner}, "
                                f"guard band {bar} ps")
    return rows, failures


# ---------------------------------------------------------------------------
# Across the levels
# ---------------------------------------------------------------------------
def flat_rows(arguments, notes):
    options = ["--modes", "functional", "--corners", "slow", "--jobs", "1",
               "--threads", str(arguments.threads), "--work", str(Path(arguments.work) / "flat")]
    for name in ["tile_odb", "quad_odb", "tile_views"]:
        if getattr(arguments, name):
            options += [f"--{name.replace('_', '-')}", getattr(arguments, name)]
    flat_arguments = flat_timing.parse_arguments(options)
    inputs = flat_timing.session_inputs(flat_arguments, "slow", notes)
    if not inputs["propagated"]:
        notes.append("clock arrival across the levels not measured: "
                     f"tile at {inputs['tile']['stage']}, quadrant at {inputs['quad']['stage']}, "
                     "a clock tree is needed at both")
        return [["flat", "clock insertion across the levels", "not measured", "", "", "no clock tree"]]
    values = flat_timing.run_session("functional", "slow", inputs, flat_arguments,
                                     arguments.threads, clocks=True)
    groups = {entry[0]: [levels.number(text, "latency") for text in entry[1:]]
              for entry in values.get("latency", [])}
    if "top" not in groups or not any(name in groups for name in levels.TILE_INSTANCES):
        raise ScriptError("unparsed output: the flat session gave no register arrivals per level")
    rows = []
    for name in ["top"] + levels.TILE_INSTANCES:
        if name in groups:
            count, low, mean, high = groups[name]
            rows.append(["flat", f"insertion at {name} registers ({count:.0f})",
                         f"{low:.1f} / {mean:.1f} / {high:.1f}", "ps", "", "min / mean / max"])
    everything = list(groups.values())
    low = min(entry[1] for entry in everything)
    high = max(entry[3] for entry in everything)
    tiles = [groups[name] for name in levels.TILE_INSTANCES if name in groups]
    tile_mean = sum(entry[0] * entry[2] for entry in tiles) / sum(entry[0] for entry in tiles)
    rows.append(["flat", "skew over all registers", f"{high - low:.1f}", "ps", "", "slow corner, functional"])
    rows.append(["flat", "tile mean less top mean", f"{tile_mean - groups['top'][2]:.1f}", "ps", "", ""])
    for lower, upper in [("u_tile_w0", "u_tile_w1"), ("u_tile_w1", "u_tile_w2"), ("u_tile_w2", "u_tile_w3"),
                         ("u_tile_e0", "u_tile_e1"), ("u_tile_e1", "u_tile_e2"), ("u_tile_e2", "u_tile_e3"),
                         ("u_tile_w0", "u_tile_e0")]:
        if lower in groups and upper in groups:
            rows.append(["flat", f"mean skew {lower} to {upper}", f"{groups[upper][2] - groups[lower][2]:.1f}",
                         "ps", "", "link hold depends on it"])
    return rows


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Floorplan and clock figures of mnr_tile and mnr_quad")
    parser.add_argument("--levels", nargs="+", default=["mnr_tile", "mnr_quad"], choices=["mnr_tile", "mnr_quad"])
    parser.add_argument("--tile-odb", help="tile database (default: newest stage in build/)")
    parser.add_argument("--quad-odb", help="quadrant database (default: newest stage in build/)")
    parser.add_argument("--tile-views", help="folder of the tile's LEF and Liberty views")
    parser.add_argument("--no-flat", action="store_true", help="leave out clock arrival across the levels")
    parser.add_argument("--signoff-report", default=str(levels.PROJECT_DIR / "build" / "signoff" / "mnr_quad" /
                                                        "report.json"),
                        help="the quadrant's sign-off report, for the guard bands")
    parser.add_argument("--no-guard", action="store_true", help="leave out the guard bands")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default=str(levels.default_work("figures")))
    parser.add_argument("--selftest", action="store_true")
    return parser.parse_args(argv)


def figures(arguments):
    start = time.time()
    notes = []
    failures = []
    rows = []
    for level in arguments.levels:
        stage, database, propagated, values, seconds = run_level(level, arguments)
        level_table, level_failures = level_rows(level, stage, database, propagated, values)
        rows += level_table
        failures += level_failures
        if stage not in levels.ROUTED_STAGES:
            notes.append(f"{level} at {stage}: cells and clocks before routing, parasitics estimated")
    if set(arguments.levels) == {"mnr_tile", "mnr_quad"}:
        failures += view_match(rows)
    if not arguments.no_flat and set(arguments.levels) == {"mnr_tile", "mnr_quad"}:
        rows += flat_rows(arguments, notes)
    if not arguments.no_guard and "mnr_quad" in arguments.levels:
        guard_table, guard_failures = guard_rows(arguments.signoff_report)
        rows += guard_table
        failures += guard_failures

    table = Path(arguments.work) / "figures.csv"
    with open(table, "w", newline="") as out:
        out.write("# figures.csv   Generated by scripts/figures/figures.py\n")
        writer = csv.writer(out)
        writer.writerow(["level", "figure", "value", "unit", "limit", "status"])
        writer.writerows(rows)

    for note in notes:
        print(f"note: {note}")
    print()
    levels.print_table(["level", "figure", "value", "unit", "limit", "status"], rows)
    print()
    print(f"table: {table}")
    print(f"run time {time.time() - start:.0f} s")
    return failures


def verdict(failures):
    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print(f"FIGURES FAIL: {len(failures)} of the checks failed")
        return 1
    print("FIGURES PASS")
    return 0


def selftest(arguments):
    """A file that is no database must stop the run, never give zeros, and
    a thin hold slack must fail the guard band."""
    case = parse_arguments(["--levels", "mnr_tile", "--no-flat",
                            "--tile-odb", str(SELFTEST_DIR / "not_a_database.odb"),
                            "--work", str(Path(arguments.work) / "selftest")])
    print("=== selftest case: a tile database that is not one")
    try:
        failures = figures(case)
    except ScriptError as error:
        failures = [str(error)]
    status = verdict(failures)
    database_rejected = status and any("tool error" in failure for failure in failures)
    print("=== rejected as expected" if database_rejected else "=== NOT rejected by the tool")

    print("=== selftest case: a sign-off report with 1.7 ps of hold at FF")
    try:
        _, failures = guard_rows(SELFTEST_DIR / "thin_hold_report.json")
    except ScriptError as error:
        failures = [str(error)]
    status = verdict(failures)
    thin_rejected = (status and len(failures) == 1 and "hold slack +1.70 ps in functional at FF" in failures[0])
    print("=== rejected as expected" if thin_rejected else "=== NOT rejected for the thin hold alone")

    if database_rejected and thin_rejected:
        print("SELFTEST PASS: both bad inputs rejected")
        return 0
    print("SELFTEST FAIL: a bad input was not rejected")
    return 1


def main(argv=None):
    arguments = parse_arguments(argv if argv is not None else sys.argv[1:])
    if arguments.selftest:
        return selftest(arguments)
    try:
        failures = figures(arguments)
    except ScriptError as error:
        failures = [str(error)]
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
