#!/usr/bin/env python3
# Cell counts of a routed layout by class

import argparse
import os
import re
import sys
from collections import Counter

COLUMNS = ["logic", "flops", "clock tree", "hold buffers", "repeaters", "placed cells",
           "taps", "fill", "decaps", "SRAMs", "partitions"]
PLACED = ["logic", "flops", "clock tree", "hold buffers", "repeaters"]

# Masters
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
SRAM = re.compile(r"^fakeram")
PARTITION = "ctx_engine"

# Names given by the layout steps
# The tree builder names its buffers clkbuf_*, the partition's hook its SRAM clock buffers clkbuf_macro_*,
# and the top's hooks the partition clock-pin buffers u_ctxN_clock_delay*. Hold repair names its buffers
# hold*, and design and timing repair theirs after the reason (rebuffer, load_slew, max_length, wire, split)
# or the port (input, output), the corridor hook its chain buffers capture_repeater*, and the top's post-route
# hook the buffers of slow request runs run_buffer_*. remap* are gates that timing repair rebuilt, so they count
# as logic.
TREE = re.compile(r"^(clkbuf_[0-9a-z_]+|u_ctx[0-3]_clock_delay\d+)$")
TREE_HOOK = re.compile(r"^clkbuf_macro_\d+_")
HOLD = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split|fanout|input|output|capture_repeater|run_buffer_)\d+$")
REMAP = re.compile(r"^remap\d+$")
TAP_NAME = re.compile(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_")
FILL_NAME = re.compile(r"^(ECO_)?FILLER_")

# The functional ECO's gates, and the fill it put into the sites they left free
ECO_GATE = re.compile(r"^eco_cell_\d+$")

# Names written by synthesis: a unit's path, a numbered gate, or a register of the level itself
SYNTHESIZED = re.compile(r"^(u_\S+|_\d+_|\S+\$_\S+)$")


def fail(text):
    print(f"cells: FAIL {text}")
    sys.exit(1)


def components(path):
    """Name, master and source of every component of a DEF."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    declared = None
    found = []
    entry = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            entry += " " + text
            if not entry.rstrip().endswith(";"):
                continue
            words = entry.split()
            entry = ""
            if len(words) < 3 or words[0] != "-":
                fail(f"unparsed component line in {path}: {' '.join(words)[:120]}")
            source = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
            found.append((words[1].replace("\\", ""), words[2], source))
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if len(found) != declared:
        fail(f"{path} declares {declared} components and lists {len(found)}")
    return found


def classify(name, master, source):
    """Class of one instance, and a detail key; None where the class is unknown."""
    cell = SUFFIX.sub("", master)

    # Physical cells and blocks by master, with the names the flow gives them
    if cell.startswith("TAPCELL"):
        return ("taps", "taps") if TAP_NAME.match(name) else None
    if cell.startswith("FILLER"):
        return ("fill", "fill") if FILL_NAME.match(name) else None
    if cell.startswith("DECAP"):
        return ("decaps", "decaps") if FILL_NAME.match(name) else None
    if SRAM.match(cell):
        return ("SRAMs", cell)
    if cell == PARTITION:
        return ("partitions", cell)
    if cell == master:
        return None

    # Cells the layout steps inserted, each a buffer or an inverter
    if TREE.match(name):
        if not BUFFER.match(cell):
            return None
        if source != "TIMING" and not TREE_HOOK.match(name):
            return None
        return ("clock tree", "clock tree")
    for column, pattern in (("hold buffers", HOLD), ("repeaters", REPEATER)):
        if pattern.match(name):
            if not BUFFER.match(cell) or source != "TIMING":
                return None
            return (column, name.rstrip("0123456789"))
    if REMAP.match(name):
        if source != "TIMING" or FLOP.match(cell):
            return None
        return ("logic", "gates rebuilt by repair")

    # Gates of the functional ECO, from the patched RTL's synthesis
    if ECO_GATE.match(name):
        if FLOP.match(cell) or source == "TIMING":
            return None
        return ("logic", "gates of the functional ECO")

    # Tie cells split per load by the floorplan step
    if TIE.match(cell):
        return ("logic", "tie cells")

    # Synthesized cells, which no layout step marks as its own
    if SYNTHESIZED.match(name) and source != "TIMING":
        if FLOP.match(cell):
            return ("flops", "clock gates" if cell.startswith("ICG") else "flops")
        return ("logic", "synthesized gates")
    return None


def count(path):
    columns = Counter()
    details = Counter()
    unknown = []
    for name, master, source in components(path):
        result = classify(name, master, source)
        if result is None:
            unknown.append(f"{name} ({master}, source {source.lower()})")
            continue
        columns[result[0]] += 1
        details[result[1]] += 1
    if unknown:
        for item in unknown[:10]:
            print(f"cells: unknown class: {item}")
        fail(f"{len(unknown)} instances of unknown class in {path}")
    columns["placed cells"] = sum(columns[column] for column in PLACED)
    if columns["placed cells"] == 0:
        fail(f"no placed cells in {path}")
    return columns, details


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", required=True, nargs="+", metavar="LEVEL=DEF",
                        help="level name and its routed DEF")
    parser.add_argument("--partition-copies", type=int, default=4)
    args = parser.parse_args()

    results = {}
    for item in args.defs:
        if "=" not in item:
            fail(f"expected LEVEL=DEF, got {item}")
        level, path = item.split("=", 1)
        print(f"cells: {level} from {path}")
        results[level] = count(path)

    # Print the table, one row a level, then the whole design with each partition placed several times
    print("cells: " + "  ".join(["level".ljust(14)] + [column.rjust(len(column)) for column in COLUMNS]))
    for level, (columns, details) in results.items():
        print("cells: " + "  ".join([level.ljust(14)] + [f"{columns[column]:>{len(column)}}" for column in COLUMNS]))
    if PARTITION in results and len(results) > 1:
        whole = Counter()
        for level, (columns, _) in results.items():
            whole.update({column: columns[column] * (args.partition_copies if level == PARTITION else 1)
                          for column in COLUMNS if column != "partitions"})
        label = "whole design"
        print("cells: " + "  ".join([label.ljust(14)] + [f"{whole[column]:>{len(column)}}" for column in COLUMNS]))
    for level, (columns, details) in results.items():
        print(f"cells: {level} detail: " + ", ".join(f"{key} {value}" for key, value in sorted(details.items())))
        print(f"FIGURE placed_cells_{level} {columns['placed cells']}")
        print(f"FIGURE hold_buffers_{level} {columns['hold buffers']}")
    if PARTITION in results and len(results) > 1:
        print(f"FIGURE placed_cells_whole {whole['placed cells']}")
    print("cells: PASS every instance classified")


if __name__ == "__main__":
    main()
