#!/usr/bin/env python3
# Design description of the patched top

import argparse
import json
import re
import sys
from pathlib import Path


def patched_files(patches):
    files = set()
    for patch in patches:
        for line in Path(patch).read_text().splitlines():
            match = re.match(r'\+\+\+ b/(\S+)', line)
            if match:
                files.add(match.group(1))
    return files


def main():
    parser = argparse.ArgumentParser(description='Write the design description of the patched top from the '
                                     "released one: patched files read from the patched copy, the ECO's bench "
                                     'runs added')
    parser.add_argument('--released', default='designs/amesbury_sem.json')
    parser.add_argument('--patches', nargs='*', default=sorted(str(path) for path in Path('eco').glob('*.patch')))
    parser.add_argument('--runs', default='eco/bench_runs.txt')
    parser.add_argument('--copy', default='build/eco/src')
    parser.add_argument('--output', required=True)
    parser.add_argument('--check', action='store_true', help='fail if the output differs from what is written')
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.released).read_text())
    patched = patched_files(arguments.patches)

    def place(path):
        return '%s/%s' % (arguments.copy, path) if path in patched else path

    design['files'] = [place(path) for path in design['files']]
    design['bench']['files'] = [place(path) for path in design['bench']['files']]
    design['model'] = place(design['model'])
    runs = [line.strip() for line in Path(arguments.runs).read_text().splitlines()
            if line.strip() and not line.startswith('#')] if Path(arguments.runs).exists() else []
    for run in runs:
        if run in design['bench']['plusargs']:
            raise SystemExit('design_json: %s is a run of the released bench already' % run)
        design['bench']['plusargs'].append(run)
    used = set(design['files']) | set(design['bench']['files']) | {design['model']}
    missing = sorted(path for path in patched if '%s/%s' % (arguments.copy, path) not in used
                     and path.startswith('rtl/'))
    if missing:
        raise SystemExit('design_json: patched files that the design does not read: %s' % ', '.join(missing))
    text = json.dumps(design, indent=2) + '\n'

    if arguments.check:
        current = Path(arguments.output).read_text() if Path(arguments.output).exists() else ''
        if current != text:
            print('design_json: %s is not what eco/design_json.py writes from %s and eco/; run make eco-design'
                  % (arguments.output, arguments.released))
            return 1
        print('design_json: %s matches the released description and the patches' % arguments.output)
        return 0
    Path(arguments.output).write_text(text)
    print('design_json: wrote %s (%d patched files, %d added runs)' % (arguments.output, len(patched), len(runs)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
