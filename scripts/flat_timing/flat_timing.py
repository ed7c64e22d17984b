#!/usr/bin/env python3
# ===========================================================================
# flat_timing.py   Flat timing of the tile and quadrant levels
# ===========================================================================

import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "levels"))
import levels  # noqa: E402
from levels import ScriptError  # noqa: E402

SESSION = Path(__file__).resolve().parent / "flat_session.tcl"
SELFTEST_DIR = levels.PROJECT_DIR / "tests" / "cases" / "flat_timing"
TIMING_CORNERS = ["slow", "fast"]


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def level_inputs(level, arguments, corner, notes):
    """Netlist, SPEF and stage of a level at one corner."""
    override = getattr(arguments, f"{level.split('_')[1]}_odb")
    netlist_given = getattr(arguments, f"{level.split('_')[1]}_netlist")
    spef_given = getattr(arguments, f"{level.split('_')[1]}_spef")

    if netlist_given or spef_given:
        if not (netlist_given and spef_given):
            raise ScriptError(f"{level}: give both a netlist and a SPEF, or neither")
        netlist = levels.require_file(netlist_given, f"{level} netlist")
        spef = levels.require_file(spef_given, f"{level} SPEF")
        # A netlist with its SPEF comes from a routed level.
        stage = "6_final"
        return {"stage": stage, "netlist": netlist, "spef": spef, "estimated": False}

    stage, database = levels.find_database(level, override)
    signoff = getattr(arguments, f"{level.split('_')[1]}_signoff")
    netlist = levels.final_netlist(level, stage, database, signoff)
    spef = levels.final_spef(level, stage, database, corner, signoff)
    if netlist and spef:
        return {"stage": stage, "netlist": netlist, "spef": spef, "estimated": False}

    netlist, spef, seconds = levels.export_level(level, stage, database, arguments.work,
                                                 arguments.threads, views_dir=arguments.tile_views)
    note = (f"{level}: {database.name} has no final netlist or SPEF; netlist written from "
            f"the database and parasitics estimated from placement (ESTIMATE)")
    if note not in notes:
        notes.append(note)
    return {"stage": stage, "netlist": netlist, "spef": spef, "estimated": True}


def session_inputs(arguments, corner, notes):
    tile = level_inputs("mnr_tile", arguments, corner, notes)
    quad = level_inputs("mnr_quad", arguments, corner, notes)
    libraries = (levels.session_cell_libraries(corner, Path(arguments.work) / "liberty")
                 + levels.macro_libraries())
    propagated = tile["stage"] in levels.TREE_STAGES and quad["stage"] in levels.TREE_STAGES
    if arguments.ideal_clocks:
        propagated = False
    return {"tile": tile, "quad": quad, "libraries": libraries, "propagated": propagated}


# The quadrant's port budgets are taken against the register nearest the
# mean clock arrival at the level's own registers. In a flat session the
# tiles' registers count too, and that moved the reference 17 ps early on
# run 40, so the session is given the registers that the level's sign-off
# chose, from its written constraints of the same mode and corner.
REFERENCE_LINE = re.compile(r"^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*"
                            r"-reference_pin \[get_pins \{([^}]+)\}\]")


def port_references(mode, corner, quad, arguments):
    """{clock: pin} of the quadrant's port budgets, or {} before the clock tree."""
    if quad["stage"] != "6_final" or arguments.ideal_clocks:
        return {}
    signoff_corner = {"slow": "SS", "typical": "TT", "fast": "FF"}[corner]
    path = levels.signoff_dir("mnr_quad", arguments.quad_signoff) / "timing" / mode / \
        signoff_corner / "effective.sdc"
    levels.require_file(path, "quadrant sign-off constraints")
    references = {}
    for line in path.read_text().splitlines():
        match = REFERENCE_LINE.match(line)
        if not match:
            continue
        clock, pin = match.groups()
        if references.setdefault(clock, pin) != pin:
            raise ScriptError(f"two port reference registers for {clock} in {path}")
    if "clk_core" not in references:
        raise ScriptError(f"no port reference for clk_core in {path}")
    return references


def sdc_of(mode, arguments):
    if arguments.sdc:
        return levels.require_file(arguments.sdc, "constraints")
    return levels.require_file(levels.PROJECT_DIR / "constraints" / f"mnr_quad_{mode}.sdc",
                               "constraints")


