#!/usr/bin/env python3
# ===========================================================================
# timing_views.py   Liberty timing views characterized from the netlist
# ===========================================================================

import argparse
import gzip
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "levels"))
import levels  # noqa: E402
from levels import ScriptError  # noqa: E402

HERE = Path(__file__).resolve().parent
CORNERS = ["slow", "typical", "fast"]

# Characterization grid: drivers of the inputs and of the clock pin (cell
# and input transition in ps), from strong to weak, and output loads (fF).
# A port's slews follow from its driver and its net, so each table carries
# the slews that its port saw. The hand-off's BUFx2 driver is one point.
DATA_DRIVERS = [("BUFx16f_ASAP7_75t_R", 0), ("BUFx6f_ASAP7_75t_R", 0), ("BUFx3_ASAP7_75t_R", 0),
                ("BUFx2_ASAP7_75t_R", 0), ("INVxp67_ASAP7_75t_R", 0), ("INVxp33_ASAP7_75t_R", 0),
                ("INVxp33_ASAP7_75t_R", 400)]
# BUFx4f_ASAP7_75t_L is the leaf that the quadrant's clock plan puts at each
# tile's clock pin. The last three points load BUFx2 with 5, 10 and 20 fF
# at the pin (third figure): the east tiles' pins sit behind 41 um of the
# quadrant's wire, whose edges fell in the gap between BUFx2 and HB1xp67.
CLOCK_DRIVERS = [("BUFx24_ASAP7_75t_R", 0, 0.0), ("BUFx12f_ASAP7_75t_R", 0, 0.0),
                 ("BUFx6f_ASAP7_75t_R", 0, 0.0), ("BUFx4f_ASAP7_75t_L", 0, 0.0),
                 ("BUFx3_ASAP7_75t_R", 0, 0.0), ("BUFx2_ASAP7_75t_R", 0, 0.0),
                 ("HB1xp67_ASAP7_75t_R", 0, 0.0), ("BUFx2_ASAP7_75t_R", 0, 5.0),
                 ("BUFx2_ASAP7_75t_R", 0, 10.0), ("BUFx2_ASAP7_75t_R", 0, 20.0)]
# The clock tree path arcs are those behind the leaf.
LEAF_POINT = CLOCK_DRIVERS.index(("BUFx4f_ASAP7_75t_L", 0, 0.0))
LOADS = [1, 2, 4, 8, 16, 32, 64]

# Slow edges: the weakest data driver with a load added at the port (fF).
# The level above can bring a pin an edge of up to 320 ps through a long
# wire, well beyond what any driver gives a small pin on its own.
SLOW_EDGES = [("INVxp33_ASAP7_75t_R", 320, 1.5), ("INVxp33_ASAP7_75t_R", 320, 3.5),
              ("INVxp33_ASAP7_75t_R", 320, 6.0)]
DATA_POINTS = [(cell, slew, 0.0) for cell, slew in DATA_DRIVERS] + SLOW_EDGES

# Slews closer than this (ps) are one point of a table's index.
SLEW_STEP = 0.5

# Inputs held by case analysis in every signed-off mode, which the view
# still times against clk_core for the flow above
FREE_INPUTS = ["scan_en"]

BIT = re.compile(r"^(.+)\[(\d+)\]$")


# ---------------------------------------------------------------------------
# Libraries of a session
# ---------------------------------------------------------------------------
def session_libraries(level, corner, work, tile_views):
    found = levels.session_cell_libraries(corner, work / "liberty")
    if level == "mnr_quad":
        found += levels.macro_libraries()
        found.append(levels.tile_view(corner, tile_views))
    return found


def operating_point(corner):
    """Nominal voltage and temperature of the corner's cell libraries"""
    path = next(path for path in levels.cell_libraries(corner) if "_INVBUF_" in path.name)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        head = handle.read(20000)
    values = {}
    for name in ["nom_process", "nom_temperature", "nom_voltage"]:
        match = re.search(rf"^\s*{name}\s*:\s*([-0-9.]+)\s*;", head, re.MULTILINE)
        if not match:
            raise ScriptError(f"no {name} in {path}")
        values[name] = float(match.group(1))
    return values


