#!/usr/bin/env python3
import json
import pathlib
import shutil
import sys


# The route and final reports are copied, and the route report then
# counts the given number of router DRC violations.
def main():
    if len(sys.argv) != 4:
        raise SystemExit('usage: report_fault.py SOURCE_FOLDER TARGET_FOLDER DRC_ERRORS')
    source, target, errors = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), int(sys.argv[3])
    target.mkdir(parents=True, exist_ok=True)
    for stage in ('5_2_route', '6_report'):
        shutil.copy(source / f'{stage}.json', target / f'{stage}.json')
    path = target / '5_2_route.json'
    report = json.loads(path.read_text())
    report['detailedroute__route__drc_errors'] = errors
    path.write_text(json.dumps(report, indent=2))


if __name__ == '__main__':
    main()
