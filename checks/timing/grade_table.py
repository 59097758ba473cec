"""Speed grade tables from the timing sessions of checks-grade"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

PARTITIONS = ["u_ctx0", "u_ctx1", "u_ctx2", "u_ctx3"]
PREFIX = {"ctx": "", "top": "", "flat": "u_ctx[0-3]/"}
REPEATER = re.compile(r"^(BUF|INV|HB)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(text):
    print(f"grade_table: FAIL {text}")
    sys.exit(1)


def read_classes(path, level, mode):
    """Class rows of one level and mode, with the prefix and placements filled in."""
    classes = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        levels, modes, key, label, start, through, end = line.split("\t")
        if level not in levels.split(",") or mode not in modes.split(","):
            continue
        placements = ["0", "1", "2", "3"] if "{N}" in line else [""]
        for placement in placements:
            def fill(text):
                return text.replace("{P}", PREFIX[level]).replace("{N}", placement)
            classes.append({"key": fill(key), "label": label, "from": fill(start),
                            "through": fill(through), "to": fill(end)})
    return classes


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def matches(selector, check, role):
    """Whether a path's start (from), any pin (through) or end (to) falls under a selector."""
    if selector == "-":
        return True
    kind, pattern = selector.split(":", 1)
    points = check["source_path"]
    pin = check["startpoint"] if role == "from" else check["endpoint"]
    if kind in ("regs", "macros"):
        instance = instance_of(pin)
        return bool(instance) and re.fullmatch(pattern, instance) is not None
    if kind == "si":
        return pin.endswith("/SI") and re.fullmatch(pattern, instance_of(pin)) is not None
    if kind == "ports":
        return "/" not in pin and any(fnmatch.fnmatchcase(pin, glob) for glob in pattern.split())
    if kind == "pins":
        names = [point["pin"] for point in points] if role == "through" else [pin]
        return any(fnmatch.fnmatchcase(name, glob) for name in names for glob in pattern.split())
    if kind == "clock":
        if role == "to" and "target_clock" not in check:
            # A bounded path (set_max_delay) names no capture clock; its start clock decides
            return True
        clock = check.get("source_clock") if role == "from" else check.get("target_clock")
        return clock == pattern
    fail(f"selector {selector}")


def read_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        name, length = line.split("\t")
        lengths[name.replace("\\", "")] = float(length)
    return lengths


def net_length(net, level, lengths):
    """Routed length of a net, the partition's own for a net inside a placement."""
    head, _, rest = net.partition("/")
    if level == "ctx":
        return lengths["ctx"].get(net)
    if head in PARTITIONS and rest:
        return lengths["ctx"].get(rest)
    return lengths["top"].get(net)


def describe(check, level, lengths, means):
    """Slack, depth, wire length, skew and load of one path."""
    points = check["source_path"]
    start = instance_of(check["startpoint"])
    end = instance_of(check["endpoint"])
    cells = []
    for point in points:
        instance = point.get("instance", "")
        if not instance or instance in (start, end) or not STANDARD_CELL.search(point.get("cell", "")):
            continue
        if not cells or cells[-1][0] != instance:
            cells.append((instance, point["cell"]))
    nets = []
    for point in points:
        net = point.get("net")
        if net and net not in nets:
            nets.append(net)
    missing = [net for net in nets if net_length(net, level, lengths) is None]
    length = sum(net_length(net, level, lengths) or 0.0 for net in nets)
    load = max([point.get("capacitance", 0.0) or 0.0 for point in points] + [0.0]) * 1e15

    # Skew: capture clock latency less launch clock latency, with the common path's credit; a port launches
    # or captures at the mean
    side = check["path_type"]
    launch = check["source_clock_path"][-1]["arrival"] * 1e12 if check.get("source_clock_path") else None
    capture = check["target_clock_path"][-1]["arrival"] * 1e12 if check.get("target_clock_path") else None
    mean = means.get("late" if side == "max" else "early")
    if launch is None and capture is not None and mean is not None:
        skew = capture - mean
    elif capture is None and launch is not None and mean is not None:
        skew = mean - launch
    elif launch is not None and capture is not None:
        skew = capture - launch + check.get("crpr", 0.0) * 1e12
    else:
        skew = None
    if check.get("source_clock") != check.get("target_clock"):
        skew = None
    return {
        "slack": check["slack"] * 1e12,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "depth": len(cells),
        "repeaters": sum(1 for _, cell in cells if REPEATER.match(cell)),
        "length": length,
        "missing": len(missing),
        "nets": len(nets),
        "skew": skew,
        "crpr": check.get("crpr", 0.0) * 1e12,
        "load": load,
    }


