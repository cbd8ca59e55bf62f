#!/usr/bin/env python3
"""Layout time of each level: the wall time of every flow step in its logs."""
import pathlib
import re
import sys

ELAPSED = re.compile(r'^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\.')


def seconds(log):
    total = None
    for line in log.read_text(errors='replace').splitlines():
        match = ELAPSED.match(line)
        if match:
            hours, minutes, secs = match.groups()
            total = (total or 0.0) + int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
    return total


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: level_times.py LEVEL=LOG_FOLDER ...')
    failed = False
    print('level\ttimed steps\tseconds\tlogs without a time')
    for argument in sys.argv[1:]:
        level, _, folder = argument.partition('=')
        logs = sorted(pathlib.Path(folder).glob('*.log'))
        if not logs:
            print(f'FAIL {level}: no logs in {folder}')
            failed = True
            continue
        timed = [(log, seconds(log)) for log in logs]
        untimed = [log.name for log, value in timed if value is None]
        total = sum(value for _, value in timed if value is not None)
        count = len(timed) - len(untimed)
        print(f'{level}\t{count}\t{total:.0f}\t{", ".join(untimed) or "none"}')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
