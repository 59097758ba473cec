#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import os
import re
import sys

THRESHOLDS = ("R", "L", "SL")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-to-q", default="0.01", help="flop output delay in ns")
    args = parser.parse_args()

    # Find the kit's behavioral models
    folder = os.path.join(args.kit, "verilog", "stdcell")
    sources = sorted(name for name in os.listdir(folder) if name.startswith("asap7sc7p5t_") and name.endswith(".v")) if os.path.isdir(folder) else []
    if not sources:
        print(f"cell_models: FAIL no cell models in {folder}")
        return 1

    # Take each primitive once and each module in every threshold
    # Flop outputs get a small delay, so a zero-delay clock tree deeper than the data path cannot race a shift.
    primitives = {}
    modules = {}
    for name in sources:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, cell = match.group(1), match.group(2)
            body = match.group(0)
            if kind == "primitive":
                primitives.setdefault(cell, body)
                continue
            if re.match(r"(SDF|DFF)", cell):
                body, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #{args.clock_to_q} (\1, \2);", body)
                if count != 1:
                    print(f"cell_models: FAIL no single output buffer in {cell}")
                    return 1
            if not cell.endswith("_ASAP7_75t_R"):
                print(f"cell_models: FAIL unexpected cell name {cell}")
                return 1
            for threshold in THRESHOLDS:
                renamed = cell[: -len("R")] + threshold
                modules[renamed] = re.sub(rf"\b{cell}\b", renamed, body, count=1)

    # Write one file
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n")
        for body in primitives.values():
            handle.write(body + "\n\n")
        for body in modules.values():
            handle.write(body + "\n\n")
        handle.write("`endcelldefine\n")
    print(f"cell_models: {len(modules)} cells, {len(primitives)} primitives from {len(sources)} files -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
