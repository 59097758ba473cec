#!/usr/bin/env python3
# Hand-off views of a level

import argparse
import collections
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# Supply of the kit's corners, as each Liberty view must state it
CORNER_VOLTAGE = {"slow": 0.63, "typical": 0.70, "fast": 0.77}


def head(path, size=65536):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def tail(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - size))
        return handle.read().decode("latin-1")


def contains(path, pattern):
    with open(path, "rb") as handle:
        for line in handle:
            if re.search(pattern, line):
                return True
    return False


def check_gds(path, level, merged):
    if head(path, 4).encode("latin-1") != b"\x00\x06\x00\x02":
        return "no GDSII header record"
    if not merged:
        return None

    # Read the layout and look for the merged cells' geometry
    try:
        import klayout.db as db
    except ImportError:
        return "cannot check the merged cells: no klayout module"
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return f"top cells {tops}, not {level}"
    for name in merged:
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty():
            return f"cell {name} is not merged (no geometry)"
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    if empty:
        print(f"handoff: note: {os.path.basename(path)} has cells without geometry: {' '.join(empty)}")
    return None


def check_lef(path, level):
    text = open(path, encoding="latin-1").read()
    size = re.search(rf"MACRO {re.escape(level)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not size:
        return f"no MACRO {level} with a SIZE"
    if "END LIBRARY" not in text:
        return "no END LIBRARY, cut short?"
    width, height = float(size[1]), float(size[2])

    # Sort the signal pins by side and layer, and find the supply pins and obstructions
    sides = collections.Counter()
    supplies = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        use = re.search(r"USE (\w+)", body)
        shape = re.search(r"LAYER (\w+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
        if not use or not shape:
            return f"pin {name} has no USE or no shape"
        layer = shape[1]
        left, bottom, right, top = (float(value) for value in shape.groups()[1:])
        if use[1] in ("POWER", "GROUND"):
            supplies[name] = (use[1], sorted(set(re.findall(r"LAYER (\w+)", body))))
            continue
        side = ("south" if bottom <= 0.01 else "north" if top >= height - 0.01 else
                "west" if left <= 0.01 else "east" if right >= width - 0.01 else "inside")
        sides[(side, layer)] += 1
    uses = {use for use, _ in supplies.values()}
    if not sides:
        return "no signal pin"
    if uses != {"POWER", "GROUND"}:
        return f"supply pins {sorted(supplies)} do not give both power and ground"
    if any(side == "inside" for side, _ in sides):
        return "a signal pin lies off the outline"
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not obstruction:
        return "no obstruction"

    # Report what an integrator reads off the abstract
    pins = ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(sides.items()))
    supply = ", ".join(f"{name} on {' '.join(layers)}" for name, (_, layers) in sorted(supplies.items()))
    blocked = sorted(set(re.findall(r"LAYER (M\d+)", obstruction[1])), key=lambda name: int(name[1:]))
    print(f"handoff: {os.path.basename(path)}: {width} x {height} um; {sum(sides.values())} signal pins: {pins}; "
          f"supply {supply}; obstructions on {' '.join(blocked)}")
    return None


def check_lib(path, level, corner):
    text = head(path)
    if not re.search(rf"library \({re.escape(level)}_{corner}\)", text):
        return f"no library {level}_{corner}"
    voltage = re.search(r"nom_voltage : ([\d.]+)", text)
    if not voltage or abs(float(voltage[1]) - CORNER_VOLTAGE[corner]) > 1e-6:
        return f"nominal voltage {voltage[1] if voltage else 'missing'}, not the {corner} corner's {CORNER_VOLTAGE[corner]}"
    if not contains(path, rf'^\s*cell\s*\(\s*"?{re.escape(level)}"?\s*\)'.encode()):
        return f"no cell ({level})"
    if not tail(path).rstrip().endswith("}"):
        return "does not end with a closing brace, cut short?"
    return None


def check_spef(path, level):
    text = head(path, 4096)
    if not text.startswith("*SPEF"):
        return "no *SPEF header"
    if f'*DESIGN "{level}"' not in text:
        return f'no *DESIGN "{level}"'
    if not contains(path, rb"^\*D_NET "):
        return "no net"
    if not tail(path).rstrip().endswith("*END"):
        return "does not end with *END, cut short?"
    return None


def check_verilog(path, level):
    if not re.search(rf"\bmodule {re.escape(level)}\b", head(path, 1 << 20)):
        return f"no module {level} at its start"
    if not tail(path).rstrip().endswith("endmodule"):
        return "does not end with endmodule, cut short?"
    return None


def check_sdc(path, mode, period):
    text = open(path, encoding="latin-1").read()
    if "create_clock" not in text:
        return "no create_clock"
    if f"\nset clk_core_period {period}\n" not in text:
        return f"clk_core's period is not set to {period} ps"
    scan_en = {"func": 0, "shift": 1}[mode]
    if f"set_case_analysis {scan_en} [get_ports scan_en]" not in text:
        return f"scan_en is not held at {scan_en}"
    return None


def check_insertion(path):
    try:
        value = float(open(path).read().strip())
    except ValueError:
        return "not a number"
    return None if value > 0 else f"insertion {value} ps"


def check_windows(path):
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("# Generated by"):
        return "no generator line"
    if len(lines) < 3 or not lines[1].startswith("ports,mode,direction"):
        return "no header or no window"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--windows", action="store_true", help="the level ships its port windows")
    parser.add_argument("--grades", nargs="+", required=True, metavar="GRADE=PERIOD",
                        help="speed grades and their clk_core period in ps, one set of constraints each")
    parser.add_argument("--merged", nargs="*", default=[], help="cells that the GDS must hold with geometry")
    args = parser.parse_args()
    level = args.level

    # List the views a level ships
    views = [(f"{level}.gds", lambda path: check_gds(path, level, args.merged)),
             (f"{level}.lef", lambda path: check_lef(path, level)),
             (f"{level}.v", lambda path: check_verilog(path, level))]
    for corner in CORNERS:
        views += [(f"{level}_{corner}.lib", lambda path, corner=corner: check_lib(path, level, corner)),
                  (f"{level}_{corner}.spef", lambda path: check_spef(path, level)),
                  (f"{level}_{corner}.insertion", check_insertion)]
    for grade, period in (entry.split("=", 1) for entry in args.grades):
        for mode in MODES:
            views.append((f"{level}_{grade}.{mode}.sdc",
                          lambda path, mode=mode, period=period: check_sdc(path, mode, period)))
        if args.windows:
            views.append((f"{level}_{grade}.port_windows.csv", check_windows))

    # Check each one, and name every one that is missing, empty or malformed
    failed = []
    for name, check in views:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            problem = "missing"
        elif os.path.getsize(path) == 0:
            problem = "empty"
        else:
            try:
                problem = check(path)
            except (OSError, UnicodeDecodeError, RuntimeError) as error:
                problem = f"cannot be read: {error}"
        if problem:
            failed.append(name)
            print(f"handoff: FAIL {path}: {problem}")
        else:
            print(f"handoff: {path}: {os.path.getsize(path):,} bytes")

    # Name what the folder holds beyond the list
    listed = {name for name, _ in views}
    others = sorted(set(os.listdir(args.dir)) - listed) if os.path.isdir(args.dir) else []
    if others:
        print(f"handoff: note: {args.dir} also holds {' '.join(others)}, which is no hand-off view")

    if failed:
        print(f"handoff: {level}: FAIL {len(failed)} of {len(views)} views: {' '.join(failed)}")
        return 1
    print(f"handoff: {level}: PASS, {len(views)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
