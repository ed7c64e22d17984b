#!/usr/bin/env python3
# ===========================================================================
# boundary_compare.py   Tile boundary paths, views against flat timing
# ===========================================================================

import argparse
import copy
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "levels"))
sys.path.insert(0, str(HERE))
import levels  # noqa: E402
from levels import ScriptError  # noqa: E402
import flat_timing  # noqa: E402

SESSION = HERE / "boundary_session.tcl"
SHIFT_CASES = sorted(flat_timing.SELFTEST_DIR.glob("view_shift*.txt"))
CHECKS = ["setup", "hold"]
SUPPLY_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*\n(?:(?!\s*END).*\n)*?\s*USE\s+(?:POWER|GROUND)\s*;",
                        re.MULTILINE)

# Largest difference between the view's and the flat slack of a path, in
# ps, either way (doc/specification.rst, section 9.5).
TOLERANCE_PS = 5.0


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
def read_records(path, kind):
    """Tab-separated records of a session's results, by key."""
    path = levels.require_file(path, f"{kind} session results")
    records = {}
    for line in path.read_text().splitlines():
        if line:
            fields = line.split("\t")
            records.setdefault(fields[0], []).append(fields[1:])
    if "done" not in records:
        raise ScriptError(f"unparsed output: {path} has no end line")
    for key in ["unlinked", "unannotated"]:
        if key not in records:
            raise ScriptError(f"unparsed output: {path} lacks {key}")
    return records


def run_session(kind, mode, corner, inputs, arguments, threads, queries=None):
    out = Path(arguments.work) / "sessions" / f"{mode}_{corner}" / kind
    out.mkdir(parents=True, exist_ok=True)
    results = out / "results.tsv"
    if results.exists():
        results.unlink()
    env = {
        "BOUNDARY_KIND": kind,
        "BOUNDARY_LIBS": " ".join(str(path) for path in inputs["libraries"]),
        "BOUNDARY_QUAD_NETLIST": inputs["quad"]["netlist"],
        "BOUNDARY_QUAD_SPEF": inputs["quad"]["spef"],
        "BOUNDARY_SDC": flat_timing.sdc_of(mode, arguments),
        "BOUNDARY_PROPAGATED": int(inputs["propagated"]),
        "BOUNDARY_TILES": " ".join(arguments.tiles),
        "BOUNDARY_PATHS": arguments.paths,
        "BOUNDARY_SUPPLIES": " ".join(inputs["supplies"]),
        "BOUNDARY_RESULTS": results,
        "BOUNDARY_REPORT": out / "paths.rpt",
        "SIGNOFF_MODE": mode,
        "PROJECT_DIR": levels.PROJECT_DIR,
    }
    # Tile by view or by netlist
    if kind == "view":
        env["BOUNDARY_TILE_VIEW"] = levels.tile_view(corner, arguments.tile_views)
    else:
        query_file = out / "queries.tsv"
        query_file.write_text("".join("\t".join(query) + "\n" for query in queries))
        env["BOUNDARY_TILE_NETLIST"] = inputs["tile"]["netlist"]
        env["BOUNDARY_TILE_SPEF"] = inputs["tile"]["spef"]
        env["BOUNDARY_QUERIES"] = query_file
    # Port budgets as at sign-off
    references = flat_timing.port_references(mode, corner, inputs["quad"], arguments)
    if references:
        env["MNR_PORT_REFERENCE"] = " ".join(f"{clock} {{{pin}}}" for clock, pin in
                                             sorted(references.items()))
    _, seconds = levels.run_tool(levels.sta_command(SESSION, threads), out / "sta.log", env=env,
                                 timeout=arguments.timeout, marker="BOUNDARY SESSION DONE")

    # Black boxes and missing parasitics
    records = read_records(results, kind)
    for key, what in [("unlinked", "cells without a library or module"),
                      ("unannotated", "nets without parasitics")]:
        entry = records[key][0]
        if levels.number(entry[0], f"{kind} {key}"):
            raise ScriptError(f"{kind} session: {entry[0]} {what} ({' '.join(entry[1:4])})")
    return records, seconds


def tile_supplies(corner, views_dir):
    """Supply pins of the tile's abstract, which its views list as pins."""
    lef = levels.require_file(levels.tile_view(corner, views_dir).parent / "mnr_tile.lef",
                              "tile abstract")
    supplies = sorted(set(SUPPLY_PIN.findall(lef.read_text())))
    if not supplies:
        raise ScriptError(f"no supply pin in {lef}")
    return supplies


