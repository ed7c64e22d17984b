#!/usr/bin/env python3
# ===========================================================================
# clock_pin_slews.py   Runs clock_pin_slews.tcl on a build's sign-off data
# ===========================================================================

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--checkout", required=True, help="checkout whose build/ holds the sign-off runs")
parser.add_argument("--tile-views", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--corner", default="fast")
arguments = parser.parse_args()

scripts = Path(arguments.checkout) / "scripts"
sys.path.insert(0, str(scripts / "flat_timing"))
sys.path.insert(0, str(scripts / "levels"))
import boundary_compare  # noqa: E402
import flat_timing  # noqa: E402

boundary_compare.SESSION = Path(__file__).resolve().parent / "clock_pin_slews.tcl"
options = boundary_compare.parse_arguments(["--tile-views", arguments.tile_views, "--work", arguments.work])
inputs = flat_timing.session_inputs(options, arguments.corner, [])
for kind in ["view", "flat"]:
    boundary_compare.run_session(kind, "functional", arguments.corner, inputs, options, 2, [])
    results = Path(arguments.work) / "sessions" / f"functional_{arguments.corner}" / kind / "results.tsv.slews"
    print(f"{kind}:")
    print(results.read_text())