# ---------------------------------------------------------------------------
# One session
# ---------------------------------------------------------------------------
def run_session(mode, corner, inputs, arguments, threads, clocks=False):
    out = Path(arguments.work) / "sessions" / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    results = out / "results.txt"
    if results.exists():
        results.unlink()
    env = {
        "FLAT_LIBS": " ".join(str(path) for path in inputs["libraries"]),
        "FLAT_TILE_NETLIST": inputs["tile"]["netlist"],
        "FLAT_QUAD_NETLIST": inputs["quad"]["netlist"],
        "FLAT_TILE_SPEF": inputs["tile"]["spef"],
        "FLAT_QUAD_SPEF": inputs["quad"]["spef"],
        "FLAT_SDC": sdc_of(mode, arguments),
        "FLAT_CORNER": corner,
        "FLAT_PROPAGATED": int(inputs["propagated"]),
        "FLAT_CLOCKS": int(clocks),
        "FLAT_TILES": " ".join(arguments.tiles),
        "FLAT_RESULTS": results,
        "FLAT_REPORT": out / "paths.rpt",
        "SIGNOFF_MODE": mode,
        "PROJECT_DIR": levels.PROJECT_DIR,
    }
    references = port_references(mode, corner, inputs["quad"], arguments)
    if references:
        env["MNR_PORT_REFERENCE"] = " ".join(f"{clock} {{{pin}}}" for clock, pin in
                                             sorted(references.items()))
    _, seconds = levels.run_tool(levels.sta_command(SESSION, threads), out / "sta.log", env=env,
                                 timeout=arguments.timeout, marker="FLAT SESSION DONE")
    values = levels.read_values(results)
    if "done" not in values:
        raise ScriptError(f"unparsed output: {results} has no end line")
    values["seconds"] = [[f"{seconds:.0f}"]]
    values["report"] = [[str(out / "paths.rpt")]]
    return values


def slack_text(value):
    return "none" if value is None else f"{value / 1000.0:+.3f}"


