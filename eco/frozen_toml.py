#!/usr/bin/env python3
# Frozen table of the ECO's sign-off configuration

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = [
    ('result multiplexer', r'^(OA332|NAND2)x', 'the old gates of the result word context bits 23:14, whose '
     'select now also takes an insert that finds its key'),
    ('select logic', r'^(OR2|OR3|OR4|INV)x', 'the old select terms of that multiplexer, which fed nothing else'),
    ('buffers', r'^(BUF|HB)', 'repair and hold buffers on the old select and next-state nets, left without '
     'loads'),
]


def main():
    parser = argparse.ArgumentParser(description='Write the [frozen] table from the cells that the patch removes')
    parser.add_argument('--patch-report', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--check', action='store_true')
    arguments = parser.parse_args()

    text = Path(arguments.patch_report).read_text()
    removed = re.findall(r'^  (\S+) (\S+)$', text.split('removed cells:')[1], re.M)
    if not removed:
        raise SystemExit('frozen_toml: no removed cells in %s' % arguments.patch_report)
    by_class = defaultdict(list)
    for master, name in removed:
        for label, pattern, _ in CLASSES:
            if re.match(pattern, master):
                by_class[label].append(name)
                break
        else:
            raise SystemExit('frozen_toml: removed cell %s (%s) fits no class' % (name, master))

    lines = ['# Start of the functional ECO, and the cells that its patch removes (written by eco/frozen_toml.py',
             '# from the patch report)', '[frozen]', 'start = "build/amesbury_sem/final.def"',
             'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]', 'except = [']
    for label, _, _ in CLASSES:
        names = sorted(by_class[label])
        if names:
            lines.append('  # %s: %d' % (label, len(names)))
            lines.extend('  "%s",' % name for name in names)
    lines.append(']')
    reasons = ['%s (%d): %s' % (label, len(by_class[label]), reason) for label, _, reason in CLASSES
               if by_class[label]]
    lines.append('reason = "the patch removes %d cells of the released top: %s"' % (len(removed), '; '.join(reasons)))
    output = '\n'.join(lines) + '\n'

    if arguments.check:
        current = Path(arguments.output).read_text() if Path(arguments.output).exists() else ''
        if current != output:
            print('frozen_toml: %s does not list the cells that %s removes; run make eco-frozen'
                  % (arguments.output, arguments.patch_report))
            return 1
        print('frozen_toml: %s lists the %d removed cells' % (arguments.output, len(removed)))
        return 0
    Path(arguments.output).write_text(output)
    print('frozen_toml: wrote %s, %d removed cells in %d classes' % (arguments.output, len(removed), len(by_class)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
