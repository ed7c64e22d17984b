#!/usr/bin/env python3
# ===========================================================================
# handoff_check.py   Timing from the hand-off folder alone
# ===========================================================================

import argparse
import json
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "levels"))
import levels  # noqa: E402
from levels import ScriptError  # noqa: E402
import integration  # noqa: E402

HERE = Path(__file__).resolve().parent
PROJECT = levels.PROJECT_DIR
CORNERS = integration.CORNERS
MODES = integration.MODES
LEVELS = list(integration.SOURCES)
SIGNOFF_CORNER = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOLERANCE_PS = 1.0
FIGURES = re.compile(r"^TIMING FIGURES setup_ps=(\S+) hold_ps=(\S+) setup_endpoints=(\d+) hold_endpoints=(\d+)$",
                     re.MULTILINE)


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
def constraints_file(out, level, mode, corner):
    path = out / level / f"{level}_{mode}_{corner}.sdc"
    return levels.require_file(path, f"{level} constraints of mode {mode} at {corner}")


def session_script(out, level, mode, corner, sdc, stem):
    """A session that names every file it reads, for an empty environment."""
    lines = []
    for library in integration.libraries(level, corner, out):
        levels.require_file(library, "Liberty")
        lines.append(f"read_liberty {{{library}}}")
    netlist = levels.require_file(out / level / f"{level}.v", f"{level} netlist")
    spef = levels.require_file(out / level / f"{level}_{corner}.spef", f"{level} SPEF")
    lines += [
        f"read_verilog {{{netlist}}}",
        f"link_design {level}",
        f"read_spef {{{spef}}}",
        f"read_sdc {{{sdc}}}",
        f"source {{{HERE / 'timing_figures.tcl'}}}",
        f"timing_figures {{{stem}.dump}} {{{stem}.endpoints}}",
        'puts "HANDOFF CHECK DONE"',
    ]
    path = Path(f"{stem}.tcl")
    path.write_text("\n".join(lines) + "\n")
    return path


def run_session(out, work, level, mode, corner, sdc_override=None):
    stem = work / f"{level}_{mode}_{corner}"
    sdc = sdc_override or constraints_file(out, level, mode, corner)
    script = session_script(out, level, mode, corner, sdc, stem)
    sta = levels.require_tool("sta")
    command = ["env", "-i", f"PATH={Path(sta).parent}:/usr/bin:/bin", f"HOME={work}",
               sta, "-no_splash", "-no_init", "-exit", str(script)]
    text, seconds = levels.run_tool(command, f"{stem}.log", timeout=3600, marker="HANDOFF CHECK DONE")
    unread = [line for line in text.splitlines()
              if re.match(r"^Warning", line) and str(sdc) in line]
    match = FIGURES.search(text)
    if not match:
        raise ScriptError(f"no TIMING FIGURES line in {stem}.log")
    figures = {
        "setup_ps": float(match.group(1)),
        "hold_ps": float(match.group(2)),
        "setup_endpoints": int(match.group(3)),
        "hold_endpoints": int(match.group(4)),
    }
    return figures, unread, seconds


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def endpoints(path):
    table = {}
    for line in levels.require_file(path, "endpoint list").read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise ScriptError(f"unparsed line in {path}: {line}")
        table[fields[0]] = (fields[1] != "-", fields[2] != "-")
    return table


