#!/usr/bin/env python3
# Hold buffer table of a level by path class, and for the partition by port channel

import argparse
import csv
import statistics
import sys

CLASSES = {
    "amesbury_sem": ["rx", "tx", "req", "rsp", "cmd", "ready", "reset", "stream_port", "capture", "scan", "clk_apb",
                     "tick", "other", "partition_other"],
    "ctx_engine": ["scan_link", "scan_port", "input", "output", "bank", "internal"],
}
CHANNELS = ["rx", "tx", "req", "rsp", "cmd", "ready", "reset", "scan", "internal", "partition_other"]
FIELDS = ["buffer", "master", "class", "channel", "start", "end", "start_clock", "end_clock", "hold_slack_ps", "setup_slack_ps",
          "buffer_delay_ps", "path_buffers", "path_buffer_delay_ps", "launch_ps", "capture_ps"]
NUMBERS = ["hold_slack_ps", "buffer_delay_ps", "path_buffers", "path_buffer_delay_ps"]


def read(path, classes):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != FIELDS:
                raise ValueError(f"unexpected columns {reader.fieldnames}")
            rows = list(reader)
    except (OSError, ValueError, csv.Error) as error:
        raise SystemExit(f"hold_buffers: FAIL cannot read {path}: {error}")
    if not rows:
        raise SystemExit(f"hold_buffers: FAIL {path} lists no buffer")
    for line, row in enumerate(rows, start=2):
        if row["class"] == "untimed":
            raise SystemExit(f"hold_buffers: FAIL {path}:{line}: {row['buffer']} lies on no timed path")
        if row["class"] not in classes:
            raise SystemExit(f"hold_buffers: FAIL {path}:{line}: unknown class {row['class']}")
        try:
            for name in NUMBERS:
                row[name] = float(row[name])
            # An output port of the partition has no capture clock inside it
            both = row["capture_ps"] != "" and row["launch_ps"] != ""
            row["skew"] = float(row["capture_ps"]) - float(row["launch_ps"]) if both else None
            row["setup_slack_ps"] = float(row["setup_slack_ps"]) if row["setup_slack_ps"] else None
        except (TypeError, ValueError):
            raise SystemExit(f"hold_buffers: FAIL {path}:{line}: unparsed values in {row}")
    return rows


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def number(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fast", required=True, help="buffers timed at FF")
    parser.add_argument("--slow", help="the same buffers timed at SS")
    parser.add_argument("--excess", type=float, default=60.0, help="hold slack at FF counted as excess, ps")
    parser.add_argument("--label", default="")
    parser.add_argument("--level", default="amesbury_sem", choices=sorted(CLASSES))
    args = parser.parse_args()

    # Read both corners
    classes = CLASSES[args.level]
    fast = read(args.fast, classes)
    slow = {row["buffer"]: row for row in read(args.slow, classes)} if args.slow else {}
    for row in fast:
        if args.level == "ctx_engine" and row["channel"] not in CHANNELS:
            raise SystemExit(f"hold_buffers: FAIL {row['buffer']}: unknown channel {row['channel']}")

    # Group the buffers by class, and in the partition by class and channel
    groups = {name: [] for name in classes}
    for row in fast:
        groups[row["class"]].append(row)
    if args.level == "ctx_engine":
        for row in fast:
            if row["class"] in ("input", "output"):
                groups.setdefault(f"{row['class']}_{row['channel']}", []).append(row)

    # Print one row a class, and the totals
    header = ["class", "buffers", "endpoints", "most on a path", "hold FF worst", "hold FF median",
              f"over {args.excess:.0f} ps", "without buffers FF median", "capture - launch FF", "setup SS worst"]
    print("| " + " | ".join(header) + " |")
    figures = []
    for name, rows in list(groups.items()) + [("all", fast)]:
        if not rows:
            print(f"| {name} | 0 |" + " |" * (len(header) - 2))
            continue
        holds = [row["hold_slack_ps"] for row in rows]
        bare = [row["hold_slack_ps"] - row["path_buffer_delay_ps"] for row in rows]
        setups = [slow[row["buffer"]]["setup_slack_ps"] for row in rows
                  if row["buffer"] in slow and slow[row["buffer"]]["setup_slack_ps"] is not None]
        cells = [name, len(rows), len({row["end"] for row in rows}), int(max(row["path_buffers"] for row in rows)),
                 number(min(holds)), number(statistics.median(holds)), sum(value > args.excess for value in holds),
                 number(statistics.median(bare)), number(median([row["skew"] for row in rows])),
                 number(min(setups) if setups else None)]
        print("| " + " | ".join(str(cell) for cell in cells) + " |")
        figures.append(f"FIGURE hold_buffers_{name}{args.label} {len(rows)} {number(min(holds))}")
    print("\n".join(figures))
    print(f"hold_buffers: {len(fast)} buffers in {sum(bool(groups[name]) for name in classes)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
