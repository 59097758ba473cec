#!/usr/bin/env python3
# Power table of both levels and the whole design

import argparse
import json
import math
import os
import sys
import tomllib

PARTITION = "ctx_engine"
TOP = "amesbury_sem"
COPIES = 4
GROUPS = {"clock": "Clock", "registers": "Sequential", "logic": "Combinational", "macros": "Macro"}
FLAVORS = ["LVT", "RVT", "SLVT"]


def fail(text):
    print(f"power: FAIL {text}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"unparsed number '{text}' in {where}")
    if not math.isfinite(value):
        fail(f"unparsed number '{text}' in {where}")
    return value


def read_level(path):
    """One level's session report and its power groups."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    level = {"vt": {}, "macros": {}, "path": path}
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path} line {count}"
            if not words:
                continue
            if words[0] == "level" and len(words) == 2:
                level["name"] = words[1]
            elif words[0] == "activity" and len(words) == 4:
                level["activity"] = words[1]
                level["annotated"] = int(number(words[2], where))
                level["pins"] = int(number(words[3], where))
            elif words[0] == "groups" and len(words) == 2:
                level["groups_path"] = words[1]
            elif words[0] == "vt" and len(words) == 4:
                level["vt"][words[1]] = (int(number(words[2], where)), number(words[3], where))
            elif words[0] == "macro" and len(words) == 3:
                level["macros"][words[1]] = int(number(words[2], where))
            elif words[0] == "registers" and len(words) == 3:
                level["registers"] = int(number(words[1], where))
                level["gated"] = int(number(words[2], where))
            else:
                fail(f"unparsed line in {where}: {line.strip()}")
    for key in ["name", "activity", "groups_path", "registers"]:
        if key not in level:
            fail(f"{path} has no {key} line")
    for flavor in FLAVORS:
        if flavor not in level["vt"]:
            fail(f"{path} has no count of {flavor} cells")
    if not os.path.isfile(level["groups_path"]):
        fail(f"missing input {level['groups_path']}")
    try:
        with open(level["groups_path"]) as handle:
            groups = json.load(handle)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        fail(f"unparsed power report {level['groups_path']}: {error}")
    level["power"] = {}
    for group in list(GROUPS.values()) + ["Total"]:
        for part in ["internal", "switching", "leakage", "total"]:
            value = groups.get(group, {}).get(part) if isinstance(groups.get(group), dict) else None
            if not isinstance(value, (int, float)) or not math.isfinite(value):
                fail(f"power report {level['groups_path']} has no {part} power of {group}")
            level["power"][(group, part)] = value * 1e3
    return level


def estimates(path):
    """Added power of each macro in mW, from a limits file's [power] table."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"unparsed limits file {path}: {error}")
    return limits.get("power", {}).get("macro_mw", {})


def columns(level, added, hardened):
    """Dynamic power by group, leakage and total of one level, in mW."""
    power = level["power"]
    row = {name: power[(group, "internal")] + power[(group, "switching")] for name, group in GROUPS.items()}
    row["leakage"] = power[("Total", "leakage")]
    row["estimates"] = 0.0
    for master, count in level["macros"].items():
        if master in hardened:
            continue
        if master not in added:
            fail(f"{level['name']}: macro {master} has no power estimate in the limits")
        row["estimates"] += count * added[master]
    row["macros"] += row["estimates"]
    row["total"] = row["clock"] + row["registers"] + row["logic"] + row["macros"] + row["leakage"]
    check = power[("Total", "total")] + row["estimates"]
    if abs(row["total"] - check) > 1e-3 * max(1.0, check):
        fail(f"{level['name']}: groups add up to {row['total']:.3f} mW, the report's total to {check:.3f}")
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="session report of the partition")
    parser.add_argument("--top", required=True, help="session report of the top, partitions as views")
    parser.add_argument("--limits", nargs=2, required=True, metavar=("PARTITION", "TOP"))
    parser.add_argument("--label", default="", help="name of the layouts in the FIGURE lines")
    arguments = parser.parse_args()

    partition = read_level(arguments.partition)
    top = read_level(arguments.top)
    if partition["name"] != PARTITION or top["name"] != TOP:
        fail(f"levels are {partition['name']} and {top['name']}, not {PARTITION} and {TOP}")
    if top["macros"].get(PARTITION) != COPIES:
        fail(f"the top holds {top['macros'].get(PARTITION, 0)} partitions, not {COPIES}")

    # Add each macro's estimate; a partition at the top counts with its own run's power, as sign-off counts it
    part_row = columns(partition, estimates(arguments.limits[0]), [])
    top_row = columns(top, estimates(arguments.limits[1]), [PARTITION])
    design_row = {key: top_row[key] + COPIES * part_row[key] for key in top_row}
    rows = [("ctx_engine, one partition", "ctx_engine", part_row, partition),
            ("amesbury_sem, own logic", "amesbury_sem", top_row, top)]

    for level in (partition, top):
        print(f"power: {level['name']}: activity of {level['annotated']} of {level['pins']} pins from the "
              f"workload run that sign-off simulated on the routed netlist ({level['activity']})")
    print(f"power: a partition counts at the top with its own workload's power, {part_row['total']:.2f} mW; "
          f"macros hold the memories' Liberty power and the specification's estimates "
          f"({part_row['estimates']:.1f} mW a partition, {top_row['estimates']:.1f} mW in the top)")
    print()
    header = f"{'TT, mW':<34}{'clock':>8}{'regs':>8}{'logic':>8}{'macros':>8}{'leakage':>9}{'total':>9}"
    print(header)
    print("-" * len(header))
    for title, _, row, _ in rows + [(f"whole design (top + {COPIES} partitions)", "design", design_row, None)]:
        print(f"{title:<34}{row['clock']:>8.2f}{row['registers']:>8.2f}{row['logic']:>8.2f}"
              f"{row['macros']:>8.2f}{row['leakage']:>9.3f}{row['total']:>9.2f}")
    print()

    # Clock gating and thresholds
    registers = top["registers"] + COPIES * partition["registers"]
    gated = top["gated"] + COPIES * partition["gated"]
    header = f"{'cells and gating':<34}{'regs':>8}{'gated':>8}{'LVT':>8}{'RVT':>8}{'SLVT':>8}{'cell leak uW':>13}"
    print(header)
    print("-" * len(header))
    design_vt = {flavor: tuple(top["vt"][flavor][i] + COPIES * partition["vt"][flavor][i] for i in range(2))
                 for flavor in FLAVORS}
    summary = [("ctx_engine, one partition", partition["registers"], partition["gated"], partition["vt"]),
               ("amesbury_sem, own logic", top["registers"], top["gated"], top["vt"]),
               (f"whole design", registers, gated, design_vt)]
    for title, count, behind, vt in summary:
        leakage = sum(vt[flavor][1] for flavor in FLAVORS) * 1e6
        print(f"{title:<34}{count:>8}{100.0 * behind / count:>7.1f}%"
              + "".join(f"{vt[flavor][0]:>8}" for flavor in FLAVORS) + f"{leakage:>13.2f}")
    print()

    suffix = f"_{arguments.label}" if arguments.label else ""
    for _, name, row, _ in rows + [(None, "design", design_row, None)]:
        for key in ["clock", "registers", "logic", "macros", "leakage", "total"]:
            print(f"FIGURE power_{key}_mw_{name}{suffix} {row[key]:.4f}")
    for title, count, behind, vt in summary:
        name = {"ctx_engine, one partition": "ctx_engine", "amesbury_sem, own logic": "amesbury_sem"}.get(title, "design")
        print(f"FIGURE gated_register_pct_{name}{suffix} {100.0 * behind / count:.1f}")
        for flavor in FLAVORS:
            print(f"FIGURE cells_{flavor.lower()}_{name}{suffix} {vt[flavor][0]}")
        print(f"FIGURE cell_leakage_uw_{name}{suffix} {sum(vt[f][1] for f in FLAVORS) * 1e6:.3f}")
    print(f"power: PASS whole design {design_row['total']:.1f} mW at TT on the workload")


if __name__ == "__main__":
    main()
