# ===========================================================================
# levels.py   Databases, views and tool runs of both levels
# ===========================================================================

import gzip
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parents[2]
BUILD_DIR = PROJECT_DIR / "build"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = FLOW_HOME / "platforms" / "asap7"
LIB_DIR = PLATFORM_DIR / "lib" / "NLDM"

TILE_INSTANCES = ["u_tile_w0", "u_tile_w1", "u_tile_w2", "u_tile_w3",
                  "u_tile_e0", "u_tile_e1", "u_tile_e2", "u_tile_e3"]
MODES = ["functional", "east_off", "scan_shift"]

# Newest first. Stages from 5_2_route on carry real wires.
STAGES = ["6_final", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts", "3_place"]
ROUTED_STAGES = {"6_final", "5_3_fillcell", "5_2_route"}
TREE_STAGES = {"6_final", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts"}

# Corner name, library corner tag, tile view
CORNERS = {
    "slow":    {"tag": "SS", "view": "slow"},
    "fast":    {"tag": "FF", "view": "fast"},
    "typical": {"tag": "TT", "view": "typical"},
}
VT_FLAVOURS = ["LVT", "RVT", "SLVT"]
LIB_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


class ScriptError(Exception):
    """A condition under which a check cannot give a result."""


# ---------------------------------------------------------------------------
# Work folder and tools
# ---------------------------------------------------------------------------
def default_work(name):
    root = os.environ.get("MNR_SCRIPTS_WORK")
    if root:
        return Path(root) / name
    return BUILD_DIR / "scripts" / name


def require_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ScriptError(f"missing file: {what} {path}")
    return path


def require_tool(name):
    found = shutil.which(name)
    if not found:
        raise ScriptError(f"tool not found: {name}")
    return found


def run_tool(command, log_path, env=None, timeout=3600, marker=None):
    """Run a tool, keep its log, and fail on a non-zero exit, an error
    message or a missing end marker."""
    log_path = Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    full_env = dict(os.environ)
    full_env["TMPDIR"] = full_env.get("TMPDIR", "/tmp")
    if env:
        full_env.update({key: str(value) for key, value in env.items()})
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    env=full_env, timeout=timeout, cwd=PROJECT_DIR)
        except subprocess.TimeoutExpired:
            raise ScriptError(f"tool timed out after {timeout} s: see {log_path}")
    seconds = time.time() - start
    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines()
              if re.match(r"^\s*(\[ERROR|Error:|ERROR:)", line)]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit status {result.returncode}"
        raise ScriptError(f"tool error ({detail.strip()}): see {log_path}")
    if marker and marker not in text:
        raise ScriptError(f"tool stopped early, no '{marker}' in {log_path}")
    return text, seconds


def openroad_command(script, threads):
    return [require_tool("openroad"), "-exit", "-no_splash", "-no_init",
            "-threads", str(threads), str(script)]


def sta_command(script, threads):
    return [require_tool("sta"), "-no_splash", "-no_init", "-exit",
            "-threads", str(threads), str(script)]


# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
def cell_libraries(corner):
    tag = CORNERS[corner]["tag"]
    libraries = []
    for flavour in VT_FLAVOURS:
        for group in LIB_GROUPS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_{tag}_nldm_*.lib*"))
            # The platform's own lists take the 211120 SIMPLE view at FF.
            found = [path for path in found if "250407" not in path.name]
            if not found:
                raise ScriptError(f"missing file: {group} {flavour} {tag} library in {LIB_DIR}")
            libraries.append(found[0])
    return libraries


# The kit's ICG views condition their clock arc on (ENA) + (!ENA * SE), and
# with SE held at 1 the timer passes no clock edge through the gate, which
# leaves every register behind a table clock gate untimed in shift.
# Sign-off reads the SEQ libraries without the condition, and so do the
# project's own sessions, from run-time copies.
GATE_CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$', re.MULTILINE)


def gate_library(path, folder):
    """The run-time copy of a SEQ library without the ICG condition"""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / path.name.replace(".gz", "")
    if copy.is_file():
        return copy
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    patched, count = GATE_CONDITION.subn("", text)
    if count == 0:
        raise ScriptError(f"no clock gate condition found in {path}")
    scratch = copy.with_name(f"{copy.name}.{os.getpid()}.{threading.get_ident()}.tmp")
    scratch.write_text(patched)
    os.replace(scratch, copy)
    return copy


def session_cell_libraries(corner, folder):
    """The corner's cell libraries, the SEQ ones as run-time copies"""
    return [gate_library(path, folder) if "_SEQ_" in path.name else path
            for path in cell_libraries(corner)]


def macro_libraries():
    libraries = [PROJECT_DIR / "views" / "mnr_cluster_edge.lib",
                 PROJECT_DIR / "views" / "mnr_cluster_middle.lib",
                 LIB_DIR / "fakeram7_256x32.lib"]
    for path in libraries:
        require_file(path, "macro view")
    return libraries