def figures(entry, what):
    """Slack, uncertainty, start and end of a path record."""
    if len(entry) < 4:
        raise ScriptError(f"unparsed output: {what} reads {entry}")
    return {"slack": levels.number(entry[0], f"{what} slack"),
            "uncertainty": levels.number(entry[1], f"{what} uncertainty"),
            "start": entry[2], "end": entry[3]}


def pin_groups(records, kind, tiles):
    """{tile: {group: [pin]}} of a session, in the tile's port order."""
    groups = {tile: {} for tile in tiles}
    for entry in records.get("group", []):
        if len(entry) < 3 or entry[0] not in groups or entry[1] in groups[entry[0]]:
            raise ScriptError(f"unparsed output: {kind} group {entry}")
        groups[entry[0]][entry[1]] = entry[2:]
    for tile in tiles:
        if not groups[tile]:
            raise ScriptError(f"{kind} session: no data pin on {tile}")
    return groups


def view_path(entry, what, arguments):
    path = figures(entry[:4], what)
    path["crossed"] = entry[4:]
    if not path["crossed"]:
        raise ScriptError(f"unparsed output: {what} crosses no tile pin")
    path["inside_start"] = in_tile(path["start"], arguments.tiles)
    path["inside_end"] = in_tile(path["end"], arguments.tiles)
    return path


def counted(records, key, check):
    entries = [entry for entry in records.get(key, []) if entry[:1] == [check]]
    if len(entries) != 1:
        raise ScriptError(f"unparsed output: view session has no {key} count for {check}")
    return int(levels.number(entries[0][1], f"{key} count"))


def view_paths(records, groups, arguments):
    """{check: [path]} of the view session, the worst first and then the
    worst of each pin group. A path chosen twice is kept once, with both
    reasons; a group without a path keeps its pins for the flat search."""
    paths = {}
    for check in CHECKS:
        chosen = {}
        found = [entry for entry in records.get("path", []) if entry[0] == check]
        if len(found) != counted(records, "paths", check):
            raise ScriptError(f"unparsed output: view session lists {len(found)} {check} paths "
                              f"of {counted(records, 'paths', check)}")
        if not found:
            raise ScriptError(f"view session: no {check} path through a tile data pin")
        for entry in found:
            path = view_path(entry[2:], f"view {check} path {entry[1]}", arguments)
            path["reasons"] = [f"worst {entry[1]}"]
            chosen[(path["start"], path["end"], tuple(path["crossed"]))] = path

        # Worst of each pin group
        found = [entry for entry in records.get("group_path", []) if entry[0] == check]
        expected = sum(len(groups[tile]) for tile in arguments.tiles)
        if counted(records, "group_paths", check) != expected or len(found) != expected:
            raise ScriptError(f"unparsed output: view session lists {len(found)} {check} group "
                              f"paths of {expected} groups")
        empty = []
        seen = set()
        for entry in found:
            if len(entry) < 4 or entry[2] not in groups.get(entry[1], {}) or \
                    (entry[1], entry[2]) in seen:
                raise ScriptError(f"unparsed output: view {check} group path {entry[:3]}")
            tile, group = entry[1], entry[2]
            seen.add((tile, group))
            reason = f"group {group} of tile {tile}"
            if entry[3:] == ["none"]:
                empty.append({"tile": tile, "group": group, "pins": groups[tile][group],
                              "reasons": [reason]})
                continue
            path = view_path(entry[3:], f"view {check} {reason}", arguments)
            key = (path["start"], path["end"], tuple(path["crossed"]))
            if key in chosen:
                chosen[key]["reasons"].append(reason)
            else:
                path["reasons"] = [reason]
                chosen[key] = path
        paths[check] = list(chosen.values()) + empty
    return paths


def in_tile(pin, tiles):
    return pin.split("/", 1)[0] in tiles


def queries(paths):
    """The flat session's searches. A path is matched by check, from, to
    and tile pins, where a side inside a tile is matched by the tile pin
    alone. A group without a path by view is searched through any pin."""
    lines = []
    for check in CHECKS:
        for index, path in enumerate(paths[check], 1):
            if "pins" in path:
                lines.append(["group", check, str(index)] + path["pins"])
                continue
            start = "-" if path["inside_start"] else path["start"]
            end = "-" if path["inside_end"] else path["end"]
            lines.append(["path", check, str(index), start, end] + path["crossed"])
    return lines


