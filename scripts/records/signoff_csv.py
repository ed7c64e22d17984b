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
    arguments = parser.parse_args()

    rows = []
    for level in LEVELS:
        path = Path(arguments.signoff) / level / "report.json"
        if not path.is_file():
            print(f"signoff_csv: FAIL, missing file {path}")
            return 1
        report = json.loads(path.read_text())
        if not str(report.get("verdict", "")).startswith("SIGNOFF PASS"):
            print(f"signoff_csv: FAIL, {path} does not say SIGNOFF PASS")
            return 1
        figures = report.get("figures")
        if not isinstance(figures, dict) or not figures:
            print(f"signoff_csv: FAIL, no figures in {path}")
            return 1
        for name in sorted(figures):
            if "_slack_" in name and name.count("_") > 3:
                continue
            rows.append(f"{level},{name},{figures[name]}")

    Path(arguments.out).write_text("name,figure,value\n" + "\n".join(rows) + "\n")
    print(f"signoff_csv: {len(rows)} figures written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