# ---------------------------------------------------------------------------
# Drivers as the level above sees them
# ---------------------------------------------------------------------------
# A view's pin is a lumped capacitance, so the level above reads a driver's
# delay and slew there from the driver's own tables. The characterization
# session drives the port's whole net instead. Each arc takes out the
# driver's delay as the level above will count it, so that a view driven
# as at a grid point times exactly as the netlist does.
def axis(text):
    return [float(word) for word in text.replace('"', "").replace(",", " ").split()]


FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def driver_tables(corner, cells):
    """{cell: {table name: (index_1, index_2, values)}} of pin Y from A"""
    texts = {}
    found = {}
    for cell in cells:
        flavour = FLAVOURS[re.search(r"(_L|_R|_SL)$", cell).group(1)]
        path = next(path for path in levels.cell_libraries(corner) if f"_INVBUF_{flavour}_" in path.name)
        if path not in texts:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                texts[path] = handle.read()
        text = texts[path]
        start = text.find(f"cell ({cell})")
        if start < 0:
            raise ScriptError(f"no cell {cell} in {path}")
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        timing = re.search(r'pin \(Y\).*?timing \(\) \{\s*related_pin : "A";(.*?)\n        \}\n      \}', body, re.DOTALL)
        if not timing:
            raise ScriptError(f"no arc from A to Y of {cell} in {path}")
        tables = {}
        for name in ["cell_rise", "cell_fall", "rise_transition", "fall_transition"]:
            match = re.search(rf"{name} \(\w+\) \{{\s*index_1 \(([^)]*)\);\s*index_2 \(([^)]*)\);"
                              rf"\s*values \((.*?)\);", timing.group(1), re.DOTALL)
            if not match:
                raise ScriptError(f"no {name} table of {cell} in {path}")
            first, second = axis(match.group(1)), axis(match.group(2))
            flat = axis(match.group(3).replace("\\", " "))
            if len(flat) != len(first) * len(second):
                raise ScriptError(f"{cell} {name}: {len(flat)} values for a {len(first)}x{len(second)} table")
            tables[name] = (first, second, [flat[row * len(second):(row + 1) * len(second)]
                                           for row in range(len(first))])
        found[cell] = tables
    return found


def segment(points, x):
    """Index of the interval of points that x falls in, or the nearest end
    interval, for linear interpolation and extrapolation as the timer does"""
    for index in range(len(points) - 2, -1, -1):
        if x >= points[index]:
            return index
    return 0


def lookup(table, x, y):
    first, second, values = table
    i = segment(first, x)
    j = segment(second, y)
    tx = (x - first[i]) / (first[i + 1] - first[i])
    ty = (y - second[j]) / (second[j + 1] - second[j])
    return ((1 - tx) * (1 - ty) * values[i][j] + tx * (1 - ty) * values[i + 1][j]
            + (1 - tx) * ty * values[i][j + 1] + tx * ty * values[i + 1][j + 1])


def driven(tables, driver, capacitance, derate):
    """(delay late rise, late fall, early rise, early fall, slew rise, slew
    fall) of a driver on a lumped load. The timer counts a driving cell's
    delay beyond its delay without load, which the port delay holds."""
    cell, transition = driver
    table = tables[cell]
    early, late = derate
    rise = (lookup(table["cell_rise"], transition, capacitance)
            - lookup(table["cell_rise"], transition, 0.0))
    fall = (lookup(table["cell_fall"], transition, capacitance)
            - lookup(table["cell_fall"], transition, 0.0))
    return (rise * late, fall * late, rise * early, fall * early,
            lookup(table["rise_transition"], transition, capacitance),
            lookup(table["fall_transition"], transition, capacitance))


# ---------------------------------------------------------------------------
# Characterization session
# ---------------------------------------------------------------------------
def session(env, stem, timeout):
    _, seconds = levels.run_tool(levels.sta_command(HERE / "characterize.tcl", 1),
                                 f"{stem}.log", env=env, timeout=timeout, marker="CHARACTERIZE DONE")
    return seconds, read_measurements(Path(f"{stem}.tsv"))


