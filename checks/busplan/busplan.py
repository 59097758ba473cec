#!/usr/bin/env python3
# Bus plan against the routed design

import argparse
import csv
import re
import sys

STRUCTURE = ["width", "from", "to", "stations", "latency", "repeaters", "buffers", "inverters", "logic"]
EXACT = ["Width", "Ends", "Layers", "Stations", "Repeaters", "Latency"]
SLACK = ["Setup (ps)", "Hold (ps)"]
SLACK_TOLERANCE_PS = 5.0


def fail(text):
    print(f"busplan: FAIL {text}")
    sys.exit(1)


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"missing input {path} ({error.strerror})")
    if not rows:
        fail(f"no rows in {path}")
    return rows


def metal_order(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        fail(f"unknown layer {layer}")
    return int(match.group(1))


def layer_text(layers):
    """Write used layers as ranges, such as M2-M7 or M2-M4 M6."""
    numbers = sorted(metal_order(layer) for layer in layers)
    groups = []
    for number in numbers:
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return " ".join(f"M{low}" if low == high else f"M{low}-M{high}" for low, high in groups)


def weighted_share(items, share):
    """Height below which the given share of the run length lies."""
    items = sorted(items)
    total = sum(length for _, length in items)
    running = 0.0
    for height, length in items:
        running += length
        if running >= share * total:
            return height
    return items[-1][0]


def merge(arguments):
    # Read both corners and check that they saw one structure
    print(f"busplan: merging {arguments.slow}, {arguments.fast}, {arguments.layers}, {arguments.places} and {arguments.runs}")
    slow = {row["bus"]: row for row in read_rows(arguments.slow)}
    fast = {row["bus"]: row for row in read_rows(arguments.fast)}
    if list(slow) != list(fast):
        fail("the corners list different buses")
    for bus, row in slow.items():
        for field in STRUCTURE:
            if row[field] != fast[bus][field]:
                fail(f"{bus}: {field} differs between corners ({row[field]} against {fast[bus][field]})")

    # Add up wire by bus and layer
    lengths = {}
    for row in read_rows(arguments.layers):
        if row["bus"] not in slow:
            fail(f"layer row for unknown bus {row['bus']}")
        try:
            length = float(row["length_um"])
        except ValueError:
            fail(f"unparsed length {row['length_um']!r} of {row['bus']}")
        lengths.setdefault(row["bus"], {})[row["layer"]] = length
    all_layers = sorted({layer for table in lengths.values() for layer in table}, key=metal_order)

    # Find the band that holds the middle 80% of each bus's long horizontal runs
    runs = {}
    for row in read_rows(arguments.runs):
        runs.setdefault(row["bus"], []).append((float(row["y_um"]), float(row["length_um"])))
    bands = {bus: f"{weighted_share(items, 0.1):.0f}-{weighted_share(items, 0.9):.0f}" for bus, items in runs.items()}

    # Place the stations
    places = {}
    for row in read_rows(arguments.places):
        places.setdefault(row["bus"], []).append(
            f"{row['station']} at ({float(row['x_um']):.0f}, {float(row['y_um']):.0f})")

    # Write the measured table
    fields = ["bus", "width", "ends", "layers", "wire_um", "stations", "repeaters", "buffers", "inverters", "logic",
              "setup_ps", "hold_ps", "latency", "setup_slow_ps", "hold_slow_ps", "setup_fast_ps", "hold_fast_ps",
              "setup_pin", "hold_pin", "band_y_um", "station_places"] + [f"{layer}_um" for layer in all_layers]
    rows = []
    for bus, row in slow.items():
        table = lengths.get(bus)
        if not table:
            fail(f"{bus}: no routed wire found")
        used = [layer for layer in all_layers if table.get(layer, 0.0) > 0.0]
        corners = {"slow": row, "fast": fast[bus]}
        setup = min(float(corner["setup_ps"]) for corner in corners.values())
        hold = min(float(corner["hold_ps"]) for corner in corners.values())
        worst_setup = min(corners.values(), key=lambda corner: float(corner["setup_ps"]))
        worst_hold = min(corners.values(), key=lambda corner: float(corner["hold_ps"]))
        measured = {
            "bus": bus,
            "width": row["width"],
            "ends": f"{row['from']} to {row['to']}",
            "layers": layer_text(used),
            "wire_um": f"{sum(table.values()):.0f}",
            "stations": row["stations"] or "none",
            "repeaters": row["repeaters"],
            "buffers": row["buffers"],
            "inverters": row["inverters"],
            "logic": row["logic"],
            "setup_ps": f"{setup:.1f}",
            "hold_ps": f"{hold:.1f}",
            "latency": row["latency"],
            "setup_slow_ps": row["setup_ps"],
            "hold_slow_ps": row["hold_ps"],
            "setup_fast_ps": fast[bus]["setup_ps"],
            "hold_fast_ps": fast[bus]["hold_ps"],
            "setup_pin": worst_setup["setup_pin"],
            "hold_pin": worst_hold["hold_pin"],
            "band_y_um": bands.get(bus, ""),
            "station_places": "; ".join(places.get(bus, [])),
        }
        measured.update({f"{layer}_um": f"{table.get(layer, 0.0):.1f}" for layer in all_layers})
        rows.append(measured)
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    print(f"busplan: {len(rows)} buses -> {arguments.out}")

    # Report the figures
    for row in rows:
        print(f"FIGURE busplan_{row['bus']}_setup_slack_ps {row['setup_ps']}")
        print(f"FIGURE busplan_{row['bus']}_hold_slack_ps {row['hold_ps']}")
        print(f"FIGURE busplan_{row['bus']}_latency_cycles {row['latency']}")
    print(f"FIGURE busplan_buses {len(rows)}")
    print(f"FIGURE busplan_worst_setup_slack_ps {min(float(row['setup_ps']) for row in rows):.1f}")
    print(f"FIGURE busplan_worst_hold_slack_ps {min(float(row['hold_ps']) for row in rows):.1f}")


def plan_table(path):
    """Read the first list-table of the plan whose header starts with Bus."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"missing input {path} ({error.strerror})")
    tables = []
    rows = None
    for number, line in enumerate(lines, 1):
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        row_start = re.match(r"^   \* - ?(.*)$", line)
        cell_start = re.match(r"^     - ?(.*)$", line)
        if row_start:
            rows.append([row_start.group(1)])
        elif cell_start and rows:
            rows[-1].append(cell_start.group(1))
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() == "" or line.startswith("   :"):
            continue
        else:
            rows = None
    for rows in tables:
        if rows and rows[0][0].strip() == "Bus":
            header = [cell.strip() for cell in rows[0]]
            plan = {}
            for row in rows[1:]:
                if len(row) != len(header):
                    fail(f"{path}: row {row[0]!r} has {len(row)} cells, the header {len(header)}")
                cells = {name: plain(cell) for name, cell in zip(header, row)}
                plan[cells["Bus"]] = cells
            return header, plan
    fail(f"{path}: no bus table (a list-table whose first column is Bus)")


def plain(text):
    return " ".join(text.replace("``", "").split())


def measured_cells(row):
    return {
        "Bus": row["bus"],
        "Width": row["width"],
        "Ends": row["ends"],
        "Layers": row["layers"],
        "Stations": row["stations"],
        "Repeaters": row["repeaters"],
        "Setup (ps)": row["setup_ps"],
        "Hold (ps)": row["hold_ps"],
        "Latency": row["latency"],
    }


def compare(arguments):
    # Read the plan and the measurement
    print(f"busplan: comparing {arguments.plan} with {arguments.measured}")
    header, plan = plan_table(arguments.plan)
    for column in ["Bus"] + EXACT + SLACK:
        if column not in header:
            fail(f"{arguments.plan}: the bus table has no column {column}")
    measured = {row["bus"]: measured_cells(row) for row in read_rows(arguments.measured)}

    # Compare every bus both ways
    differences = []
    for bus in measured.keys() - plan.keys():
        differences.append(f"{bus}: measured but not in the plan")
    for bus in plan.keys() - measured.keys():
        differences.append(f"{bus}: in the plan but not measured")
    for bus in sorted(measured.keys() & plan.keys()):
        stated = plan[bus]
        found = measured[bus]
        for column in EXACT:
            if stated[column] != found[column]:
                differences.append(f"{bus}: {column} is {found[column]!r}, the plan says {stated[column]!r}")
        for column in SLACK:
            try:
                stated_value = float(stated[column])
            except ValueError:
                differences.append(f"{bus}: {column} {stated[column]!r} in the plan is not a number")
                continue
            found_value = float(found[column])
            if found_value < 0:
                differences.append(f"{bus}: {column} is negative ({found_value:.1f})")
            if stated_value < 0:
                differences.append(f"{bus}: {column} in the plan is negative ({stated_value:.1f})")
            if abs(found_value - stated_value) > SLACK_TOLERANCE_PS:
                differences.append(f"{bus}: {column} is {found_value:.1f}, the plan says {stated_value:.1f}")
        print(f"busplan: {bus} checked")

    # Verdict
    for difference in differences:
        print(f"busplan: difference: {difference}")
    print(f"FIGURE busplan_plan_differences {len(differences)}")
    if differences:
        fail(f"{len(differences)} differences between {arguments.plan} and the routed design")
    print(f"busplan: PASS {len(plan)} buses match the routed design")


def table(arguments):
    # Print the measured table as the plan writes it
    rows = read_rows(arguments.measured)
    columns = ["Bus", "Width", "Ends", "Layers", "Stations", "Repeaters", "Setup (ps)", "Hold (ps)", "Latency"]
    print(".. list-table::\n   :header-rows: 1\n")
    for index, cells in enumerate([dict(zip(columns, columns))] + [measured_cells(row) for row in rows]):
        for position, column in enumerate(columns):
            text = cells[column]
            if index and column in ("Bus", "Ends", "Stations"):
                text = " ".join(f"``{word}``" if re.match(r"[a-z_]", word) and word not in ("to", "none") else word
                                for word in text.split())
            print(f"   {'* -' if position == 0 else '  -'} {text}")


def main():
    parser = argparse.ArgumentParser(description="bus plan against the routed design")
    commands = parser.add_subparsers(dest="command", required=True)
    merge_parser = commands.add_parser("merge")
    merge_parser.add_argument("--slow", required=True)
    merge_parser.add_argument("--fast", required=True)
    merge_parser.add_argument("--layers", required=True)
    merge_parser.add_argument("--places", required=True)
    merge_parser.add_argument("--runs", required=True)
    merge_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--plan", required=True)
    compare_parser.add_argument("--measured", required=True)
    table_parser = commands.add_parser("table")
    table_parser.add_argument("--measured", required=True)
    arguments = parser.parse_args()
    {"merge": merge, "compare": compare, "table": table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
