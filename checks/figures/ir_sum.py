#!/usr/bin/env python3
# Static IR drop of both levels added

import argparse
import json
import os
import re
import sys


def rail_drops(path):
    """Drop in percent of each rail from a sign-off report, or an error text."""
    if not os.path.isfile(path):
        return None, f"missing input {path}"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"{path} has no ir check (run without it?)"
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = re.search(r"([0-9.]+)\s*%", item.get("text", ""))
        if not match:
            return None, f"{path}: ir item '{name}' gives no percentage: {item.get('text', '')}"
        drops[name.split("/")[-1]] = float(match.group(1))
    if not drops:
        return None, f"{path}: ir check has no item by rail"
    return drops, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, nargs="+", help="report.json of each level")
    parser.add_argument("--limit", type=float, default=2.5)
    args = parser.parse_args()

    # Read each level's drops by rail
    totals = {}
    for path in args.report:
        drops, error = rail_drops(path)
        if drops is None:
            print(f"ir_sum: FAIL {error}")
            return 1
        print(f"ir_sum: {path}: " + ", ".join(f"{rail} {drop:.2f}%" for rail, drop in sorted(drops.items())))
        for rail, drop in drops.items():
            totals.setdefault(rail, []).append(drop)

    # Add the levels on each rail
    failed = False
    worst = 0.0
    for rail, drops in sorted(totals.items()):
        if len(drops) != len(args.report):
            print(f"ir_sum: FAIL rail {rail} is in {len(drops)} of {len(args.report)} reports")
            return 1
        total = sum(drops)
        worst = max(worst, total)
        print(f"ir_sum: {rail}: {' + '.join(f'{drop:.2f}' for drop in drops)} = {total:.2f}% (at most {args.limit}%)")
        failed |= total > args.limit
    print(f"FIGURE ir_drop_both_levels_pct {worst:.2f}")
    print(f"ir_sum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
