#!/usr/bin/env python3
# ===========================================================================
# views_check.py   Hand-off timing views against their netlists
# ===========================================================================

import argparse
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "levels"))
import levels  # noqa: E402
from levels import ScriptError  # noqa: E402
import integration  # noqa: E402
from handoff_check import constraints_file  # noqa: E402

HERE = Path(__file__).resolve().parent
PROJECT = levels.PROJECT_DIR
CORNERS = integration.CORNERS
LEVELS = list(integration.SOURCES)

# Largest difference between a view and its netlist, in ps, at any port
# (doc/specification.rst, section 9.4).
TOLERANCE_PS = 5.0

# The AXI ports of the quadrant are timed in the view against clk_core,
# with these exceptions of doc/integration.rst, section 9 (U_QUAD is the
# quadrant's instance). The die's AXI clock is a virtual clock here.
AXI_CONSTRAINTS = """
create_clock -name clk_axi -period 1886 -waveform {0 943}
set_multicycle_path -setup -end 2 -from [get_clocks clk_axi] -through [get_pins -filter "direction == input" U_QUAD/s_axi_*] -to [get_clocks clk_core]
set_multicycle_path -hold -end 1 -from [get_clocks clk_axi] -through [get_pins -filter "direction == input" U_QUAD/s_axi_*] -to [get_clocks clk_core]
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -through [get_pins -filter "direction == output" U_QUAD/s_axi_*] -to [get_clocks clk_axi]
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -through [get_pins -filter "direction == output" U_QUAD/s_axi_*] -to [get_clocks clk_axi]
"""
VIEW_INSTANCE = "u_view"

# Points at which each view is checked (drivers of the data inputs and of
# clk_core, and the load of every output in fF): the hand-off's own, the
# quadrant's clock leaf with other data drivers and loads, and a weak one.
# Data drivers and loads are off the views' characterization grid.
DRIVE_POINTS = {
    "handoff": None,
    "leaf": ("BUFx4f_ASAP7_75t_R", "BUFx4f_ASAP7_75t_L", 6),
    "weak": ("HB1xp67_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R", 24),
}

# Ports left out of the comparison, with the reason
LEFT_OUT = {
    "clk_core": "the clock",
    "scan_en": "held at a constant in every signed-off mode",
    "bypass_north": "tied to a constant by the quadrant",
    "bypass_south": "tied to a constant by the quadrant",
    "rst_core_n": "bounded from the pin by set_max_delay, which a view's check arc cannot carry",
    "rst_axi_n": "bounded from the pin by set_max_delay, which a view's check arc cannot carry",
    "power_off_request": "bounded from the pin by set_max_delay, which a view's check arc cannot carry",
    "power_good": "bounded from the pin by set_max_delay, which a view's check arc cannot carry",
    "power_off_ack": "bounded to the pin by set_max_delay, which a view's arc cannot carry",
}
# The slave ignores address bits 1 and 0, so the view has no arc for them.
UNREAD = {"s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"}
HELD = set(LEFT_OUT)


# ---------------------------------------------------------------------------
# Port lists and the view's wrapper
# ---------------------------------------------------------------------------
def ports(netlist, level):
    """(name, direction, width) of the level's ports, from its netlist."""
    text = netlist.read_text(errors="replace")
    match = re.search(rf"^module {level}\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ScriptError(f"no module {level} in {netlist}")
    found = []
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;",
                                            match.group(2), re.MULTILINE):
        found.append((name, direction, int(high) + 1 if high else 0))
    if not found:
        raise ScriptError(f"no ports of {level} in {netlist}")
    return found


