#!/usr/bin/env python3
import json
import pathlib
import sys

# LEVELS AND REPORTS
FLOW = pathlib.Path('build/flow')
LEVELS = ['vsf_quadrant', 'vsf_top']


def pending_keys():
    path = pathlib.Path('signoff/pending')
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not line.startswith('#'):
            keys.add(words[0])
    return keys


def metrics(level, stage):
    path = FLOW / level / 'logs' / 'sky130hd' / level / 'base' / f'{stage}.json'
    if not path.exists():
        print(f'FAIL {level}: no report {path}', flush=True)
        sys.exit(1)
    return json.loads(path.read_text())


def main():
    listed = pending_keys()
    failures = 0
    for level in LEVELS:
        route = metrics(level, '5_2_route')
        final = metrics(level, '6_report')
        checks = [
            ('routing', 'router DRC violations', route['detailedroute__route__drc_errors'], lambda value: value == 0),
            ('slack', 'setup WNS (ns)', final['finish__timing__setup__ws'], lambda value: value >= 0),
            ('slack', 'hold WNS (ns)', final['finish__timing__hold__ws'], lambda value: value >= 0),
        ]
        for key, label, value, good in checks:
            if good(value):
                print(f'PASS {level} {label}: {value}')
            elif f'{level}:{key}' in listed:
                print(f'LISTED {level} {label}: {value}, open in signoff/pending')
            else:
                print(f'FAIL {level} {label}: {value}')
                failures += 1
    print(f'route gate: {failures} failed')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