def characterize(level, corner, arguments, work, sessions):
    """One session for each clock pin driver and output load, those of the
    first load also timing the inputs at every driver, merged into one set
    of measurements."""
    spef = Path(arguments.spef.replace("CORNER", corner))
    levels.require_file(spef, "SPEF")
    base = {
        "VIEW_DESIGN": level,
        "VIEW_NETLIST": arguments.netlist,
        "VIEW_LIBS": " ".join(str(path) for path in
                              session_libraries(level, corner, work, arguments.tile_views)),
        "VIEW_SPEF": spef,
        "VIEW_SDC": arguments.sdc,
        "VIEW_FREE": " ".join(FREE_INPUTS),
        "VIEW_DATA_DRIVERS": " ".join(f"{{{cell} {slew}}}" for cell, slew in DATA_DRIVERS),
        "VIEW_INPUT_LOAD": 0,
        "VIEW_POINT_BASE": 0,
        "VIEW_OUTPUTS": 1,
    }
    running = []
    for clock_index, (cell, slew, clock_load) in enumerate(CLOCK_DRIVERS):
        for index, load in enumerate(LOADS):
            stem = work / f"{level}_{corner}_clock{clock_index}_load{index}"
            env = dict(base, VIEW_CLOCK_DRIVERS=f"{{{cell} {slew}}}", VIEW_CLOCK_LOAD=clock_load,
                       VIEW_CLOCK_INDEX=clock_index,
                       VIEW_LOAD=load, VIEW_LOAD_INDEX=index, VIEW_INPUTS=int(index == 0),
                       VIEW_OUT=f"{stem}.tsv")
            running.append(sessions.submit(session, env, stem, arguments.timeout))
    # The added input load changes the ports' nets, so each slow edge
    # takes sessions of its own, which time the inputs alone.
    for clock_index, (cell, slew, clock_load) in enumerate(CLOCK_DRIVERS):
        for index, (data_cell, data_slew, extra) in enumerate(SLOW_EDGES):
            stem = work / f"{level}_{corner}_clock{clock_index}_edge{index}"
            env = dict(base, VIEW_CLOCK_DRIVERS=f"{{{cell} {slew}}}", VIEW_CLOCK_LOAD=clock_load,
                       VIEW_CLOCK_INDEX=clock_index,
                       VIEW_LOAD=LOADS[0], VIEW_LOAD_INDEX=0, VIEW_INPUTS=1, VIEW_OUTPUTS=0,
                       VIEW_DATA_DRIVERS=f"{{{data_cell} {data_slew}}}", VIEW_INPUT_LOAD=extra,
                       VIEW_POINT_BASE=len(DATA_DRIVERS) + index, VIEW_OUT=f"{stem}.tsv")
            running.append(sessions.submit(session, env, stem, arguments.timeout))
    merged = None
    total = 0.0
    for future in running:
        seconds, data = future.result()
        total += seconds
        if merged is None:
            merged = data
        else:
            for key in ["in", "out", "clock_pin", "tree"]:
                merged[key].update(data[key])
    merged["grid"] = [len(DATA_POINTS), len(CLOCK_DRIVERS), list(LOADS)]
    if len(merged["clock_pin"]) != len(CLOCK_DRIVERS) or len(merged["tree"]) != len(CLOCK_DRIVERS):
        raise ScriptError(f"{level} {corner}: clock pin figures missing")
    for port, (direction, _) in merged["ports"].items():
        if direction == "input":
            for clock_index in range(len(CLOCK_DRIVERS)):
                for point in range(len(DATA_POINTS)):
                    if (port, clock_index, point) not in merged["in"]:
                        raise ScriptError(f"{level} {corner}: {port} not measured at data point {point}")
    for port, (direction, _) in merged["ports"].items():
        if direction == "output":
            for clock_index in range(merged["grid"][1]):
                for index in range(len(LOADS)):
                    if (port, clock_index, index) not in merged["out"]:
                        raise ScriptError(f"{level} {corner}: {port} not measured at load {LOADS[index]}")
    print(f"timing_views: {level} {corner} characterized in {total:.0f} s")
    return merged


