"""The top's clock trees by corner, from the tree files of checks-grade's top sessions"""

import argparse
import statistics
import sys
from collections import Counter
from pathlib import Path


def fail(text):
    print(f"grade_clock: FAIL {text}")
    sys.exit(1)


def summarize(path):
    """Tree cells by kind and each group of sinks' clock arrival, midway between early and late."""
    cells = Counter()
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell":
            cells[fields[1]] += 1
        elif fields[0] == "sink":
            kind, master, _, early, late = fields[1:]
            group = "registers" if kind == "register" else master
            groups.setdefault(group, []).append((float(early) + float(late)) / 2.0)
        elif fields[0] == "other":
            fail(f"{path}: a clock pin neither tree nor sink: {line}")
    if not groups.get("registers"):
        fail(f"{path}: no register sink")
    return cells, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="top session folders, named LEVEL_PERIOD_CORNER_MODE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = []
    for folder in map(Path, args.sessions):
        corner = folder.name.split("_")[2]
        for clock in ("clk_core", "clk_apb"):
            path = folder / f"tree_{clock}.tsv"
            if not path.exists():
                fail(f"missing {path}")
            cells, groups = summarize(path)
            kinds = ", ".join(f"{count} {kind}s" for kind, count in sorted(cells.items()))
            lines.append(f"TREE {corner} {clock}: {sum(cells.values())} cells ({kinds})")
            for group, values in sorted(groups.items()):
                lines.append(f"SINKS {corner} {clock} {group}: {len(values)}, insertion min {min(values):.1f}, "
                             f"mean {statistics.fmean(values):.1f}, max {max(values):.1f} ps")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"grade_clock: wrote {args.out}")


if __name__ == "__main__":
    main()
