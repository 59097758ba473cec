#!/usr/bin/env python3
# Window depth and lookup table sizing

import random

HOLD_CYCLES = 28
HOLD_CYCLES_WAITING = 35
TARGET_INTERVAL = 5.0
KEY_PPPOE = 1
WAYS = 4
SETS = 2048


def key_signature(port, key_type, mac):
    upper = (port << 39) | (key_type << 37) | (mac >> 11)
    top = upper >> 24
    fold_right = (top << 7) | (top >> 10)
    fold_left = ((top & 0x7F) << 17) | top
    return (upper ^ fold_right ^ fold_left) & 0xFFFFFF


def way_set(way, mac_low, signature):
    shift = 6 * way
    rotated = ((signature << shift) | (signature >> (24 - shift))) & 0xFFFFFF
    return (mac_low ^ rotated ^ (rotated >> 11)) & 0x7FF


def insert_all(keys):
    occupied = [bytearray(SETS) for _ in range(WAYS)]
    failed = 0
    for port, key_type, mac in keys:
        signature = key_signature(port, key_type, mac)
        for way in range(WAYS):
            index = way_set(way, mac & 0x7FF, signature)
            if not occupied[way][index]:
                occupied[way][index] = 1
                break
        else:
            failed += 1
    return failed


def window_table():
    print("window depth versus frame interval")
    print(f"{'depth':>6} {'cycles/frame':>13} {'with waits':>11}")
    least = None
    for depth in range(4, 13):
        interval = HOLD_CYCLES / (depth - 1)
        waiting = HOLD_CYCLES_WAITING / (depth - 1)
        print(f"{depth:>6} {interval:>13.2f} {waiting:>11.2f}")
        if least is None and interval <= TARGET_INTERVAL:
            least = depth
    print(f"least depth for one frame per {TARGET_INTERVAL:.0f} cycles: {least}")


def random_keys(seeds):
    print(f"random keys: 4096 PPPoE keys, ports round robin, {seeds} seeds")
    total = 0
    worst = 0
    for seed in range(seeds):
        generator = random.Random(seed)
        keys = [(index % 4, KEY_PPPOE, generator.getrandbits(48)) for index in range(4096)]
        failed = insert_all(keys)
        total += failed
        worst = max(worst, failed)
        print(f"  seed {seed:>2}: {failed} failed inserts")
    print(f"random keys: mean {total / seeds:.2f} failed inserts, worst {worst}")


def contiguous_keys():
    print("contiguous keys: 1024 MACs per port from 02:00:5e:00:00:00")
    keys = []
    for port in range(4):
        for index in range(1024):
            keys.append((port, KEY_PPPOE, 0x02005E000000 + index))
    failed = insert_all(keys)
    print(f"contiguous keys: {failed} failed inserts")


if __name__ == "__main__":
    window_table()
    random_keys(20)
    contiguous_keys()