def wrapper(level, port_list, path):
    declarations = []
    connections = []
    for name, direction, width in port_list:
        bus = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {direction} {bus}{name};")
        connections.append(f"    .{name}({name})")
    names = ", ".join(name for name, _, _ in port_list)
    path.write_text(f"module {level}_view ({names});\n" + "\n".join(declarations) + "\n"
                    + f"  {level} {VIEW_INSTANCE} (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def port_names(port_list, direction, pattern):
    chosen = []
    for name, port_direction, width in port_list:
        if port_direction == direction and name not in HELD and re.fullmatch(pattern, name):
            chosen.append(f"{name}[*]" if width else name)
    return chosen


# ---------------------------------------------------------------------------
# Measurement constraints
# ---------------------------------------------------------------------------
def measurement_sdc(level, mode, port_list, integration_sdc, view, point):
    """The integration SDC with every port delay set to 0 against its clock,
    and the point's drivers and loads; the view's copy keeps only what
    refers to ports and clocks."""
    lines = []
    drive = DRIVE_POINTS[point]
    for line in integration_sdc.read_text().splitlines():
        command = line.split(" ", 1)[0]
        if command in {"set_input_delay", "set_output_delay"}:
            continue
        if drive and command in {"set_driving_cell", "set_load"}:
            continue
        if view and ("[get_pins" in line or "[get_cells" in line):
            if command == "create_generated_clock" and level == "mnr_quad":
                lines.append(AXI_CONSTRAINTS.replace("U_QUAD", VIEW_INSTANCE))
            continue
        lines.append(line)
    if drive:
        data, clock, load = drive
        lines += [f"set_driving_cell -lib_cell {data} -pin Y [all_inputs]",
                  f"set_driving_cell -lib_cell {clock} -pin Y [get_ports clk_core]",
                  f"set_load {load} [all_outputs]"]

    axi = level == "mnr_quad" and mode != "scan_shift"
    scan = r"scan_.*" if mode == "scan_shift" else r"(?!scan_).*"
    if axi and not view:
        text = integration_sdc.read_text()
        lines.append("create_clock -name clk_axi_port -period 1886 -waveform {0 943}")
        for check in ["setup", "hold"]:
            match = re.search(rf"^set_clock_uncertainty -{check} (\S+) \[get_clocks \{{clk_axi\}}\]$", text, re.MULTILINE)
            if not match:
                raise ScriptError(f"no {check} uncertainty of clk_axi in {integration_sdc}")
            lines.append(f"set_clock_uncertainty -{check} {match.group(1)} [get_clocks clk_axi_port]")
    for direction, command in [("input", "set_input_delay"), ("output", "set_output_delay")]:
        groups = [("clk_core", port_names(port_list, direction, rf"(?!s_axi_){scan}"))]
        if axi:
            groups.append(("clk_axi", port_names(port_list, direction, r"s_axi_.*")))
        for clock, names in groups:
            # The netlist's clk_axi is generated inside. Its ports are timed
            # against a virtual clock of its period and uncertainty, as the
            # die's AXI master sees them: a delay against clk_axi itself would
            # count its insertion up to the gate and a reconvergence credit on
            # that path.
            if clock == "clk_axi" and not view:
                clock = "clk_axi_port"
            if names:
                lines.append(f"{command} 0 -clock {clock} [get_ports {{{' '.join(names)}}}]")
    return "\n".join(lines) + "\n"


def session(out, work, level, mode, corner, point, port_list, view):
    kind = "view" if view else "netlist"
    stem = work / f"{level}_{mode}_{corner}_{point}_{kind}"
    sdc = Path(f"{stem}.sdc")
    sdc.write_text(measurement_sdc(level, mode, port_list, constraints_file(out, level, mode, corner),
                                   view, point))

    lines = []
    for library in integration.libraries(level, corner, out):
        lines.append(f"read_liberty {{{levels.require_file(library, 'Liberty')}}}")
    if view:
        lines.append(f"read_liberty {{{levels.require_file(out / level / f'{level}_{corner}.lib', 'view')}}}")
        netlist = work / f"{level}_view.v"
        lines += [f"read_verilog {{{netlist}}}", f"link_design {level}_view"]
    else:
        netlist = out / level / f"{level}.v"
        spef = levels.require_file(out / level / f"{level}_{corner}.spef", "SPEF")
        lines += [f"read_verilog {{{netlist}}}", f"link_design {level}", f"read_spef {{{spef}}}"]
    lines += [
        f"read_sdc {{{sdc}}}",
        f"source {{{HERE / 'port_figures.tcl'}}}",
        f"port_figures {{{stem}.ports}}",
        'puts "PORT FIGURES DONE"',
    ]
    script = Path(f"{stem}.tcl")
    script.write_text("\n".join(lines) + "\n")
    text, _ = levels.run_tool(levels.sta_command(script, 1), f"{stem}.log", timeout=3600,
                              marker="PORT FIGURES DONE")
    unread = [line for line in text.splitlines() if line.startswith("Warning") and str(sdc) in line]
    if unread:
        raise ScriptError(f"SDC line not read in {stem}.log: {unread[0]}")
    table = {}
    for line in Path(f"{stem}.ports").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise ScriptError(f"unparsed line in {stem}.ports: {line}")
        table[fields[0]] = fields[1:]
    return table


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(netlist, view):
    """{group: [worst view - netlist difference for setup, for hold, ports]}"""
    groups = {}
    problems = []
    for port, (direction, setup, hold) in sorted(netlist.items()):
        if group_of(port) in HELD or port in UNREAD:
            continue
        if port not in view:
            problems.append(f"{port} is missing from the view")
            continue
        _, view_setup, view_hold = view[port]
        entry = groups.setdefault(group_of(port), [direction, None, None, 0])
        entry[3] += 1
        for index, (mine, theirs, what) in enumerate([(setup, view_setup, "setup"), (hold, view_hold, "hold")]):
            if mine == "-" and theirs == "-":
                continue
            if mine == "-" or theirs == "-":
                problems.append(f"{port} {what} is timed in {'the view' if mine == '-' else 'the netlist'} only")
                continue
            difference = float(theirs) - float(mine)
            worst = entry[1 + index]
            if worst is None or abs(difference) > abs(worst):
                entry[1 + index] = difference
    return groups, problems


def run(out, work, jobs, chosen_levels=LEVELS, chosen_corners=CORNERS):
    tasks = []
    port_lists = {}
    for level in chosen_levels:
        netlist = levels.require_file(out / level / f"{level}.v", f"{level} netlist")
        port_lists[level] = ports(netlist, level)
        wrapper(level, port_lists[level], work / f"{level}_view.v")
        for corner in chosen_corners:
            for mode in ["functional", "scan_shift"]:
                for point in DRIVE_POINTS:
                    tasks.append((level, mode, corner, point))

    # The run-time library copies are made once, ahead of the sessions.
    for level, _, corner, _ in tasks:
        integration.libraries(level, corner, out)
    results = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        running = {(task, view): pool.submit(session, out, work, *task, port_lists[task[0]], view)
                   for task in tasks for view in (False, True)}
        for key, future in running.items():
            results[key] = future.result()

    lines = [f"{'level':<9} {'corner':<8} {'point':<8} {'port group':<20} {'dir':<6} {'ports':>5} "
             f"{'setup ps':>9} {'hold ps':>9}  result"]
    failures = 0
    for level in chosen_levels:
        for corner in chosen_corners:
            for point in DRIVE_POINTS:
                merged = {}
                for mode in ["functional", "scan_shift"]:
                    groups, problems = compare(results[((level, mode, corner, point), False)],
                                               results[((level, mode, corner, point), True)])
                    for name, entry in groups.items():
                        if entry[1] is not None or entry[2] is not None:
                            merged[name] = entry
                    for problem in problems:
                        lines.append(f"    {level} {corner} {point} {mode}: {problem}")
                        failures += 1
                for name, (direction, setup, hold, count) in sorted(merged.items()):
                    worst = max(abs(value) for value in (setup, hold) if value is not None)
                    bad = worst > TOLERANCE_PS
                    failures += bad
                    shown = lambda value: "-" if value is None else f"{value:+.2f}"  # noqa: E731
                    lines.append(f"{level:<9} {corner:<8} {point:<8} {name:<20} {direction:<6} {count:>5} "
                                 f"{shown(setup):>9} {shown(hold):>9}  {'FAIL' if bad else 'PASS'}")
    for level in chosen_levels:
        names = [name for name, _, _ in port_lists[level]]
        for name, reason in LEFT_OUT.items():
            if name in names:
                lines.append(f"{level:<9} not compared: {name}, {reason}")
        unread = sorted(UNREAD & {f"{name}[{bit}]" for name, _, width in port_lists[level] for bit in range(width)})
        if unread:
            lines.append(f"{level:<9} not compared: {', '.join(unread)}, unread, so the view has no arc")
    return lines, failures


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# Each line of a case shifts one arc of the ports that match a pattern in one
# view by a number of ps, and names the verdict that the check must give
# that port group. A setup or hold constraint is shifted as it stands; a
# delay arc (delay_max or delay_min) is shifted before the derate.
ARC_TABLES = {"setup": ("setup_rising", None), "hold": ("hold_rising", None),
              "delay_max": ("rising_edge", "MAX_PATH"), "delay_min": ("rising_edge", "MIN_PATH")}


def read_case(path):
    shifts = []
    for number, line in enumerate(levels.require_file(path, "self-test case").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if (len(fields) != 6 or fields[0] not in LEVELS or fields[1] not in CORNERS
                or fields[3] not in ARC_TABLES or fields[5] not in {"PASS", "FAIL"}):
            raise ScriptError(f"unparsed line {path}:{number}: {line}")
        shifts.append((fields[0], fields[1], fields[2], fields[3], float(fields[4]), fields[5]))
    if not shifts:
        raise ScriptError(f"no shift in {path}")
    return shifts


def shift_view(text, shifts):
    """The view's text with the values of the chosen arcs shifted, and the
    count of tables changed for each shift"""
    counts = [0] * len(shifts)
    lines = text.splitlines()
    pin = timing_type = condition = None
    in_values = False
    chosen = []
    for index, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'pin \("([^"]+)"\)', stripped)
        if match:
            pin = match.group(1)
            continue
        if stripped.startswith("timing ()"):
            timing_type = condition = None
            continue
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r'sdf_cond : "(\w+)";', stripped)
        if match:
            condition = match.group(1)
            continue
        if re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", stripped):
            chosen = [number for number, (_, _, ports, arc, _, _) in enumerate(shifts)
                      if pin and re.fullmatch(re.escape(ports).replace(r"\[\*\]", r"\[\d+\]"), pin)
                      and ARC_TABLES[arc] == (timing_type, condition)]
            for number in chosen:
                counts[number] += 1
            continue
        if stripped.startswith("values ("):
            in_values = True
            continue
        if in_values and stripped.startswith(");"):
            in_values = False
            chosen = []
            continue
        if in_values and chosen:
            offset = sum(shifts[number][4] for number in chosen)
            body = re.search(r'"([^"]*)"', line)
            values = ", ".join(f"{float(word) + offset:.4f}" for word in body.group(1).split(","))
            lines[index] = line[:body.start(1)] + values + line[body.end(1):]
    return "\n".join(lines) + "\n", counts


