#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def fail(text):
    print(f"chains: FAIL {text}")
    sys.exit(1)


def trace(module, blocks, partition_chains):
    """Each chain of a level: bit -> (length, inverted, first flop, last flop)."""

    # Index loads of every net
    loads = defaultdict(list)
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                loads[bit].append((cell, name, pin, position, len(bits), pins))
    aliases = defaultdict(list)
    for left, right in module.assigns:
        for target, source in zip(left, right):
            aliases[source].append(target)
    scan_out_bits = {bit: index for index, bit in enumerate(reversed(module.bits("scan_out")))}

    # Follow a net through buffers and inverters to the chain's next element
    def next_elements(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_out_bits:
                found.append(("port", scan_out_bits[net], inversions, None))
            for target in aliases.get(net, []):
                queue.append((target, inversions))
            for cell, name, pin, position, width, pins in loads.get(net, []):
                if cell in blocks:
                    if pin == "scan_in":
                        found.append(("block", width - 1 - position, inversions, (name, pins)))
                elif PASS_THROUGH.match(cell) and pin == "A":
                    for output in pins.get("Y", []):
                        queue.append((output, inversions + (1 if cell.startswith("INV") else 0)))
                elif cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions, pins))
        return found

    chains = {}
    flops_on_chains = set()
    for bit in range(len(module.bits("scan_in"))):
        net = f"scan_in[{bit}]" if module.ports["scan_in"][1] is not None else "scan_in"
        length = 0
        inverted = 0
        first = last = None
        while True:
            found = next_elements(net)
            if len(found) != 1:
                where = last or f"scan_in[{bit}]"
                kinds = ", ".join(f"{kind} {item}" for kind, item, _, _ in found[:4]) or "nothing"
                fail(f"chain {bit}: {len(found)} elements follow {where} ({kinds})")
            kind, item, inversions, pins = found[0]
            inverted ^= inversions & 1
            if kind == "port":
                if item != bit:
                    fail(f"chain {bit} ends at scan_out[{item}]")
                break
            if kind == "flop":
                if item in flops_on_chains:
                    fail(f"chain {bit}: flop {item} seen twice")
                flops_on_chains.add(item)
                length += 1
                inverted ^= 1
                first = first or item
                last = item
                net = pins["QN"][0]
            else:
                name, block_pins = pins
                if item not in partition_chains:
                    fail(f"chain {bit}: no chain {item} of the partition under {name}")
                inner_length, inner_inverted, _, _ = partition_chains[item]
                length += inner_length
                inverted ^= inner_inverted
                first = first or f"{name}/chain{item}"
                last = f"{name}/chain{item}"
                outputs = block_pins["scan_out"]
                net = outputs[len(outputs) - 1 - item]
        if length == 0:
            fail(f"chain {bit} holds no flop")
        chains[bit] = (length, inverted, first, last)
    scan_flops = sum(1 for cell, _, _ in module.instances if cell.startswith("SDF"))
    return chains, len(flops_on_chains), scan_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, nargs="+", help="netlists, the level's own first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="plusargs file for the shift testbench")
    args = parser.parse_args()

    # Read the netlists
    modules = {}
    for path in args.netlist:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
        modules.update(netlist.read(path))
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    for port in ("scan_in", "scan_out"):
        if port not in top.ports:
            fail(f"{args.top} has no port {port}")

    # Trace the blocks below first
    blocks = {cell for cell, _, _ in top.instances if cell in modules}
    partition_chains = {}
    for block in sorted(blocks):
        partition_chains, on_chains, scan_flops = trace(modules[block], set(), {})
        print(f"chains: {block}: {len(partition_chains)} chains, {on_chains} of {scan_flops} scan flops")
        if on_chains != scan_flops:
            fail(f"{block}: {scan_flops - on_chains} scan flops on no chain")

    # Trace the level
    chains, on_chains, scan_flops = trace(top, blocks, partition_chains)
    for bit, (length, inverted, first, last) in sorted(chains.items()):
        print(f"chains: {args.top} chain {bit}: {length} flops, {'inverting' if inverted else 'not inverting'}, {first} .. {last}")
    print(f"chains: {args.top}: {len(chains)} chains, {on_chains} of {scan_flops} own scan flops")
    print(f"FIGURE scan_chains_{args.top} {len(chains)}")
    print(f"FIGURE scan_longest_chain_{args.top} {max(length for length, _, _, _ in chains.values())}")
    if on_chains != scan_flops:
        fail(f"{args.top}: {scan_flops - on_chains} scan flops on no chain")

    # Write the plusargs
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for bit, (length, inverted, _, _) in sorted(chains.items()):
            handle.write(f"+length{bit}={length} +invert{bit}={inverted}\n")
    print(f"chains: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