def value(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ScriptError(f"unparsed figure '{text}' in {where}")


def read_measurements(path):
    data = {"clocks": {}, "caps": {}, "ports": {}, "in": {}, "out": {}, "tree": {}, "clock_pin": {}}
    for number, line in enumerate(levels.require_file(path, "measurements").read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        kind = fields[0]
        if kind == "derate" and len(fields) == 3:
            data["derate"] = (float(fields[1]), float(fields[2]))
        elif kind == "clock" and len(fields) == 5:
            data["clocks"][fields[1]] = tuple(float(field) for field in fields[2:])
        elif kind == "grid" and len(fields) == 2:
            data["grid"] = [int(fields[1])]
        elif kind == "clock_pin" and len(fields) == 8:
            data["clock_pin"][int(fields[1])] = [value(field, where) for field in fields[2:]]
        elif kind == "cap" and len(fields) == 3:
            data["caps"][fields[1]] = float(fields[2])
        elif kind == "port" and len(fields) == 4:
            data["ports"][fields[1]] = (fields[2], fields[3])
        elif kind == "direction" and len(fields) == 3:
            data.setdefault("directions", {})[fields[1]] = fields[2]
        elif kind == "unread" and len(fields) == 2:
            data.setdefault("unread", []).append(fields[1])
        elif kind == "in" and len(fields) == 14:
            data["in"][(fields[1], int(fields[2]), int(fields[3]))] = [value(field, where) for field in fields[4:]]
        elif kind == "out" and len(fields) == 12:
            data["out"][(fields[1], int(fields[2]), int(fields[3]))] = [value(field, where) for field in fields[4:]]
        elif kind == "tree" and len(fields) == 6:
            data["tree"][int(fields[1])] = [float(field) for field in fields[2:]]
        else:
            raise ScriptError(f"unparsed line {where}: {line}")
    for key in ["derate", "grid"]:
        if key not in data:
            raise ScriptError(f"no {key} line in {path}")
    if set(data.get("directions", {}).values()) - {"input", "output"}:
        raise ScriptError(f"a port of {path} is neither input nor output")
    for port in data.get("unread", []):
        data["ports"].pop(port, None)
    if not data["ports"]:
        raise ScriptError(f"no port in {path}")
    return data


# ---------------------------------------------------------------------------
# Arcs
# ---------------------------------------------------------------------------
# Figures of an input line: slew rise and fall, arrival late rise and fall,
# early rise and fall, setup slack rise and fall, hold slack rise and fall.
# Of a clock_pin line: slew rise and fall, arrival late rise and fall, early
# rise and fall. Arrivals at a port are its driver's delay, which the level
# above counts itself.
def clock_order(data):
    """Clock driver points by rising slew at the clock pin, one of any two
    closer than SLEW_STEP"""
    models = data["clock_model"]
    kept = []
    for index in sorted(range(len(models)), key=lambda index: models[index][4]):
        if not kept or models[index][4] - models[kept[-1]][4] >= SLEW_STEP:
            kept.append(index)
    return kept


def clock_slews(data):
    return [data["clock_model"][index][4] for index in clock_order(data)]


def check_tables(data, port):
    """Setup and hold constraints of an input, as {check: [(index, table)
    for rise and fall]}: the slack with a port delay of 0, less the clock's
    uncertainty (the level above applies its own), with the drivers' delays
    to the data and clock pins taken out."""
    _, clock = data["ports"][port]
    period, setup_margin, hold_margin = data["clocks"][clock]
    points = data["grid"][0]
    clocks = data["grid"][1]
    tables = {"setup": [], "hold": []}
    for edge in range(2):
        # The data slews of this port and edge, at the first clock point
        models = data["data_model"][port]
        order = sorted(range(points), key=lambda point: models[point][4 + edge])
        kept = []
        for point in order:
            if not kept or models[point][4 + edge] - models[kept[-1]][4 + edge] >= SLEW_STEP:
                kept.append(point)
        index = [models[point][4 + edge] for point in kept]
        for check in tables:
            rows = []
            for point in kept:
                row = []
                for clock_index in clock_order(data):
                    figures = data["in"][(port, clock_index, point)]
                    clock_model = data["clock_model"][clock_index]
                    slack = figures[6 + edge] if check == "setup" else figures[8 + edge]
                    data_late, data_early = models[point][edge], models[point][2 + edge]
                    if slack is None:
                        row.append(None)
                    elif check == "setup":
                        row.append(period - setup_margin - slack + clock_model[2] - data_late)
                    else:
                        row.append(-slack - hold_margin + data_early - clock_model[0])
                rows.append(row)
            tables[check].append((index, rows))
    return tables


def delay_tables(data, port):
    """Clock-to-output delay and slew of an output, {bound: (delays, slews)}
    with [edge][clock][load] each, from the clock pin on, with the level's
    on-chip variation taken out, since the level above derates the arc by
    the same factors."""
    _, clock = data["ports"][port]
    period, setup_margin, hold_margin = data["clocks"][clock]
    early, late = data["derate"]
    clocks = data["grid"][1]
    loads = data["grid"][2]
    tables = {}
    for bound in ["max", "min"]:
        delays = [[], []]
        slews = [[], []]
        for edge in range(2):
            for clock_index in clock_order(data):
                clock_model = data["clock_model"][clock_index]
                delay_row = []
                slew_row = []
                for point in range(len(loads)):
                    figures = data["out"][(port, clock_index, point)]
                    if bound == "max":
                        slack, slew = figures[edge], figures[4 + edge]
                        delay = None if slack is None else (period - setup_margin - slack - clock_model[0]) / late
                    else:
                        slack, slew = figures[2 + edge], figures[6 + edge]
                        delay = None if slack is None else (slack + hold_margin - clock_model[2]) / early
                    delay_row.append(delay)
                    slew_row.append(slew)
                delays[edge].append(delay_row)
                slews[edge].append(slew_row)
        tables[bound] = (delays, slews)
    return tables


def complete(table, what):
    """True for a table with every entry, False for one with none"""
    entries = [entry for row in table for entry in row]
    if all(entry is None for entry in entries):
        return False
    if any(entry is None for entry in entries):
        raise ScriptError(f"{what} is timed at some grid points only")
    return True


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def numbers(values):
    return ", ".join(f"{value:.4f}" for value in values)


def table_text(name, template, table, indent, index=None):
    pad = " " * indent
    rows = ", \\\n".join(f'{pad}  "{numbers(row)}"' for row in table)
    first = f'{pad}  index_1 ("{numbers(index)}");\n' if index else ""
    return f"{pad}{name}({template}) {{\n{first}{pad}  values ( \\\n{rows} \\\n{pad}  );\n{pad}}}\n"


def pin_text(data, port, indent):
    pad = " " * indent
    lines = [f'{pad}pin ("{port}") {{\n']
    direction = data["directions"][port]
    lines.append(f"{pad}  direction : {direction};\n")
    if direction == "input":
        lines.append(f"{pad}  capacitance : {data['caps'].get(port, 0.0):.4f};\n")
    if port in data["ports"] and direction == "input":
        tables = check_tables(data, port)
        for check in ["setup", "hold"]:
            (rise_index, rise), (fall_index, fall) = tables[check]
            if not complete(rise, f"{port} {check}") or not complete(fall, f"{port} {check}"):
                continue
            lines.append(f"{pad}  timing () {{\n{pad}    related_pin : \"clk_core\";\n"
                         f"{pad}    timing_type : {check}_rising;\n")
            lines.append(table_text("rise_constraint", "check_template", rise, indent + 4, rise_index))
            lines.append(table_text("fall_constraint", "check_template", fall, indent + 4, fall_index))
            lines.append(f"{pad}  }}\n")
    if port in data["ports"] and direction == "output":
        # Two arcs from the clock: the timer takes the larger for late
        # arrivals and the smaller for early ones, so each carries the
        # level's own latest or earliest path. Their sdf_cond tells them
        # apart, since the timer keeps only the last of two equal arcs.
        for bound, (delays, slews) in delay_tables(data, port).items():
            if not all(complete(table, f"{port} {bound} delay") for table in delays):
                continue
            lines.append(f"{pad}  timing () {{\n{pad}    related_pin : \"clk_core\";\n"
                         f"{pad}    timing_type : rising_edge;\n"
                         f"{pad}    sdf_cond : \"{bound.upper()}_PATH\";\n")
            for edge, name in enumerate(["rise", "fall"]):
                lines.append(table_text(f"cell_{name}", "delay_template", delays[edge], indent + 4))
                lines.append(table_text(f"{name}_transition", "delay_template", slews[edge], indent + 4))
            lines.append(f"{pad}  }}\n")
    lines.append(f"{pad}}}\n")
    return "".join(lines)


def clock_pin_text(data, indent):
    pad = " " * indent
    early, late = data["derate"]
    tree = data["tree"][LEAF_POINT]
    clock_model = data["clock_model"][LEAF_POINT]
    text = (f'{pad}pin ("clk_core") {{\n{pad}  direction : input;\n{pad}  clock : true;\n'
            f"{pad}  capacitance : {data['caps']['clk_core']:.4f};\n")
    # The falling edge of clk_core comes half a period after the rising one.
    half = data["clocks"]["clk_core"][0] / 2.0
    for kind, (rise, fall) in [("min", ((tree[0] - clock_model[2]) / early, (tree[2] - half - clock_model[3]) / early)),
                               ("max", ((tree[1] - clock_model[0]) / late, (tree[3] - half - clock_model[1]) / late))]:
        # Laid out as the model writer does, which the quadrant's clock
        # balance (flow/mnr_quad/clock_balance.tcl) reads.
        text += (f"{pad}  timing() {{\n{pad}    timing_sense : positive_unate;\n"
                 f"{pad}    timing_type : {kind}_clock_tree_path;\n"
                 f'{pad}    cell_rise(scalar) {{\n{pad}      values("{rise:.5f}");\n{pad}    }}\n'
                 f'{pad}    cell_fall(scalar) {{\n{pad}      values("{fall:.5f}");\n{pad}    }}\n{pad}  }}\n')
    return text + f"{pad}}}\n"


def liberty(level, corner, data, ports):
    point = operating_point(corner)
    loads = data["grid"][2]
    slews = clock_slews(data)
    data_slews = sorted({round(model[4], 4) for models in data["data_model"].values() for model in models})[:7]
    name = f"{level}_{corner}"
    text = [f"/* {name}.lib: written by scripts/views/timing_views.py from the routed {level} */\n",
            f"library ({name}) {{\n",
            "  delay_model : table_lookup;\n",
            "  time_unit : \"1ps\";\n",
            "  voltage_unit : \"1V\";\n",
            "  current_unit : \"1mA\";\n",
            "  pulling_resistance_unit : \"1kohm\";\n",
            "  leakage_power_unit : \"1pW\";\n",
            "  capacitive_load_unit (1, ff);\n",
            "  input_threshold_pct_rise : 50;\n",
            "  input_threshold_pct_fall : 50;\n",
            "  output_threshold_pct_rise : 50;\n",
            "  output_threshold_pct_fall : 50;\n",
            "  slew_lower_threshold_pct_rise : 10;\n",
            "  slew_lower_threshold_pct_fall : 10;\n",
            "  slew_upper_threshold_pct_rise : 90;\n",
            "  slew_upper_threshold_pct_fall : 90;\n",
            "  slew_derate_from_library : 1.0;\n",
            f"  nom_process : {point['nom_process']:g};\n",
            f"  nom_temperature : {point['nom_temperature']:g};\n",
            f"  nom_voltage : {point['nom_voltage']:g};\n",
            "  lu_table_template (check_template) {\n",
            "    variable_1 : constrained_pin_transition;\n",
            "    variable_2 : related_pin_transition;\n",
            f'    index_1 ("{numbers(sorted(set(data_slews)))}");\n',
            f'    index_2 ("{numbers(slews)}");\n',
            "  }\n",
            "  lu_table_template (delay_template) {\n",
            "    variable_1 : input_net_transition;\n",
            "    variable_2 : total_output_net_capacitance;\n",
            f'    index_1 ("{numbers(slews)}");\n',
            f'    index_2 ("{numbers(loads)}");\n',
            "  }\n"]

    buses = {}
    singles = []
    for port in ports:
        match = BIT.match(port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        elif port != "clk_core":
            singles.append(port)
    for bus, bits in sorted(buses.items()):
        text.append(f"  type ({bus}) {{\n    base_type : array;\n    data_type : bit;\n"
                    f"    bit_width : {len(bits)};\n    bit_from : {max(bits)};\n    bit_to : {min(bits)};\n  }}\n")

    text.append(f'  cell ("{level}") {{\n    area : {data["area"]:.3f};\n    is_macro_cell : true;\n')
    text.append(clock_pin_text(data, 4))
    # Supply pins of the LEF, without arcs, so that both views list the same pins
    for supply in data["supplies"]:
        text.append(f'    pin ("{supply}") {{\n      direction : input;\n      capacitance : 0.0000;\n    }}\n')
    for port in sorted(singles):
        text.append(pin_text(data, port, 4))
    for bus, bits in sorted(buses.items()):
        direction = data["directions"][f"{bus}[{bits[0]}]"]
        text.append(f'    bus ("{bus}") {{\n      bus_type : {bus};\n      direction : {direction};\n')
        for bit in sorted(bits, reverse=True):
            text.append(pin_text(data, f"{bus}[{bit}]", 6))
        text.append("    }\n")
    text.append("  }\n}\n")
    return "".join(text)


def port_list(netlist, level):
    """Every port of the level's module in its netlist, bit by bit"""
    source = levels.require_file(Path(netlist), f"{level} netlist").read_text(errors="replace")
    match = re.search(rf"^module {level}\s*\(.*?\);(.*?)^endmodule", source, re.MULTILINE | re.DOTALL)
    if not match:
        raise ScriptError(f"no module {level} in {netlist}")
    found = []
    for high, low, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                      match.group(1), re.MULTILINE):
        if high:
            found += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            found.append(name)
    if not found:
        raise ScriptError(f"no ports of {level} in {netlist}")
    return found


def abstract(level, arguments, work):
    """The level's abstract LEF, and its area from the LEF's SIZE"""
    lef = (Path(arguments.out) if arguments.lef else work) / f"{level}.lef"
    levels.run_tool(levels.openroad_command(HERE / "abstract_lef.tcl", arguments.threads),
                    work / f"{level}_lef.log", env={"VIEW_ODB": arguments.odb, "VIEW_LEF": lef},
                    timeout=arguments.timeout, marker="ABSTRACT LEF DONE")
    text = lef.read_text()
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.MULTILINE)
    if not match:
        raise ScriptError(f"no SIZE in {lef}")
    supplies = re.findall(r"^\s*PIN\s+(\S+)\s*\n(?:(?!\s*END).*\n)*?\s*USE\s+(?:POWER|GROUND)\s*;", text, re.MULTILINE)
    if not supplies:
        raise ScriptError(f"no supply pin in {lef}")
    return float(match.group(1)) * float(match.group(2)), sorted(set(supplies))


def write_view(level, corner, arguments, work, abstract_figures, sessions):
    data = characterize(level, corner, arguments, work, sessions)
    data["area"], data["supplies"] = abstract_figures
    tables = driver_tables(corner, sorted({cell for cell, _ in DATA_DRIVERS}
                                          | {cell for cell, _, _ in CLOCK_DRIVERS}))
    data["clock_model"] = [driven(tables, (cell, slew), data["caps"]["clk_core"] + extra, data["derate"])
                           for cell, slew, extra in CLOCK_DRIVERS]
    data["data_model"] = {port: [driven(tables, (cell, slew), data["caps"][port] + extra, data["derate"])
                                 for cell, slew, extra in DATA_POINTS]
                          for port, (direction, _) in data["ports"].items() if direction == "input"}
    ports = port_list(arguments.netlist, level)
    unknown = sorted(set(data["ports"]) - set(ports))
    missing = sorted(set(ports) - set(data.get("directions", {})))
    if missing:
        raise ScriptError(f"netlist ports without a direction in the measurements: {', '.join(missing[:5])}")
    if unknown:
        raise ScriptError(f"measured ports not in the netlist: {', '.join(unknown[:5])}")
    path = Path(arguments.out) / f"{level}_{corner}.lib"
    scratch = path.with_suffix(".tmp")
    scratch.write_text(liberty(level, corner, data, ports))
    scratch.rename(path)
    return path


def main():
    parser = argparse.ArgumentParser(description="Liberty timing views characterized from the netlist")
    parser.add_argument("--level", required=True, choices=["mnr_tile", "mnr_quad"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="SPEF path, with CORNER for the corner's name")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-views", help="the tile's views, for the quadrant")
    parser.add_argument("--work", help="folder of the sessions, beside the views unless given")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--lef", action="store_true", help="write the abstract LEF beside the views")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions side by side")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    work = Path(arguments.work).resolve() if arguments.work else out.parent / f"{out.name}_work"
    work.mkdir(parents=True, exist_ok=True)
    try:
        abstract_figures = abstract(arguments.level, arguments, work)
        for corner in arguments.corners:
            session_libraries(arguments.level, corner, work, arguments.tile_views)
        with ThreadPoolExecutor(max_workers=arguments.jobs) as sessions, \
                ThreadPoolExecutor(max_workers=len(arguments.corners)) as pool:
            running = [pool.submit(write_view, arguments.level, corner, arguments, work, abstract_figures, sessions)
                       for corner in arguments.corners]
            for future in running:
                print(f"timing_views: wrote {future.result()}")
    except ScriptError as error:
        print(f"timing_views: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
