#!/usr/bin/env python3
# Hold at the partition's endpoints alone and in flat timing, by path class

import argparse
import csv
import re
import statistics
import sys

PORT_CHANNELS = [("scan_in", r"^scan_in"), ("rx", r"^rx_"), ("tx_tready", r"^tx_tready$"), ("req_ready", r"^req_ready$"),
                 ("rsp", r"^rsp_"), ("cmd", r"^cmd_"), ("reset", r"^rst_")]


def read(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["endpoint", "start", "slack_ps"]:
                raise ValueError(f"unexpected columns {reader.fieldnames}")
            rows = [(row["endpoint"], row["start"], float(row["slack_ps"])) for row in reader]
    except (OSError, ValueError, csv.Error) as error:
        raise SystemExit(f"hold_levels: FAIL cannot read {path}: {error}")
    if not rows:
        raise SystemExit(f"hold_levels: FAIL {path} lists no endpoint")
    return rows


def path_class(start, end):
    if "/" not in start:
        for name, pattern in PORT_CHANNELS:
            if re.search(pattern, start):
                return f"input_{name}"
        raise SystemExit(f"hold_levels: FAIL no class for the input {start}")
    if end.endswith("/SI"):
        return "scan_link"
    return "internal"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--alone", required=True, help="endpoints of the partition alone")
    parser.add_argument("--flat", required=True, help="endpoints of the four copies in flat timing")
    parser.add_argument("--label", required=True)
    parser.add_argument("--below", type=float, default=40.0, help="endpoints judged: flat slack below this, ps")
    args = parser.parse_args()

    # Worst slack of each endpoint over the four copies
    flat = {}
    for end, start, slack in read(args.flat):
        copy, _, pin = end.partition("/")
        if not re.fullmatch(r"u_ctx[0-3]", copy):
            raise SystemExit(f"hold_levels: FAIL {end} is not in a partition")
        flat[pin] = min(flat.get(pin, slack), slack)

    # Compare each register endpoint of the partition alone
    classes = {}
    missing = 0
    for end, start, slack in read(args.alone):
        if "/" not in end:
            continue
        if end not in flat:
            missing += 1
            continue
        classes.setdefault(path_class(start, end), []).append((slack, flat[end]))
    if missing:
        raise SystemExit(f"hold_levels: FAIL {missing} endpoints of the partition are not timed flat")

    # One row a class: how much worse flat timing reads hold than the partition alone
    print(f"| class ({args.label}) | endpoints | alone worst | flat worst | judged (flat < {args.below:.0f} ps) "
          f"| alone - flat median | alone - flat worst |")
    for name in sorted(classes):
        pairs = classes[name]
        judged = [alone - flat for alone, flat in pairs if flat < args.below]
        worst = max(judged) if judged else None
        print(f"| {name} | {len(pairs)} | {min(a for a, _ in pairs):.1f} | {min(f for _, f in pairs):.1f} | {len(judged)} "
              f"| {f'{statistics.median(judged):.1f}' if judged else ''} | {'' if worst is None else f'{worst:.1f}'} |")
        print(f"FIGURE hold_levels_{args.label}_{name} {len(judged)} {'' if worst is None else f'{worst:.1f}'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