def parse_session(mode, corner, values, guard_bands):
    """Figures of one session in ps, and the reasons it fails."""
    failures = []
    figures = {"mode": mode, "corner": corner}
    for key in ["unlinked", "unannotated", "setup_wns", "setup_tns", "hold_wns", "hold_tns",
                "setup_violations", "hold_violations"]:
        if key not in values:
            raise ScriptError(f"unparsed output: {mode}/{corner} results lack {key}")
        figures[key] = levels.number(values[key][0][0], f"{mode}/{corner} {key}")
    if figures["unlinked"]:
        failures.append(f"{mode}/{corner}: {int(figures['unlinked'])} cells without a library "
                        f"or module ({' '.join(values['unlinked'][0][1:4])})")
    if figures["unannotated"]:
        failures.append(f"{mode}/{corner}: {int(figures['unannotated'])} nets without parasitics "
                        f"({' '.join(values['unannotated'][0][1:4])})")
    for side in ["setup", "hold"]:
        if figures[f"{side}_wns"] < 0:
            failures.append(f"{mode}/{corner}: {side} WNS {figures[side + '_wns'] / 1000:+.3f} ns, "
                            f"{int(figures[side + '_violations'])} endpoints")
    # Guard bands: setup at the slow corner, hold at the fast one
    guarded = {"slow": ("setup", guard_bands["setup"]), "fast": ("hold", guard_bands["hold"])}
    if corner in guarded:
        side, guard = guarded[corner]
        wns = figures[f"{side}_wns"]
        if 0 <= wns < guard:
            failures.append(f"{mode}/{corner}: {side} WNS {wns / 1000:+.4f} ns, under the "
                            f"{guard / 1000:.3f} ns guard band")
    figures["cross"] = {}
    for side in ["setup", "hold"]:
        paths = []
        for entry in values.get(f"cross_{side}", []):
            if len(entry) < 3:
                raise ScriptError(f"unparsed output: {mode}/{corner} cross_{side} {entry}")
            paths.append((levels.number(entry[0], "crossing slack"), entry[1], entry[2]))
        figures["cross"][side] = paths
    figures["copies"] = {}
    for entry in values.get("copy", []):
        if len(entry) != 5:
            raise ScriptError(f"unparsed output: {mode}/{corner} copy {entry}")
        figures["copies"][entry[0]] = [None if text == "none" else levels.number(text, "copy slack")
                                       for text in entry[1:]]
    figures["latency"] = {entry[0]: [levels.number(text, "latency") for text in entry[1:]]
                          for entry in values.get("latency", [])}
    figures["seconds"] = values["seconds"][0][0]
    figures["report"] = values["report"][0][0]
    return figures, failures


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def print_results(all_figures, arguments):
    print()
    print("Flat timing, worst slack and total negative slack (ns)")
    rows = []
    for figures in all_figures:
        rows.append([f"{figures['mode']}/{figures['corner']}",
                     slack_text(figures["setup_wns"]), f"{figures['setup_tns'] / 1000:.3f}",
                     int(figures["setup_violations"]),
                     slack_text(figures["hold_wns"]), f"{figures['hold_tns'] / 1000:.3f}",
                     int(figures["hold_violations"]),
                     int(figures["unannotated"]), figures["seconds"]])
    levels.print_table(["mode/corner", "setup WNS", "setup TNS", "fail", "hold WNS", "hold TNS",
                        "fail", "unannotated", "run s"], rows)

    print()
    print("Worst paths crossing a tile boundary (ns)")
    rows = []
    for figures in all_figures:
        for side in ["setup", "hold"]:
            for slack, start, end in figures["cross"][side][:arguments.crossing_paths]:
                rows.append([f"{figures['mode']}/{figures['corner']}", side,
                             f"{slack / 1000:+.3f}", start, end])
    levels.print_table(["mode/corner", "check", "slack", "startpoint", "endpoint"], rows)

    print()
    print("Each tile copy, worst slack inside and through its boundary (ns)")
    rows = []
    for tile in arguments.tiles:
        worst = [None, None, None, None]
        for figures in all_figures:
            for index, value in enumerate(figures["copies"].get(tile, [None] * 4)):
                if value is not None and (worst[index] is None or value < worst[index]):
                    worst[index] = value
        rows.append([tile] + [slack_text(value) for value in worst])
    levels.print_table(["copy", "setup inside", "setup boundary", "hold inside", "hold boundary"],
                       rows)
    print("(the worst over all modes and corners)")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Flat timing of mnr_quad with its eight tiles")
    parser.add_argument("--modes", nargs="+", default=levels.MODES, choices=levels.MODES)
    parser.add_argument("--corners", nargs="+", default=TIMING_CORNERS, choices=TIMING_CORNERS)
    parser.add_argument("--tile-odb", help="tile database (default: newest stage in build/)")
    parser.add_argument("--quad-odb", help="quadrant database (default: newest stage in build/)")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-spef")
    parser.add_argument("--quad-netlist")
    parser.add_argument("--quad-spef")
    parser.add_argument("--given-stage", default="given", help=argparse.SUPPRESS)
    parser.add_argument("--tile-signoff", help="sign-off output folder of the tile")
    parser.add_argument("--quad-signoff", help="sign-off output folder of the quadrant")
    parser.add_argument("--tile-views", help="folder of the tile's LEF and Liberty views")
    parser.add_argument("--sdc", help="one SDC for every mode in place of constraints/")
    parser.add_argument("--tiles", nargs="+", default=levels.TILE_INSTANCES)
    parser.add_argument("--ideal-clocks", action="store_true")
    parser.add_argument("--crossing-paths", type=int, default=2)
    parser.add_argument("--setup-guard-ps", type=float, default=5.0,
                        help="least setup slack at the slow corner (doc/specification.rst, 9.6)")
    parser.add_argument("--hold-guard-ps", type=float, default=5.0,
                        help="least hold slack at the fast corner (doc/specification.rst, 9.6)")
    parser.add_argument("--jobs", type=int, default=2, help="sessions run at once")
    parser.add_argument("--threads", type=int, default=4, help="threads in all")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default=str(levels.default_work("flat_timing")))
    parser.add_argument("--selftest", action="store_true")
    return parser.parse_args(argv)