def selftest(out, work, jobs, case):
    shifts = read_case(case)
    copy = work / "handoff"
    for folder in ["mnr_tile", "mnr_quad", "clusters"]:
        (copy / folder).mkdir(parents=True, exist_ok=True)
        for path in (out / folder).iterdir():
            link = copy / folder / path.name
            if not link.exists():
                os.symlink(path, link)
    (copy / "work").mkdir(exist_ok=True)
    if not (copy / "work" / "liberty").exists():
        os.symlink(out / "work" / "liberty", copy / "work" / "liberty")
    for level, corner in sorted({(level, corner) for level, corner, *_ in shifts}):
        name = f"{level}/{level}_{corner}.lib"
        mine = [shift for shift in shifts if shift[:2] == (level, corner)]
        text, counts = shift_view((out / name).read_text(), mine)
        for shift, count in zip(mine, counts):
            if count == 0:
                raise ScriptError(f"the case matches no arc: {' '.join(map(str, shift))}")
        (copy / name).unlink()
        (copy / name).write_text(text)

    levels_run = sorted({shift[0] for shift in shifts})
    corners_run = sorted({shift[1] for shift in shifts})
    (work / "check").mkdir()
    lines, _ = run(copy, work / "check", jobs, levels_run, corners_run)
    (work / "views_check.txt").write_text("\n".join(lines) + "\n")
    wrong = []
    for level, corner, ports, arc, offset, expected in shifts:
        group = ports.split("[")[0]
        verdicts = {line.split()[-1] for line in lines
                    if line.split()[:2] == [level, corner] and len(line.split()) == 9
                    and line.split()[3] == group}
        if not verdicts:
            wrong.append(f"{level} {corner} {group}: not in the check's output")
        elif (expected == "FAIL") != ("FAIL" in verdicts):
            wrong.append(f"{level} {corner} {group} shifted {offset:+.1f} ps ({arc}): "
                         f"{'/'.join(sorted(verdicts))}, expected {expected}")
    others = [line for line in lines if len(line.split()) == 9 and line.split()[-1] == "FAIL"
              and (line.split()[0], line.split()[1], line.split()[3]) not in
              {(level, corner, ports.split("[")[0]) for level, corner, ports, *_ in shifts}]
    wrong += [f"unshifted group failed: {line}" for line in others]
    for line in lines:
        print(line)
    for line in wrong:
        print(f"    {line}")
    return wrong


