#!/usr/bin/env python3
import json
import pathlib
import shutil
import sys


# Copied reports with planted faults
def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit('usage: report_fault.py SOURCE_FOLDER TARGET_FOLDER DRC_ERRORS [NET | slew | setup]')
    source, target, errors = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), int(sys.argv[3])
    target.mkdir(parents=True, exist_ok=True)
    for name in ('5_2_route.json', '6_report.json', '5_2_route_drc.rpt'):
        if (source / name).exists():
            shutil.copy(source / name, target / name)
    path = target / '5_2_route.json'
    report = json.loads(path.read_text())
    report['detailedroute__route__drc_errors'] = errors
    path.write_text(json.dumps(report, indent=2))
    if len(sys.argv) == 5 and sys.argv[4] in ('slew', 'setup'):
        path = target / '6_report.json'
        report = json.loads(path.read_text())
        if sys.argv[4] == 'slew':
            report['finish__timing__drv__max_slew'] = 1
        else:
            report['finish__timing__setup__ws'] = -0.1
        path.write_text(json.dumps(report, indent=2))
    elif len(sys.argv) == 5:
        listing = target / '5_2_route_drc.rpt'
        text = listing.read_text()
        changed = text.replace('srcs: net:VDD ', f'srcs: net:{sys.argv[4]} ', 1)
        if changed == text:
            changed = text.replace('srcs: net:VSS ', f'srcs: net:{sys.argv[4]} ', 1)
        if changed == text:
            raise SystemExit(f'no supply short in {listing} to change')
        listing.write_text(changed)


if __name__ == '__main__':
    main()
