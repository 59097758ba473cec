#!/usr/bin/env python3
# Nets whose wires an ECO changed, by class

import argparse
import re
import sys
from collections import defaultdict


def read_nets(path):
    """Each regular net's pins and wiring, as text."""
    nets = {}
    with open(path) as handle:
        inside = False
        current = None
        for line in handle:
            if not inside:
                if re.match(r'^NETS \d+ ;', line):
                    inside = True
                continue
            if line.startswith('END NETS'):
                break
            if line.lstrip().startswith('- '):
                current = [line]
                continue
            if current is not None:
                current.append(line)
                if line.rstrip().endswith(';'):
                    text = ''.join(current)
                    name = text.split()[1]
                    routed = text.find('+ ROUTED')
                    pins = text[:routed] if routed >= 0 else text
                    wires = re.sub(r'\s+', ' ', text[routed:]) if routed >= 0 else ''
                    nets[name] = (re.sub(r'\s+', ' ', pins), wires)
                    current = None
    if not nets:
        raise SystemExit('rerouted_nets: no NETS section in %s' % path)
    return nets


def main():
    parser = argparse.ArgumentParser(description='Compare the wires of every net before and after an ECO')
    parser.add_argument('--start', required=True, help='DEF of the start')
    parser.add_argument('--final', required=True, help='DEF after the ECO')
    parser.add_argument('--patch', required=True, help='the patch edits (Tcl lists of new and reused nets)')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    lists = {}
    with open(arguments.patch) as handle:
        for line in handle:
            match = re.match(r'set (eco_new_nets|eco_reused_nets|eco_dead_nets|eco_removed_cells) \{(.*)\}$',
                             line.strip())
            if match:
                lists[match.group(1)] = set(re.findall(r'\{([^}]*)\}', match.group(2)))
    for key in ('eco_new_nets', 'eco_reused_nets', 'eco_dead_nets', 'eco_removed_cells'):
        if key not in lists:
            raise SystemExit('rerouted_nets: %s not found in %s' % (key, arguments.patch))

    start = read_nets(arguments.start)
    final = read_nets(arguments.final)
    classes = defaultdict(list)
    for name in sorted(set(start) | set(final)):
        plain = name.replace('\\', '')
        if name not in final:
            classes['removed with the old logic' if plain in lists['eco_dead_nets'] else 'removed, not by the patch'].append(name)
        elif name not in start:
            classes['new, of the patch' if plain in lists['eco_new_nets'] else 'new, not of the patch'].append(name)
        elif start[name] != final[name]:
            if plain in lists['eco_reused_nets']:
                label = 'reused as patch inputs, a load added'
            elif start[name][0] != final[name][0]:
                before = set(re.findall(r'\( (\S+) (\S+) \)', start[name][0]))
                after = set(re.findall(r'\( (\S+) (\S+) \)', final[name][0]))
                lost = {instance.replace('\\', '') for instance, _ in before - after}
                if after < before and lost <= lists['eco_removed_cells']:
                    label = 'a load removed with the old logic'
                else:
                    label = 'pins changed, not by the patch'
            else:
                label = 'same pins, wires moved by the router'
            classes[label].append(name)

    lines = ['nets in the start: %d, after the ECO: %d' % (len(start), len(final))]
    rerouted = 0
    for label in sorted(classes):
        count = len(classes[label])
        if not label.startswith('removed'):
            rerouted += count
        lines.append('%s: %d' % (label, count))
        lines.extend('  ' + name for name in classes[label][:200])
    lines.insert(1, 'nets with new or changed wires: %d' % rerouted)
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines:
        if not line.startswith('  '):
            print('rerouted_nets: ' + line)
    unexplained = classes.get('removed, not by the patch', []) + classes.get('new, not of the patch', []) \
        + classes.get('pins changed, not by the patch', [])
    if unexplained:
        print('rerouted_nets: FAIL %d nets changed that the patch does not name' % len(unexplained))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
