#!/usr/bin/env python3
# ===========================================================================
# power_cycle.py   Four-state east power-off and power-on of the quadrant
# ===========================================================================

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
import netsim  # noqa: E402

CASE = "quad_workload"
SELFTEST_CASE = "power_cycle_selftest.txt"
CLAMP_CASE = "power_cycle_selftest_clamp.txt"
SCENARIOS = ("cycle", "withdrawn", "core_reset")
REPORTED = ("SCENARIO", "CASE", "JOIN", "RUN ", "EAST ", "VDD ", "RAIL", "MISMATCH", "ERROR", "cycle", "END")


def case_rows(steps):
    """Rows from reset to the end of the given number of steps, from the case's info file."""
    words = [line.strip() for line in netsim.cases_file(CASE + "_info.hex").read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    slots, rows, start = (int(word, 16) for word in words[:3])
    if slots != rtl_slots():
        raise netsim.SimError("%s_info.hex was made for %d slots, the RTL has %d: run model/gen_quad_cases.py"
                              % (CASE, slots, rtl_slots()))
    wanted = start + 2 + steps * slots + 4
    return min(wanted, rows)


def rtl_slots():
    text = (netsim.ROOT / "rtl" / "mnr_defines.vh").read_text()
    return int(re.search(r"`define\s+MNR_SLOTS\s+(\d+)", text).group(1))


# ===========================================================================
# Netlist with one clamp replaced by a wire
# ===========================================================================

def without_clamp(netlist, cell):
    """Copy of the quadrant netlist in which the named clamp cell is a wire
    from its VDD_SW input, written under the work folder."""
    name = cell if cell.startswith("\\") else "\\" + cell
    text = netlist.read_text()
    pattern = re.compile(r"^[ \t]*(\w+)[ \t]+%s\s+\(([^;]*)\);[ \t]*$" % re.escape(name), re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise netsim.SimError("%s holds %d cells named %s" % (netlist, len(found), name))
    match = found[0]
    if not match.group(1).startswith("AND2"):
        raise netsim.SimError("%s is a %s, not a clamp" % (name, match.group(1)))
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))}
    if "A" not in pins or "Y" not in pins:
        raise netsim.SimError("clamp %s lacks pin A or Y" % name)

    wire = " assign %s= %s;" % (netsim.verilog_name(pins["Y"]), netsim.verilog_name(pins["A"]))
    target = netsim.WORK / "netlists" / ("%s_without_%s.v" % (netlist.stem, re.sub(r"\W+", "_", cell).strip("_")))
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:match.start()] + wire + text[match.end():])
    netsim.note("self-test: %s replaced by %s in %s" % (name, wire.strip(), target))
    return target


# ===========================================================================
# Compile once, run each scenario
# ===========================================================================

def build(arguments, name, quad_netlist, tile_netlist, tile, open_clamps):
    quad = netsim.read_module(quad_netlist, "mnr_quad")
    folder = netsim.WORK / "runs" / name
    names = netsim.write_quad_refs(folder, quad, tile, vdd=True, east=True, clamps=open_clamps)
    sources = [HERE / "power_cycle_tb.v", netsim.CLUSTER_MODELS, quad_netlist, tile_netlist, netsim.ram_model(),
               netsim.cell_models()]
    image = folder / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "bench", "-I%s" % netsim.SCRIPTS, "-I%s" % folder]
    if open_clamps:
        command.append("-DOPEN_CLAMPS")
    command += [str(source) for source in sources]
    _, seconds = netsim.run(command, folder / "compile.log", arguments.timeout)
    netsim.note("%s: compiled %s in %.0f s" % (name, quad_netlist.name, seconds))
    return image, names


def simulate(arguments, image, scenario, plusargs):
    """One scenario. Returns its output, or the reason it could not run."""
    folder = image.parent / scenario
    plusargs = ["+case=%s" % (netsim.CASES / CASE), "+rows=%d" % arguments.rows, "+scenario=%s" % scenario] + plusargs
    try:
        output, seconds = netsim.run(["vvp", "-n", str(image)] + plusargs, folder / "run.log", arguments.timeout,
                                     cwd=folder)
    except netsim.SimError as error:
        return None, str(error)
    return output, "%s/%s: ran in %.0f s, log %s" % (image.parent.name, scenario, seconds, folder / "run.log")


def judge(label, output, reason, names):
    """Notes the run and returns (passed, unknown VDD flops, unknown while the rail was off)."""
    netsim.note("")
    netsim.note("----- %s -----" % label)
    if output is None:
        netsim.note("error: %s" % reason)
        return False, [], False
    netsim.note(reason)
    lines = output.splitlines()
    rail = [None, None]
    unknown = []
    for line in lines:
        match = re.match(r"VDD_X (\d+) cycle (\d+)", line)
        if match:
            unknown.append((int(match.group(2)), names["vdd"][int(match.group(1))]))
            continue
        match = re.match(r"RAIL (off|on) cycle (\d+)", line)
        if match:
            rail[match.group(1) == "on"] = int(match.group(2))
        if line.startswith(REPORTED):
            netsim.note(line)
    for cycle, flop in unknown[:12]:
        netsim.note("VDD flop unknown from cycle %d: %s" % (cycle, flop))
    if len(unknown) > 12:
        netsim.note("... %d VDD flops went unknown" % len(unknown))

    never = [names["vdd"][int(line.split()[1])] for line in lines if line.startswith("VDD_NEVER ")]
    if never:
        groups = {}
        for name in never:
            stem = re.sub(r"\[\d+\]", "[*]", name.lstrip("\\").split("$")[0])
            groups[stem] = groups.get(stem, 0) + 1
        netsim.note("VDD flops never known after the first load (%d):" % len(never))
        for stem, count in sorted(groups.items()):
            netsim.note("    %-60s %d" % (stem, count))

    off, on = rail
    rail_off = off is not None and (
        any(cycle >= off and (on is None or cycle < on) for cycle, _ in unknown)
        or any(re.match(r"ERROR cycle \d+: rail off:", line) for line in lines))
    ended = any(line.startswith("END errors=0") for line in lines)
    passed = ended and not unknown and not any(line.startswith(("ERROR", "MISMATCH")) for line in lines)
    netsim.note("%s: run %s" % (label, "passed" if passed else "failed"))
    return passed, unknown, rail_off