def flat_timing(arguments):
    """Runs every session; returns the failures."""
    start = time.time()
    notes = []
    failures = []
    arguments.jobs = max(1, min(arguments.jobs, arguments.threads))
    threads = max(1, arguments.threads // arguments.jobs)

    inputs = {corner: session_inputs(arguments, corner, notes) for corner in arguments.corners}
    first = inputs[arguments.corners[0]]
    print(f"tile   {first['tile']['stage']:12s} {first['tile']['netlist']}")
    print(f"quad   {first['quad']['stage']:12s} {first['quad']['netlist']}")
    for corner in arguments.corners:
        print(f"SPEF   {corner:12s} {inputs[corner]['tile']['spef']}")
        print(f"       {'':12s} {inputs[corner]['quad']['spef']}")
    if not first["propagated"]:
        notes.append("clocks ideal: a level has no clock tree yet or --ideal-clocks was given "
                     "(ESTIMATE)")
    for note in notes:
        print(f"note: {note}")

    jobs = [(mode, corner) for corner in arguments.corners for mode in arguments.modes]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {job: pool.submit(run_session, job[0], job[1], inputs[job[1]], arguments, threads)
                   for job in jobs}
    all_figures = []
    for mode, corner in jobs:
        try:
            values = futures[(mode, corner)].result()
        except ScriptError as error:
            failures.append(f"{mode}/{corner}: {error}")
            continue
        figures, session_failures = parse_session(mode, corner, values,
                                                  {"setup": arguments.setup_guard_ps,
                                                   "hold": arguments.hold_guard_ps})
        all_figures.append(figures)
        failures.extend(session_failures)

    if all_figures:
        print_results(all_figures, arguments)
        print()
        for figures in all_figures:
            print(f"paths: {figures['report']}")
    print(f"run time {time.time() - start:.0f} s, sessions {arguments.jobs} at once with "
          f"{threads} threads each")
    return failures, notes


def verdict(failures, notes):
    estimated = any("ESTIMATE" in note for note in notes)
    suffix = " (estimate, see notes)" if estimated else ""
    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print(f"FLAT FAIL: {len(failures)} of the checks failed{suffix}")
        return 1
    print(f"FLAT PASS{suffix}")
    return 0


def selftest(arguments):
    """Each bad input must make the check fail, for the expected reason."""
    cases = [
        ("missing tile SPEF", "missing file",
         ["--tile-spef", str(SELFTEST_DIR / "absent.spef")]),
        ("tile SPEF without one net", "nets without parasitics",
         ["--tile-spef", str(SELFTEST_DIR / "tile_missing_net.spef")]),
        ("sign-off constraints without a port reference", "no port reference",
         ["--tile-spef", str(SELFTEST_DIR / "tile.spef"),
          "--quad-signoff", str(SELFTEST_DIR / "signoff_unreferenced")]),
        ("setup guard band beyond the slack", "guard band",
         ["--tile-spef", str(SELFTEST_DIR / "tile.spef"), "--setup-guard-ps", "1000000"]),
    ]
    common = ["--tile-netlist", str(SELFTEST_DIR / "tile.v"),
              "--quad-netlist", str(SELFTEST_DIR / "quad.v"),
              "--quad-spef", str(SELFTEST_DIR / "quad.spef"),
              "--sdc", str(SELFTEST_DIR / "quad.sdc"),
              "--quad-signoff", str(SELFTEST_DIR / "signoff"),
              "--modes", "functional", "--corners", "slow", "--jobs", "1", "--threads", "1",
              "--work", str(Path(arguments.work) / "selftest")]
    rejected = 0
    for name, reason, extra in cases:
        print(f"=== selftest case: {name}")
        case_arguments = parse_arguments(common + extra)
        try:
            failures, notes = flat_timing(case_arguments)
        except ScriptError as error:
            failures, notes = [str(error)], []
        status = verdict(failures, notes)
        if status and any(reason in failure for failure in failures):
            print(f"=== rejected as expected ({reason})")
            rejected += 1
        else:
            print(f"=== NOT rejected for '{reason}'")
    if rejected == len(cases):
        print(f"SELFTEST PASS: {rejected} of {len(cases)} bad inputs rejected")
        return 0
    print(f"SELFTEST FAIL: {rejected} of {len(cases)} bad inputs rejected")
    return 1


def main(argv=None):
    arguments = parse_arguments(argv if argv is not None else sys.argv[1:])
    if arguments.selftest:
        return selftest(arguments)
    try:
        failures, notes = flat_timing(arguments)
    except ScriptError as error:
        failures, notes = [str(error)], []
    return verdict(failures, notes)


if __name__ == "__main__":
    sys.exit(main())
