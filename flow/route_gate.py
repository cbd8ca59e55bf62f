#!/usr/bin/env python3
import json
import pathlib
import sys

# LEVELS AND REPORTS
# With no argument both levels are read from the flow's report folders.
# LEVEL FOLDER reads one level from another folder, such as a damaged copy.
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


def metrics(level, folder, stage):
    path = folder / f'{stage}.json'
    if not path.exists():
        print(f'FAIL {level}: no report {path}', flush=True)
        sys.exit(1)
    return json.loads(path.read_text())


def main():
    if len(sys.argv) == 3:
        folders = {sys.argv[1]: pathlib.Path(sys.argv[2])}
    elif len(sys.argv) == 1:
        folders = {level: FLOW / level / 'logs' / 'sky130hd' / level / 'base' for level in LEVELS}
    else:
        raise SystemExit('usage: route_gate.py [LEVEL FOLDER]')
    listed = pending_keys()
    failures = 0
    for level, folder in folders.items():
        route = metrics(level, folder, '5_2_route')
        final = metrics(level, folder, '6_report')
        checks = [
            (f'route_drc_{level}', 'router DRC violations', route['detailedroute__route__drc_errors'], lambda value: value == 0),
            (f'route_slack_{level}', 'setup WNS (ns)', final['finish__timing__setup__ws'], lambda value: value >= 0),
            (f'route_slack_{level}', 'hold WNS (ns)', final['finish__timing__hold__ws'], lambda value: value >= 0),
        ]
        for key, label, value, good in checks:
            if good(value):
                print(f'PASS {level} {label}: {value}')
            elif key in listed:
                print(f'LISTED {level} {label}: {value}, open in signoff/pending as {key}')
            else:
                print(f'FAIL {level} {label}: {value}')
                failures += 1
    print(f'route gate: {failures} failed')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
