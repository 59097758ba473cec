#!/usr/bin/env python3
"""LEF pin comparison"""

import argparse
import re
import sys


def say(text):
    print(f"lef_pins: {text}", flush=True)


def read_lef(path):
    """Give the macro's size and, for each pin, its direction, use and shapes by layer."""
    try:
        text = open(path).read()
    except OSError as error:
        say(f"FAIL cannot read {path}: {error}")
        sys.exit(1)
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        say(f"FAIL no MACRO in {path}")
        sys.exit(1)
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    if not size:
        say(f"FAIL no SIZE in {path}")
        sys.exit(1)
    pins = {}
    order = []
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", body, re.S | re.M):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
        if not shapes:
            say(f"FAIL pin {name} of {path} has no shape")
            sys.exit(1)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "", sorted(shapes))
        order.append(name)
    if not pins:
        say(f"FAIL no PIN in {path}")
        sys.exit(1)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF of the earlier release")
    parser.add_argument("current", help="LEF just written")
    arguments = parser.parse_args()

    # Read both abstracts
    name, size, pins, order = read_lef(arguments.current)
    reference_name, reference_size, reference_pins, reference_order = read_lef(arguments.reference)
    say(f"{name}: {len(pins)} pins, {size[0]} x {size[1]} um; reference {reference_name}: {len(reference_pins)} pins")

    # Compare the outline, the pin set, the order and every shape
    faults = []
    if name != reference_name:
        faults.append(f"macro {name} against {reference_name}")
    if size != reference_size:
        faults.append(f"size {size} against {reference_size}")
    for pin in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {pin} missing")
    for pin in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {pin} added")
    for pin in sorted(set(pins) & set(reference_pins)):
        if pins[pin][:2] != reference_pins[pin][:2]:
            faults.append(f"pin {pin}: direction or use {pins[pin][:2]} against {reference_pins[pin][:2]}")
        if pins[pin][2] != reference_pins[pin][2]:
            faults.append(f"pin {pin}: shapes differ")
    if not faults and order != reference_order:
        faults.append("pin order differs")

    # Report
    for fault in faults[:20]:
        say(f"difference: {fault}")
    if faults:
        say(f"FAIL {len(faults)} differences")
        sys.exit(1)
    shapes = sum(len(entry[2]) for entry in pins.values())
    say(f"PASS {len(pins)} pins, {shapes} shapes, outline and pin order equal")


if __name__ == "__main__":
    main()