def group_failures(mode, corner, view_groups, flat_groups, tiles):
    """Pin groups that the view and the netlist do not share."""
    failures = []
    for tile in tiles:
        view, flat = view_groups[tile], flat_groups[tile]
        for group in sorted(view.keys() | flat.keys()):
            if group not in flat:
                failures.append(f"{mode}/{corner} {tile}: pin group {group} by view only")
            elif group not in view:
                failures.append(f"{mode}/{corner} {tile}: pin group {group} by netlist only")
            elif sorted(view[group]) != sorted(flat[group]):
                failures.append(f"{mode}/{corner} {tile}: pin group {group} has {len(view[group])} "
                                f"pins by view and {len(flat[group])} by netlist")
    return failures


def flat_matches(records, paths):
    matches = {}
    for entry in records.get("match", []):
        if len(entry) < 3:
            raise ScriptError(f"unparsed output: flat match {entry}")
        check, index = entry[0], int(levels.number(entry[1], "match index"))
        matches[(check, index)] = None if entry[2:] == ["none"] else \
            figures(entry[2:], f"flat {check} path {index}")
    expected = sum(len(paths[check]) for check in CHECKS)
    if len(matches) != expected:
        raise ScriptError(f"unparsed output: flat session answered {len(matches)} of {expected} "
                          f"paths")
    drivers = []
    for entry in records.get("driver", []):
        if len(entry) != 4:
            raise ScriptError(f"unparsed output: flat driver {entry}")
        drivers.append(f"{entry[0]} {entry[1]}: {entry[2]} taken at its driver {entry[3]}")
    return matches, drivers


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def compare(mode, corner, paths, matches):
    """Table rows and the failures of one mode and corner. A path's extra
    uncertainty is what the view's check carries beyond the flat one's."""
    rows = []
    failures = []
    extras = set()
    for check in CHECKS:
        for index, path in enumerate(paths[check], 1):
            reasons = ", ".join(path["reasons"])
            match = matches[(check, index)]

            # Group without a path by view
            if "pins" in path:
                pins = f"{path['tile']}/{path['group']}"
                if match is None:
                    rows.append([check, index, reasons, pins, "-", "none", "none", "-", "-", "-",
                                 "no path"])
                    continue
                rows.append([check, index, reasons, pins, "-", "none", f"{match['slack']:+.2f}",
                             "-", "-", "-", "FAIL"])
                failures.append(f"{mode}/{corner} {check} {index}: no path through {pins} by view, "
                                f"flat {match['slack']:+.2f} ps from {match['start']} to "
                                f"{match['end']}")
                continue

            # Quadrant side
            pins = " > ".join(path["crossed"])
            if not path["inside_start"]:
                quad_side = f"from {path['start']}"
            elif not path["inside_end"]:
                quad_side = f"to {path['end']}"
            else:
                quad_side = "tile to tile"
            chosen = f"{pins}, {quad_side}; chosen as {reasons}"
            if match is None:
                rows.append([check, index, reasons, pins, quad_side, f"{path['slack']:+.2f}",
                             "none", "-", "-", "-", "FAIL"])
                failures.append(f"{mode}/{corner} {check} {index}: not found flat ({chosen})")
                continue

            # Raw and judged differences
            raw = path["slack"] - match["slack"]
            extra = path["uncertainty"] - match["uncertainty"]
            if extra and not path["inside_end"]:
                failures.append(f"{mode}/{corner} {check} {index}: uncertainty differs by "
                                f"{extra:+.2f} ps on a path ending outside the tiles ({chosen})")
            if path["inside_end"]:
                extras.add((check, path["uncertainty"], match["uncertainty"]))
            adjusted = raw + extra
            result = "PASS" if abs(adjusted) <= TOLERANCE_PS else "FAIL"
            if result == "FAIL":
                failures.append(f"{mode}/{corner} {check} {index}: view {path['slack']:+.2f} ps, "
                                f"flat {match['slack']:+.2f} ps, difference {adjusted:+.2f} ps "
                                f"beyond {TOLERANCE_PS:.0f} ps ({chosen})")
            elif abs(raw) > TOLERANCE_PS:
                result = "PASS*"
            rows.append([check, index, reasons, pins, quad_side, f"{path['slack']:+.2f}",
                         f"{match['slack']:+.2f}", f"{raw:+.2f}", f"{extra:+.2f}",
                         f"{adjusted:+.2f}", result])
    return rows, failures, extras