def read_session(folder, level, classes, lengths):
    """Summary and each class's worst path of one session folder."""
    folder = Path(folder)
    if not (folder / "summary.txt").exists():
        fail(f"no summary in {folder}")
    summary = {}
    for line in (folder / "summary.txt").read_text().splitlines():
        name, value = line.split()
        summary[name] = float(value)
    period = summary["period"]
    means = {}
    for side in ("late", "early"):
        for name in (side, f"core_{side}"):
            if f"mean_{name}" in summary:
                means[side] = summary[f"mean_{name}"]
    rows = {}
    for cls in classes:
        path = folder / f"class_{cls['key']}.json"
        if not path.exists():
            fail(f"missing {path}")
        checks = json.loads(path.read_text())["checks"]
        rows[cls["key"]] = describe(checks[0], level, lengths, means) if checks else None

    # The worst endpoint that no class holds
    other = None
    worst = sorted(json.loads((folder / "worst.json").read_text())["checks"], key=lambda check: check["slack"])
    for check in worst:
        held = any(matches(cls["from"], check, "from") and matches(cls["through"], check, "through")
                   and matches(cls["to"], check, "to") for cls in classes)
        if not held:
            other = describe(check, level, lengths, means)
            break
    return summary, rows, other


def short(name, width=58):
    name = name.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "").replace("$_SDFF_PP0_", "")
    return name if len(name) <= width else "..." + name[-(width - 3):]


def number(value, digits=1):
    return "-" if value is None else f"{value:+.{digits}f}" if digits else f"{value:.0f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade-dir", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--periods", nargs=2, default=["1205", "1111"])
    parser.add_argument("--levels", nargs="+", default=["ctx", "top", "flat"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = Path(args.grade_dir)
    lengths = {}
    for level in ("ctx", "top"):
        if level not in args.levels and "flat" not in args.levels:
            lengths[level] = {}
            continue
        path = root / f"{level}_{args.periods[0]}_SS_func" / "lengths.tsv"
        if not path.exists():
            fail(f"missing {path}")
        lengths[level] = read_lengths(path)
    lines = []
    records = []
    for level in args.levels:
        for mode in ("func", "shift"):
            classes = read_classes(args.classes, level, mode)
            sessions = {}
            for period in args.periods:
                for corner in ("SS", "FF"):
                    folder = root / f"{level}_{period}_{corner}_{mode}"
                    if not folder.exists():
                        fail(f"missing session {folder}")
                    sessions[period, corner] = read_session(folder, level, classes, lengths)
            first, second = args.periods

            # Summary of the level and mode
            lines.append(f"SUMMARY {level} {mode}")
            for period in args.periods:
                setup = sessions[period, "SS"][0]
                hold = sessions[period, "FF"][0]
                lines.append(
                    f"  {period} ps: setup SS worst {setup['setup_worst']:+.1f} ps, TNS {setup['setup_tns']:.1f} ps, "
                    f"{setup['setup_failing']:.0f} failing; hold FF worst {hold['hold_worst']:+.1f} ps, "
                    f"TNS {hold['hold_tns']:.1f} ps, {hold['hold_failing']:.0f} failing")
                records.append({"level": level, "mode": mode, "period": period, **{
                    f"setup_{k}": setup[f"setup_{k}"] for k in ("worst", "tns", "failing")}, **{
                    f"hold_{k}": hold[f"hold_{k}"] for k in ("worst", "tns", "failing")}})

            # Worst path of each class at SS, and hold at FF
            for cls in classes + [{"key": "other", "label": "Other, worst endpoint of no class"}]:
                rows = {}
                for period in args.periods:
                    for corner in ("SS", "FF"):
                        _, found, other = sessions[period, corner]
                        rows[period, corner] = other if cls["key"] == "other" else found[cls["key"]]
                base = rows[first, "SS"]
                late = rows[second, "SS"]
                hold = [rows[period, "FF"] for period in args.periods]
                if base is None:
                    lines.append(f"CLASS {level} {mode} {cls['key']}: no path ({cls['label']})")
                    continue
                lines.append(
                    f"CLASS {level} {mode} {cls['key']}\t{cls['label']}\t{number(base['slack'])}\t"
                    f"{number(late['slack']) if late else '-'}\t{base['depth']}\t{base['repeaters']}\t"
                    f"{base['length']:.0f}\t{number(base['skew'])}\t{base['load']:.1f}\t"
                    f"{number(hold[0]['slack']) if hold[0] else '-'}\t{number(hold[1]['slack']) if hold[1] else '-'}\t"
                    f"{short(base['start'])} -> {short(base['end'])}"
                    + (f"\t{base['missing']} of {base['nets']} nets without length" if base["missing"] else "")
                    + (f"\t1111 path: {short(late['start'])} -> {short(late['end'])}"
                       if late and (late['start'], late['end']) != (base['start'], base['end']) else ""))
                records.append({"level": level, "mode": mode, "class": cls["key"], "label": cls["label"],
                                "setup": {p: rows[p, "SS"] for p in args.periods},
                                "hold": {p: rows[p, "FF"] for p in args.periods}})
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.out).with_suffix(".json").write_text(json.dumps(records, indent=1))
    print("\n".join(lines))
    print(f"grade_table: wrote {args.out}")


if __name__ == "__main__":
    main()