def main():
    parser = argparse.ArgumentParser(description="Hand-off timing views against their netlists")
    parser.add_argument("--handoff", default=str(levels.BUILD_DIR / "handoff"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--selftest", metavar="CASE", help="check views with the case's arcs shifted")
    arguments = parser.parse_args()
    out = Path(arguments.handoff).resolve()
    if arguments.selftest:
        work = out / "work" / "views_selftest"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        try:
            wrong = selftest(out, work, arguments.jobs, Path(arguments.selftest).resolve())
        except ScriptError as error:
            print(f"views_check selftest: FAIL, {error}")
            return 1
        if wrong:
            print(f"views_check selftest: FAIL, {len(wrong)} verdicts other than the case's")
            return 1
        print("views_check selftest: PASS, every shifted group got the case's verdict")
        return 0
    work = out / "work" / "views_check"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    try:
        lines, failures = run(out, work, arguments.jobs, arguments.levels, arguments.corners)
    except ScriptError as error:
        print(f"views_check: FAIL, {error}")
        return 1
    (out / "work" / "views_check.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"views_check: FAIL, {failures} port groups or ports beyond {TOLERANCE_PS:.0f} ps or untimed")
        return 1
    print(f"views_check: PASS, every port group within {TOLERANCE_PS:.0f} ps of its netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