def one_job(mode, corner, inputs, arguments, threads):
    view_records, view_seconds = run_session("view", mode, corner, inputs, arguments, threads)
    view_groups = pin_groups(view_records, "view", arguments.tiles)
    paths = view_paths(view_records, view_groups, arguments)
    flat_records, flat_seconds = run_session("flat", mode, corner, inputs, arguments, threads,
                                             queries(paths))
    flat_groups = pin_groups(flat_records, "flat", arguments.tiles)
    matches, drivers = flat_matches(flat_records, paths)
    rows, failures, extras = compare(mode, corner, paths, matches)
    failures = group_failures(mode, corner, view_groups, flat_groups, arguments.tiles) + failures
    groups = sum(len(view_groups[tile]) for tile in arguments.tiles)
    return {"rows": rows, "failures": failures, "extras": extras, "drivers": drivers,
            "worst": arguments.paths, "groups": groups, "seconds": view_seconds + flat_seconds}


def write_tables(jobs, outcomes, out):
    headers = ["check", "#", "chosen as", "tile pins", "quadrant side", "view ps", "flat ps",
               "raw ps", "extra ps", "judged ps", "result"]
    for mode, corner in jobs:
        outcome = outcomes.get((mode, corner))
        print(file=out)
        print(f"{mode}/{corner}, slack through the tile pins, by view and flat", file=out)
        if isinstance(outcome, str):
            print(f"  not compared: {outcome}", file=out)
            continue
        levels.print_table(headers, outcome["rows"], out=out)
        results = [row[-1] for row in outcome["rows"]]
        print(f"  {len(results) - results.count('no path')} paths compared, the {outcome['worst']} "
              f"worst of each check and the worst through each of {outcome['groups']} pin groups "
              f"of the tiles", file=out)
        print(f"  {results.count('no path')} group checks without a constrained path, by view "
              f"and flat", file=out)
        for check, view_uncertainty, flat_uncertainty in sorted(outcome["extras"]):
            print(f"  {check} uncertainty at the capturing tile: view {view_uncertainty:.2f} ps, "
                  f"flat {flat_uncertainty:.2f} ps", file=out)
        for driver in outcome["drivers"]:
            print(f"  flat {driver}", file=out)
        print(f"  sessions {outcome['seconds']:.0f} s", file=out)
    print(file=out)
    print(f"extra: uncertainty of the view's check beyond the flat one's, taken out of the view "
          f"slack; judged = raw + extra, within {TOLERANCE_PS:.0f} ps either way; PASS* = the raw "
          f"difference alone is beyond it", file=out)
    print("no path: the pin group carries no constrained path of the check in the mode, by view "
          "and flat", file=out)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Tile boundary paths of mnr_quad, by the tile "
                                                 "views and flat")
    parser.add_argument("--modes", nargs="+", default=levels.MODES, choices=levels.MODES)
    parser.add_argument("--corners", nargs="+", default=flat_timing.TIMING_CORNERS,
                        choices=flat_timing.TIMING_CORNERS)
    parser.add_argument("--tile-odb", help="tile database (default: newest stage in build/)")
    parser.add_argument("--quad-odb", help="quadrant database (default: newest stage in build/)")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-spef")
    parser.add_argument("--quad-netlist")
    parser.add_argument("--quad-spef")
    parser.add_argument("--tile-signoff", help="sign-off output folder of the tile")
    parser.add_argument("--quad-signoff", help="sign-off output folder of the quadrant")
    parser.add_argument("--tile-views", help="folder of the tile's Liberty views")
    parser.add_argument("--sdc", help="one SDC for every mode in place of constraints/")
    parser.add_argument("--tiles", nargs="+", default=levels.TILE_INSTANCES)
    parser.add_argument("--ideal-clocks", action="store_true")
    parser.add_argument("--paths", type=int, default=10, help="worst paths of each check")
    parser.add_argument("--jobs", type=int, default=2, help="modes and corners run at once")
    parser.add_argument("--threads", type=int, default=4, help="threads in all")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default=str(levels.default_work("flat_timing") / "boundary"))
    parser.add_argument("--selftest", action="store_true")
    return parser.parse_args(argv)