def parallel(arguments, work):
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        return list(pool.map(lambda item: item[0](*item[1:]), work))


def netlists(arguments):
    tile_netlist = netsim.export_netlist("mnr_tile", arguments.tile_stage)
    quad_netlist = netsim.export_netlist("mnr_quad", arguments.quad_stage)
    netsim.note("netlists: %s, %s" % (quad_netlist, tile_netlist))
    for suffix in ("_info.hex", "_image.hex", "_stim.hex", "_expect.hex"):
        netsim.cases_file(CASE + suffix)
    arguments.rows = case_rows(arguments.steps)
    netsim.need_tool("iverilog")
    netsim.need_tool("vvp")
    return quad_netlist, tile_netlist, netsim.read_module(tile_netlist, "mnr_tile")


def check(arguments):
    quad_netlist, tile_netlist, tile = netlists(arguments)
    image, names = build(arguments, "power_cycle", quad_netlist, tile_netlist, tile, True)
    results = parallel(arguments, [(simulate, arguments, image, scenario, []) for scenario in arguments.scenario])
    verdicts = [judge(scenario, output, reason, names)[0]
                for scenario, (output, reason) in zip(arguments.scenario, results)]
    netsim.note("")
    for scenario, passed in zip(arguments.scenario, verdicts):
        netsim.note("%-12s %s" % (scenario, "pass" if passed else "FAIL"))
    return all(verdicts)


def selftest(arguments):
    if "open_clamps" not in netsim.case_settings(SELFTEST_CASE):
        raise netsim.SimError("self-test: %s names no fault" % SELFTEST_CASE)
    cell = netsim.case_settings(CLAMP_CASE).get("remove_clamp")
    if not cell:
        raise netsim.SimError("self-test: %s names no clamp" % CLAMP_CASE)
    quad_netlist, tile_netlist, tile = netlists(arguments)
    stripped = without_clamp(quad_netlist, cell)

    builds = parallel(arguments, [
        (build, arguments, "power_cycle_selftest", quad_netlist, tile_netlist, tile, True),
        (build, arguments, "power_cycle_selftest_clamp", stripped, tile_netlist, tile, False)])
    faults = [("clamps held open while the rail is off", ["+open_clamps", "+stop_after_off"]),
              ("clamp %s removed" % cell, ["+stop_after_off"])]
    results = parallel(arguments, [(simulate, arguments, image, "cycle", plusargs)
                                   for (image, _), (_, plusargs) in zip(builds, faults)])

    caught = []
    for (what, _), (_, names), (output, reason) in zip(faults, builds, results):
        passed, _, rail_off = judge("self-test, " + what, output, reason, names)
        caught.append(output is not None and not passed and rail_off)
        netsim.note("self-test, %s: %s" % (what, "unknown reached VDD logic while the rail was off, as expected"
                                           if caught[-1] else "the fault was not seen"))
    return all(caught)


def main():
    parser = argparse.ArgumentParser(description="Four-state east power-off and power-on of the quadrant")
    parser.add_argument("--stage", help="both netlists; " + netsim.STAGE_HELP)
    parser.add_argument("--tile-stage", default="final", help=netsim.STAGE_HELP)
    parser.add_argument("--quad-stage", default="final", help=netsim.STAGE_HELP)
    parser.add_argument("--steps", type=int, default=2, help="schedule steps compared in each run")
    parser.add_argument("--scenario", action="append", choices=SCENARIOS,
                        help="scenario to run, repeatable (default: all)")
    parser.add_argument("--jobs", type=int, default=3, choices=range(1, 5), help="simulations at once (default 3)")
    parser.add_argument("--work", help="folder for netlists, models and runs (default %s)" % netsim.WORK)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--selftest", action="store_true", help="expect the bad cases from tests/cases to fail")
    arguments = parser.parse_args()
    if arguments.stage:
        arguments.tile_stage = arguments.quad_stage = arguments.stage
    if not arguments.scenario:
        arguments.scenario = list(SCENARIOS)
    if arguments.work:
        netsim.WORK = Path(arguments.work).resolve()

    try:
        ok = selftest(arguments) if arguments.selftest else check(arguments)
    except netsim.SimError as error:
        netsim.note("error: %s" % error)
        ok = False
    except Exception as error:  # noqa: BLE001
        netsim.note("error: %s: %s" % (type(error).__name__, error))
        ok = False
    netsim.finish(ok, "POWER_CYCLE SELFTEST" if arguments.selftest else "POWER_CYCLE")


if __name__ == "__main__":
    main()
