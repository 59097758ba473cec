#!/usr/bin/env python3
# Partition port budgets as a Tcl list

import argparse
import os
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the partition's configuration and the files it includes
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        entries = list(config.get("timing", {}).get("port", []))
        includes = config.get("include", [])
        for path in [includes] if isinstance(includes, str) else includes:
            with open(os.path.join(ROOT, path), "rb") as handle:
                entries += tomllib.load(handle).get("timing", {}).get("port", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"budgets: FAIL cannot read {args.config} or its includes: {error}")
        return 1

    # Keep the entries of the mode that give a window, in their order
    rules = []
    for entry in entries:
        if args.mode not in entry.get("modes", [args.mode]):
            continue
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        for key in ("input", "output"):
            if f"{key}_ns" in entry:
                low, high = entry[f"{key}_ns"]
                rules.append((key, names, "ns", low, high))
            elif f"{key}_pct" in entry:
                low, high = entry[f"{key}_pct"]
                rules.append((key, names, "pct", low, high))
    if not rules:
        print(f"budgets: FAIL no port budget for mode {args.mode} in {args.config}")
        return 1

    # Write one rule a line: direction, names, unit, least, most
    with open(args.out, "w") as handle:
        for key, names, unit, low, high in rules:
            handle.write(f"{{{key} {{{' '.join(names)}}} {unit} {low} {high}}}\n")
    print(f"budgets: {len(rules)} budget rules for mode {args.mode} from {args.config} -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