def boundary_compare(arguments):
    """Runs every mode and corner; returns the failures."""
    start = time.time()
    notes = []
    failures = []
    arguments.jobs = max(1, min(arguments.jobs, arguments.threads))
    threads = max(1, arguments.threads // arguments.jobs)

    inputs = {corner: flat_timing.session_inputs(arguments, corner, notes)
              for corner in arguments.corners}
    for corner in arguments.corners:
        inputs[corner]["supplies"] = tile_supplies(corner, arguments.tile_views)
    first = inputs[arguments.corners[0]]
    print(f"tile   {first['tile']['stage']:12s} {first['tile']['netlist']}")
    print(f"quad   {first['quad']['stage']:12s} {first['quad']['netlist']}")
    print(f"supply {'':12s} {' '.join(first['supplies'])}, left out of the pin groups")
    for corner in arguments.corners:
        print(f"view   {corner:12s} {levels.tile_view(corner, arguments.tile_views)}")
        print(f"SPEF   {corner:12s} {inputs[corner]['tile']['spef']}")
        print(f"       {'':12s} {inputs[corner]['quad']['spef']}")
    if not first["propagated"]:
        notes.append("clocks ideal: a level has no clock tree yet or --ideal-clocks was given "
                     "(ESTIMATE)")
    for note in notes:
        print(f"note: {note}")

    # View, then flat, for each mode and corner
    jobs = [(mode, corner) for corner in arguments.corners for mode in arguments.modes]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {job: pool.submit(one_job, job[0], job[1], inputs[job[1]], arguments, threads)
                   for job in jobs}
    outcomes = {}
    for job in jobs:
        try:
            outcomes[job] = futures[job].result()
            failures.extend(outcomes[job]["failures"])
        except ScriptError as error:
            outcomes[job] = str(error)
            failures.append(f"{job[0]}/{job[1]}: {error}")

    # Tables
    table = Path(arguments.work) / "boundary_compare.txt"
    with open(table, "w") as out:
        write_tables(jobs, outcomes, out)
    write_tables(jobs, outcomes, sys.stdout)
    print(f"table: {table}")
    print(f"run time {time.time() - start:.0f} s, {arguments.jobs} at once with {threads} "
          f"threads each")
    return failures, notes


def verdict(failures, notes):
    estimated = any("ESTIMATE" in note for note in notes)
    suffix = " (estimate, see notes)" if estimated else ""
    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print(f"BOUNDARY FAIL: {len(failures)} of the checks failed{suffix}")
        return 1
    print(f"BOUNDARY PASS: every path within {TOLERANCE_PS:.0f} ps of flat timing{suffix}")
    return 0


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def read_shift_case(path):
    case = {}
    for line in levels.require_file(path, "self-test case").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, value = line.partition(" ")
            case[key] = value.strip()
    for key in ["mode", "corner", "pins", "arc", "shift_ps"]:
        if key not in case:
            raise ScriptError(f"unparsed line: {path} has no {key}")
    case["shift_ps"] = levels.number(case["shift_ps"], "shift_ps")
    return case


TABLE_GROUPS = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}


