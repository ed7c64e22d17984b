# ===========================================================================
# integration.py   Stand-alone SDC files of both levels
# ===========================================================================

import gzip
import re
import subprocess
import textwrap
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import levels
from levels import ScriptError

HERE = Path(__file__).resolve().parent
PROJECT = levels.PROJECT_DIR
CORNERS = ["slow", "typical", "fast"]
MODES = levels.MODES

SOURCES = {
    "mnr_tile": {mode: "constraints/mnr_tile.sdc" for mode in MODES},
    "mnr_quad": {mode: f"constraints/mnr_quad_{mode}.sdc" for mode in MODES},
}
TITLES = {
    "mnr_tile": "Tile",
    "mnr_quad": "Quadrant",
}
MODE_TITLES = {
    "functional": "functional mode",
    "east_off": "east half powered off",
    "scan_shift": "scan shift at 100 MHz",
}
GATE_CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$', re.MULTILINE)
REFERENCE = re.compile(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]")


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=PROJECT,
                              capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=PROJECT,
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ScriptError(f"git failed: {error}")
    return head + (" with uncommitted changes" if dirty else "")


def clock_gate_library(path, out):
    """A run-time copy of a SEQ library whose ICG clock arcs have no when
    condition. With the kit's condition, (ENA) + (!ENA * SE), the timer
    passes no clock edge through a gate whose SE is held at 1, so in scan
    shift every register behind a clock gate would go untimed. Sign-off
    times with the condition removed in the same way."""
    folder = out / "work" / "liberty"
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
    scratch = copy.with_suffix(".tmp")
    scratch.write_text(patched)
    scratch.rename(copy)
    return copy


def libraries(level, corner, out):
    """Liberty files of a level's session, the hand-off's own views last."""
    found = [clock_gate_library(path, out) if "_SEQ_" in path.name else path
             for path in levels.cell_libraries(corner)]
    if level == "mnr_quad":
        found += [out / "clusters" / "mnr_cluster_edge.lib",
                  out / "clusters" / "mnr_cluster_middle.lib",
                  levels.LIB_DIR / "fakeram7_256x32.lib",
                  out / "mnr_tile" / f"mnr_tile_{corner}.lib"]
    return found


def record(level, mode, corner, out, work, threads, timeout, databases):
    """One session that sources the level's constraints as sign-off reads
    them, and writes the commands, the timer's dump and the endpoints."""
    stem = work / f"{level}_{mode}_{corner}"
    env = {
        "SDC_DESIGN": level,
        "SDC_ODB": databases[level],
        "SDC_LIBS": " ".join(str(path) for path in libraries(level, corner, out)),
        "SDC_SPEF": out / level / f"{level}_{corner}.spef",
        "SDC_INPUT": PROJECT / SOURCES[level][mode],
        "SDC_OUT": f"{stem}.body",
        "SDC_DUMP": f"{stem}.dump",
        "SDC_ENDPOINTS": f"{stem}.endpoints",
        "SIGNOFF_MODE": mode,
    }
    text, seconds = levels.run_tool(levels.openroad_command(HERE / "integration_sdc.tcl", threads),
                                    f"{stem}.log", env=env, timeout=timeout,
                                    marker="INTEGRATION SDC DONE")
    match = re.search(r"^TIMING FIGURES (.*)$", text, re.MULTILINE)
    if not match:
        raise ScriptError(f"no TIMING FIGURES line in {stem}.log")
    return (level, mode, corner), Path(f"{stem}.body").read_text(), seconds


def comment(text):
    return ["# " + line for line in textwrap.wrap(text, 73)]


def header(level, mode, corner, references, source, revision):
    name = f"{level}_{mode}_{corner}.sdc"
    rule = "# " + "=" * 75
    lines = [rule, f"# {name:<30} {TITLES[level]} constraints, {MODE_TITLES[mode]}", rule, ""]
    lines += comment(f"Written by scripts/handoff/integration_sdc.tcl from {source} at commit "
                     f"{revision}, as sign-off reads it in mode {mode} at the {corner} corner. "
                     "A timer reads this file alone. Times are in ps and capacitances in fF.")
    if references:
        lines.append("#")
        lines += comment("Port delays count from the clock pin of the register nearest the mean "
                         "clock arrival of their clock at the level's own registers on the routed "
                         f"layout at the {corner} corner. Sign-off chooses that register at each "
                         "corner, so each corner has a file of its own.")
        for clock, pin in references:
            lines.append(f"#   {clock:<9} {pin}")
    lines += ["", "set_units -time ps -capacitance fF"]
    return "\n".join(lines) + "\n", name


def write_sdc(out, work, databases, threads, timeout, jobs=4):
    """The SDC files of both levels in every mode and corner, as
    (level, mode, file, corner)."""
    work.mkdir(parents=True, exist_ok=True)
    tasks = [(level, mode, corner) for level in SOURCES for mode in MODES for corner in CORNERS]
    for level, _, corner in tasks:
        libraries(level, corner, out)
    bodies = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        running = [pool.submit(record, *task, out, work, threads, timeout, databases) for task in tasks]
        for future in running:
            key, body, seconds = future.result()
            bodies[key] = body
            print(f"handoff: constraints of {' '.join(key)} recorded in {seconds:.0f} s")

    revision = commit()
    written = []
    for (level, mode, corner), body in bodies.items():
        references = sorted(set(REFERENCE.findall(body)))
        clocks = [clock for clock, _ in references]
        if len(clocks) != len(set(clocks)):
            raise ScriptError(f"{level} {mode} {corner}: a clock has two reference registers")
        top, name = header(level, mode, corner, references, SOURCES[level][mode], revision)
        (out / level / name).write_text(top + body)
        written.append((level, mode, name, corner))
    return written
