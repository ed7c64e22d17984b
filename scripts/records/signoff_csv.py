#!/usr/bin/env python3
# ===========================================================================
# signoff_csv.py   Sign-off figures of both levels for runs/signoff.csv
# ===========================================================================

import argparse
import json
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
LEVELS = ["mnr_quad", "mnr_tile"]


def main():
    parser = argparse.ArgumentParser(description="Sign-off figures of both levels for runs/signoff.csv")
    parser.add_argument("--signoff", default=str(PROJECT / "build" / "signoff"))
    parser.add_argument("--out", default=str(PROJECT / "runs" / "signoff.csv"))
    parser.add_argument("--record-drift", action="store_true",
                        help="also take a FAIL whose only failing check is the record itself")
    arguments = parser.parse_args()

    # The figures recorded are those the file already lists: the main
    # figures of each level's sign-off line.
    listed = {}
    for line in Path(arguments.out).read_text().splitlines()[1:]:
        level, name, _ = line.split(",")
        listed.setdefault(level, []).append(name)

    rows = []
    for level in LEVELS:
        path = Path(arguments.signoff) / level / "report.json"
        if not path.is_file():
            print(f"signoff_csv: FAIL, missing file {path}")
            return 1
        report = json.loads(path.read_text())
        # A rebuild that moves a figure by more than the record's 2% fails
        # only the check against this file, which is what is rewritten here.
        failing = [name for name, check in report.get("checks", {}).items()
                   if check.get("status") not in ("pass", "n/a", "na")]
        drift_only = report.get("verdict") == "FAIL" and failing == ["record"]
        if report.get("verdict") != "PASS" and not (arguments.record_drift and drift_only):
            print(f"signoff_csv: FAIL, {path} does not say PASS"
                  f"{' (failing: ' + ', '.join(failing) + ')' if failing else ''}")
            return 1
        if drift_only:
            print(f"signoff_csv: {path} fails the record alone, taken with --record-drift")
        figures = report.get("figures")
        missing = [name for name in listed.get(level, []) if name not in (figures or {})]
        if not listed.get(level) or missing:
            print(f"signoff_csv: FAIL, {path} lacks {', '.join(missing) or 'every figure'}")
            return 1
        for name in listed[level]:
            rows.append(f"{level},{name},{float(figures[name]):.6g}")

    Path(arguments.out).write_text("name,figure,value\n" + "\n".join(rows) + "\n")
    print(f"signoff_csv: {len(rows)} figures written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