def name_matches(name, pattern):
    """A pin name against a pattern with * and ? only, brackets as written."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def shift_view(source, target, pins, arc, shift):
    """A copy of a Liberty view with the tables of one kind of arc on the
    matching pins moved by shift; returns the number of arcs moved."""
    output = []
    pin = None
    depth = 0
    timing_start = timing_depth = None
    moved = 0
    for line in source.read_text().splitlines():
        match = re.match(r'^\s*pin \("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        if timing_start is None and re.match(r"^\s*timing \(\)\s*\{", line):
            timing_start, timing_depth = len(output), depth
        output.append(line)
        depth += line.count("{") - line.count("}")
        if timing_start is not None and depth == timing_depth:
            block = output[timing_start:]
            kinds = re.findall(r"timing_type : (\w+)", "\n".join(block))
            if kinds == [arc] and pin and name_matches(pin, pins):
                output[timing_start:] = shifted_block(block, shift)
                moved += 1
            timing_start = None
    if not moved:
        raise ScriptError(f"self-test: no {arc} arc on pins {pins} in {source}")
    target.write_text("\n".join(output) + "\n")
    return moved


def shifted_block(block, shift):
    result = []
    group = None
    in_values = False
    for line in block:
        match = re.match(r"^\s*(\w+)\s*\(\w*\)\s*\{", line)
        if match:
            group = match.group(1)
        if "values (" in line:
            in_values = True
        if in_values and group in TABLE_GROUPS:
            line = re.sub(r'"([^"]*)"', lambda found: '"' + ", ".join(
                f"{float(value) + shift:.4f}" for value in found.group(1).split(",")) + '"', line)
        if in_values and ");" in line:
            in_values = False
        result.append(line)
    return result


def selftest(arguments):
    """Every case must pass on its own; the verdict lists each."""
    if not SHIFT_CASES:
        print("SELFTEST FAIL: no view_shift case in tests/cases/flat_timing")
        return 1
    results = []
    for path in SHIFT_CASES:
        print(f"=== selftest case {path.name}")
        try:
            results.append((path.name, selftest_case(path, copy.copy(arguments))))
        except ScriptError as error:
            print(f"SELFTEST FAIL: {path.name}: {error}")
            results.append((path.name, 1))
    failed = [name for name, status in results if status]
    if failed:
        print(f"SELFTEST FAIL: {len(failed)} of {len(results)} cases failed ({', '.join(failed)})")
        return 1
    print(f"SELFTEST PASS: {len(results)} of {len(results)} cases")
    return 0


def selftest_case(path, arguments):
    """A tile view with arcs shifted beyond the tolerance must fail the check."""
    case = read_shift_case(path)
    work = Path(arguments.work) / "selftest" / path.stem
    shutil.rmtree(work, ignore_errors=True)
    views = work / "views"
    views.mkdir(parents=True)
    source = levels.tile_view(case["corner"], arguments.tile_views)
    moved = shift_view(source, views / source.name, case["pins"], case["arc"], case["shift_ps"])
    abstract = levels.require_file(source.parent / "mnr_tile.lef", "tile abstract")
    shutil.copy(abstract, views / abstract.name)
    print(f"=== selftest: {moved} {case['arc']} arcs on {case['pins']} moved by "
          f"{case['shift_ps']:+.1f} ps in {views / source.name}")

    # The unshifted view first: a miss of the design itself is no failure of
    # the self-test, as long as the shifted view shows it alike.
    arguments.modes = [case["mode"]]
    arguments.corners = [case["corner"]]
    arguments.work = str(work / "baseline")
    try:
        baseline, _ = boundary_compare(arguments)
    except ScriptError as error:
        print(f"case FAIL: the unshifted view did not run: {error}")
        return 1

    # Run on the shifted view
    arguments.tile_views = str(views)
    arguments.work = str(work)
    try:
        failures, notes = boundary_compare(arguments)
    except ScriptError as error:
        failures, notes = [str(error)], []
    status = verdict(failures, notes)

    # Failures through the shifted pins, and no others beyond the baseline's.
    # A path that the unshifted view fails already proves nothing either way,
    # since the group paths bring such paths into the comparison.
    known = {path_identity(failure) for failure in baseline}
    shifted = [failure for failure in failures if "beyond" in failure
               and path_identity(failure) not in known and any(
                   name_matches(pin.split("/", 1)[-1], case["pins"])
                   for pin in re.findall(r"u_tile_\w+/[^ ,)>]+", failure))]
    others = [failure for failure in failures
              if failure not in shifted and path_identity(failure) not in known]
    by_group = [failure for failure in shifted if "; chosen as worst" not in failure]
    if baseline:
        print(f"=== selftest: {len(baseline)} failures of the unshifted view, not counted")
    if status and shifted and not others:
        print(f"case PASS: the shifted view fails on {len(shifted)} paths through "
              f"{case['pins']} that the unshifted view passes ({len(by_group)} of them chosen as "
              f"a pin group's worst alone) and on nothing else")
        return 0
    print(f"case FAIL: {len(shifted)} failures through the shifted pins, {len(others)} others")
    return 1


def path_identity(failure):
    """Check, tile pins and quadrant side of a failed path, which stay when
    the view's figures and the path's rank move. Other failures are taken
    as written, without their row number."""
    match = re.match(r"^(\S+ (?:setup|hold)) \d+: .*\(([^;()]+)(?:; chosen as [^()]*)?\)$",
                     failure)
    if match:
        return f"{match.group(1)}: {match.group(2)}"
    return re.sub(r"\b(setup|hold) \d+:", r"\1:", failure)


def main(argv=None):
    arguments = parse_arguments(argv if argv is not None else sys.argv[1:])
    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    if arguments.selftest:
        try:
            return selftest(arguments)
        except ScriptError as error:
            print(f"SELFTEST FAIL: {error}")
            return 1
    try:
        failures, notes = boundary_compare(arguments)
    except ScriptError as error:
        failures, notes = [str(error)], []
    return verdict(failures, notes)


if __name__ == "__main__":
    sys.exit(main())
