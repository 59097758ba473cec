#!/usr/bin/env python3
# Differing registers from an equivalence report

import json
import sys


def main():
    if len(sys.argv) != 3:
        print('usage: eqcheck_points.py REPORT.json OUT.txt', file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    comparison = report.get('comparison') or {}
    diagnosis = report.get('diagnosis') or {}
    if report.get('verdict') != 'NOT-EQUIVALENT':
        print('eqcheck_points: verdict %s, not NOT-EQUIVALENT' % report.get('verdict'))
        return 1
    if comparison.get('differences_truncated') or diagnosis.get('undecided'):
        print('eqcheck_points: the list of differences is incomplete')
        return 1
    points = sorted({difference['golden'] for difference in comparison.get('differences', [])})
    if not points or len(points) != comparison.get('differences_found'):
        print('eqcheck_points: %d points listed, %s found' % (len(points), comparison.get('differences_found')))
        return 1
    registers = []
    for point in points:
        name, _, kind = point.rpartition(':')
        if kind != 'data':
            print('eqcheck_points: %s is not a register next state' % point)
            return 1
        registers.append(name)
    with open(sys.argv[2], 'w') as handle:
        handle.write('\n'.join(registers) + '\n')
    print('eqcheck_points: %d registers differ' % len(registers))
    return 0


if __name__ == '__main__':
    sys.exit(main())
