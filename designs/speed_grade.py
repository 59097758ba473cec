#!/usr/bin/env python3
# Design description of a speed grade

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Write a level's design description at another clk_core period")
parser.add_argument("--base", required=True, help="design description at 830.08 MHz")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
args = parser.parse_args()

with open(args.base) as handle:
    design = json.load(handle)

# Set the period and target of clk_core
cores = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
if len(cores) != 1:
    print(f"speed_grade: FAIL {args.base} has {len(cores)} clk_core entries, expected 1")
    sys.exit(1)
cores[0]["period_ns"] = args.period_ns
cores[0]["target_ns"] = args.period_ns
text = json.dumps(design, indent=2) + "\n"

if args.check:
    try:
        with open(args.output) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"speed_grade: FAIL cannot read {args.output}: {error}")
        sys.exit(1)
    if committed != text:
        print(f"speed_grade: FAIL {args.output} differs from {args.base} at {args.period_ns} ns; run make designs")
        sys.exit(1)
    print(f"speed_grade: {args.output} matches {args.base} at {args.period_ns} ns")
else:
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"speed_grade: wrote {args.output}")