def tile_view(corner, views_dir=None):
    views_dir = Path(views_dir) if views_dir else BUILD_DIR / "mnr_tile" / "views"
    return require_file(views_dir / f"mnr_tile_{CORNERS[corner]['view']}.lib",
                        "tile timing view")


# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------
def results_dir(level):
    return BUILD_DIR / level / "results" / "asap7" / level / "base"


def find_database(level, override=None):
    """The newest database of a level, or the one named."""
    if override:
        path = require_file(override, f"{level} database")
        stage = path.stem if path.stem in STAGES else "given"
        return stage, path
    folder = results_dir(level)
    present = [(stage, folder / f"{stage}.odb") for stage in STAGES
               if (folder / f"{stage}.odb").is_file() and (folder / f"{stage}.odb").stat().st_size > 0]
    # A later stage older than an earlier one is left from a previous run.
    for index, (stage, path) in enumerate(present):
        earlier = [other.stat().st_mtime for _, other in present[index + 1:]]
        if not earlier or path.stat().st_mtime >= max(earlier):
            return stage, path
    raise ScriptError(f"missing file: no {level} database of stages "
                      f"{', '.join(STAGES)} in {folder}")


def signoff_dir(level, override=None):
    return Path(override) if override else BUILD_DIR / "signoff" / level


def final_netlist(level, stage, database, signoff=None):
    """The final netlist of a routed level, or None before routing."""
    if stage != "6_final":
        return None
    candidates = [signoff_dir(level, signoff) / "layout" / "final.v",
                  database.parent / "6_final.v"]
    for path in candidates:
        if path.is_file() and path.stat().st_size > 0:
            return path
    raise ScriptError(f"missing file: {level} final netlist, looked for "
                      + " and ".join(str(path) for path in candidates))


def final_spef(level, stage, database, corner, signoff=None):
    """Extracted parasitics of a routed level, or None before routing."""
    if stage != "6_final":
        return None
    signoff_corner = {"slow": "SS", "typical": "TT", "fast": "FF"}.get(corner, corner)
    candidates = [signoff_dir(level, signoff) / "parasitics" / f"{signoff_corner}.spef",
                  database.parent / "6_final.spef"]
    for path in candidates:
        if path.is_file() and path.stat().st_size > 0:
            return path
    raise ScriptError(f"missing file: {level} SPEF at the {corner} corner, looked for "
                      + " and ".join(str(path) for path in candidates))


def export_level(level, stage, database, work, threads, corner="slow", views_dir=None):
    """Netlist and placement-estimated SPEF written from a database that has
    no final files. Reused while the database is unchanged."""
    out = Path(work) / "levels" / level
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f"{level}_{stage}.v"
    spef = out / f"{level}_{stage}.spef"
    stamp = out / f"{level}_{stage}.stamp"
    signature = f"{database} {database.stat().st_mtime_ns} {database.stat().st_size}\n"
    if netlist.is_file() and spef.is_file() and stamp.is_file() and stamp.read_text() == signature:
        return netlist, spef, 0.0

    libraries = cell_libraries(corner)
    if level == "mnr_quad":
        libraries += macro_libraries() + [tile_view(corner, views_dir)]
    env = {
        "EXPORT_ODB": database,
        "EXPORT_LIBS": " ".join(str(path) for path in libraries),
        "EXPORT_NETLIST": netlist,
        "EXPORT_SPEF": spef,
        "PLATFORM_DIR": PLATFORM_DIR,
    }
    script = PROJECT_DIR / "scripts" / "levels" / "export_level.tcl"
    _, seconds = run_tool(openroad_command(script, threads), out / f"{level}_{stage}_export.log",
                          env=env, marker="EXPORT DONE")
    require_file(netlist, f"{level} netlist written from {database.name}")
    require_file(spef, f"{level} SPEF estimated from {database.name}")
    stamp.write_text(signature)
    return netlist, spef, seconds


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
def read_values(path):
    """Lines 'key value...' of a session's result file."""
    path = require_file(path, "session results")
    values = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if parts:
            values.setdefault(parts[0], []).append(parts[1:])
    return values


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise ScriptError(f"unparsed output: {what} reads '{text}'")


def print_table(headers, rows, out=sys.stdout):
    widths = [len(header) for header in headers]
    for row in rows:
        widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
    line = "  ".join(header.ljust(width) for header, width in zip(headers, widths))
    print(line.rstrip(), file=out)
    print("  ".join("-" * width for width in widths), file=out)
    for row in rows:
        cells = []
        for index, (cell, width) in enumerate(zip(row, widths)):
            text = str(cell)
            numeric = re.match(r"^[-+]?[0-9.,]+%?$", text) is not None
            cells.append(text.rjust(width) if numeric and index else text.ljust(width))
        print("  ".join(cells).rstrip(), file=out)