def signoff_figures(signoff, level):
    path = levels.require_file(Path(signoff) / level / "report.json", f"{level} sign-off report")
    report = json.loads(path.read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ScriptError(f"no figures in {path}")
    return figures


def signoff_slack(figures, kind, mode, corner, level):
    for key in [f"{kind}_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns", f"{kind}_slack_{mode}_{corner}_ns"]:
        if key in figures:
            return float(figures[key]) * 1000.0
    return None


def compare(out, work, level, mode, corner, figures, unread, signoff, signoff_dir):
    recorded = out / "work" / "constraints" / f"{level}_{mode}_{corner}"
    stem = work / f"{level}_{mode}_{corner}"
    problems = []
    if unread:
        problems += [f"SDC line not read: {line}" for line in unread[:5]]

    effective = Path(signoff_dir) / level / "timing" / mode / SIGNOFF_CORNER[corner] / "effective.sdc"
    # write_sdc gives one command a line, and lists derates on library cells
    # in no fixed order, so the lines are compared as sorted sets.
    signed = sorted(levels.require_file(effective, "sign-off's constraints as read").read_text().splitlines())
    handed = sorted(levels.require_file(f"{stem}.dump", "hand-off dump").read_text().splitlines())
    if signed != handed:
        problems.append(f"constraints differ from sign-off's {effective.relative_to(Path(signoff_dir))}")

    reference = endpoints(f"{recorded}.endpoints")
    found = endpoints(f"{stem}.endpoints")
    untimed = [pin for pin, (setup, hold) in reference.items()
               if (setup and not found.get(pin, (False, False))[0])
               or (hold and not found.get(pin, (False, False))[1])]
    if untimed:
        problems.append(f"{len(untimed)} endpoints timed by the project's SDC are untimed, first {untimed[0]}")

    rows = []
    for kind in ["setup", "hold"]:
        expected = signoff_slack(signoff, kind, mode, corner, level)
        measured = figures[f"{kind}_ps"]
        if expected is None:
            problems.append(f"sign-off gives no {kind} slack for {mode} at {corner}")
            rows.append((kind, measured, None))
            continue
        if abs(measured - expected) > TOLERANCE_PS:
            problems.append(f"{kind} {measured:.2f} ps against sign-off's {expected:.2f} ps")
        rows.append((kind, measured, expected))
    return rows, len(reference), problems


def check(out, work, signoff_dir, jobs, only=None, sdc_override=None):
    work.mkdir(parents=True, exist_ok=True)
    tasks = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS
             if not only or (level, mode) == only]
    signoff = {level: signoff_figures(signoff_dir, level) for level in {task[0] for task in tasks}}
    for level, _, corner in tasks:
        integration.libraries(level, corner, out)
    results = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        running = {task: pool.submit(run_session, out, work, *task, sdc_override) for task in tasks}
        for task, future in running.items():
            results[task] = future.result()

    lines = []
    failures = 0
    lines.append(f"{'level':<9} {'mode':<11} {'corner':<8} {'setup ps':>9} {'sign-off':>9} "
                 f"{'hold ps':>9} {'sign-off':>9} {'endpoints':>9} {'of SDC':>7}  result")
    for task in tasks:
        level, mode, corner = task
        figures, unread, _ = results[task]
        rows, reference_count, problems = compare(out, work, level, mode, corner, figures, unread,
                                                  signoff[level], signoff_dir)
        values = {kind: (measured, expected) for kind, measured, expected in rows}
        shown = lambda value: "-" if value is None else f"{value:.2f}"  # noqa: E731
        lines.append(f"{level:<9} {mode:<11} {corner:<8} {shown(values['setup'][0]):>9} "
                     f"{shown(values['setup'][1]):>9} {shown(values['hold'][0]):>9} "
                     f"{shown(values['hold'][1]):>9} {figures['setup_endpoints']:>9} "
                     f"{reference_count:>7}  {'FAIL' if problems else 'PASS'}")
        for problem in problems:
            lines.append(f"    {problem}")
        failures += bool(problems)

    # Sign-off's count of timed endpoints is that of its slow corner summed
    # over the modes.
    for level in sorted({task[0] for task in tasks}):
        if only:
            break
        counted = sum(results[(level, mode, "slow")][0]["setup_endpoints"] for mode in MODES)
        expected = signoff[level].get("timed_endpoints")
        state = "PASS" if expected is not None and int(expected) == counted else "FAIL"
        lines.append(f"{level:<9} timed endpoints at the slow corner, all modes: {counted}, "
                     f"sign-off's timed_endpoints {expected}  {state}")
        failures += state == "FAIL"
    return lines, failures


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Timing from the hand-off folder alone")
    parser.add_argument("--handoff", default=str(levels.BUILD_DIR / "handoff"))
    parser.add_argument("--signoff", default=str(levels.BUILD_DIR / "signoff"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--selftest", action="store_true",
                        help="the quadrant's functional SDC with the flow's clk_core and clk_axi "
                             "hold exceptions added back must fail")
    arguments = parser.parse_args()
    out = Path(arguments.handoff).resolve()

    try:
        if arguments.selftest:
            work = out / "work" / "check_selftest"
            shutil.rmtree(work, ignore_errors=True)
            work.mkdir(parents=True)
            bad = work / "mnr_quad_functional.sdc"
            case = PROJECT / "tests" / "cases" / "handoff" / "flow_hold_false_path.sdc"
            bad.write_text(constraints_file(out, "mnr_quad", "functional", "slow").read_text()
                           + levels.require_file(case, "bad input").read_text())
            lines, failures = check(out, work, arguments.signoff, arguments.jobs,
                                    only=("mnr_quad", "functional"), sdc_override=bad)
            print("\n".join(lines))
            if failures == len(CORNERS):
                print("handoff_check selftest: PASS, the flow's hold exceptions fail the check at every corner")
                return 0
            print(f"handoff_check selftest: FAIL, {len(CORNERS) - failures} corners passed the bad input")
            return 1

        work = out / "work" / "check"
        shutil.rmtree(work, ignore_errors=True)
        lines, failures = check(out, work, arguments.signoff, arguments.jobs)
    except ScriptError as error:
        print(f"handoff_check: FAIL, {error}")
        return 1
    report = out / "work" / "handoff_check.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"handoff_check: FAIL, {failures} of {len(MODES) * len(CORNERS) * len(LEVELS)} sessions")
        return 1
    print(f"handoff_check: PASS, {len(MODES) * len(CORNERS) * len(LEVELS)} sessions within "
          f"{TOLERANCE_PS:.0f} ps of sign-off, every endpoint timed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
