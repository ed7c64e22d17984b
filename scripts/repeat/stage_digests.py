#!/usr/bin/env python3
# ===========================================================================
# stage_digests.py   Layout digests of every stage of a build
# ===========================================================================

import argparse
import hashlib
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "levels"))
import levels  # noqa: E402
from levels import ScriptError  # noqa: E402

# The checkout's own path is written into the netlists' source attributes
# and the databases, so files are compared by content with it removed: a
# database as its DEF, a netlist without attributes.
ATTRIBUTE = re.compile(r"\(\*.*?\*\)")


def folders(build):
    tile = build / "mnr_tile" / "results" / "asap7" / "mnr_tile" / "base"
    quad = build / "mnr_quad" / "results" / "asap7" / "mnr_quad" / "base"
    return [
        ("mnr_tile", tile),
        ("mnr_tile", build / "mnr_tile" / "views"),
        ("mnr_quad", quad),
        ("mnr_quad", build / "mnr_quad" / "eco"),
        ("mnr_quad", build / "mnr_quad" / "detour"),
        ("mnr_quad", build / "mnr_quad" / "trim"),
    ]


def def_digest(database, work):
    definition = work / "stage.def"
    script = work / "write_def.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_def {{{definition}}}\nputs \"DEF WRITTEN\"\n")
    levels.run_tool(levels.openroad_command(script, 1), work / "write_def.log", marker="DEF WRITTEN")
    return hashlib.sha256(definition.read_bytes()).hexdigest()


def text_digest(path):
    text = path.read_text(errors="replace")
    if path.suffix == ".v":
        text = ATTRIBUTE.sub("", text)
    if path.suffix == ".sdc":
        # write_sdc lists derates on library cells in an order that varies
        # from run to run (address hashing); the order carries no meaning.
        text = "\n".join(sorted(text.splitlines()))
    if path.suffix == ".lib":
        text = re.sub(r'^\s*date\s*:.*$', "", text, flags=re.MULTILINE)
    return hashlib.sha256(text.encode()).hexdigest()


def digests(build):
    rows = []
    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch)
        for level, folder in folders(build):
            if not folder.is_dir():
                continue
            for path in sorted(folder.iterdir(), key=lambda item: (item.stat().st_mtime, item.name)):
                if not path.is_file():
                    continue
                if path.suffix == ".odb":
                    digest = def_digest(path, work)
                elif path.suffix in {".v", ".lib", ".lef", ".tsv", ".sdc"}:
                    digest = text_digest(path)
                else:
                    continue
                rows.append((level, str(path.relative_to(build)), digest))
                print(f"{level}\t{path.relative_to(build)}\t{digest[:16]}", flush=True)
    return rows


def read_table(path):
    table = []
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            raise ScriptError(f"unparsed line in {path}: {line}")
        table.append(tuple(fields))
    return table


def compare(first, second):
    other = {name: digest for _, name, digest in read_table(second)}
    first_difference = None
    lines = []
    for level, name, digest in read_table(first):
        if name not in other:
            state = "missing"
        elif other[name] == digest:
            state = "equal"
        else:
            state = "differs"
        if state == "differs" and first_difference is None:
            first_difference = name
        lines.append(f"{level:<9} {name:<60} {state}")
    return lines, first_difference


def main():
    parser = argparse.ArgumentParser(description="Layout digests of every stage of a build")
    parser.add_argument("--build", help="a build folder, whose digests are written to --out")
    parser.add_argument("--out")
    parser.add_argument("--compare", nargs=2, metavar="TABLE", help="two digest tables, in stage order of the first")
    arguments = parser.parse_args()
    try:
        if arguments.compare:
            lines, first = compare(*arguments.compare)
            print("\n".join(lines))
            if first:
                print(f"stage_digests: the builds first differ at {first}")
                return 1
            print("stage_digests: every stage that both builds hold is equal")
            return 0
        rows = digests(Path(arguments.build).resolve())
        with open(arguments.out, "w") as handle:
            handle.write("level\tfile\tsha256\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
    except ScriptError as error:
        print(f"stage_digests: FAIL, {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
