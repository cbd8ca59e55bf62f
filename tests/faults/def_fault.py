#!/usr/bin/env python3
import re
import sys


def move_pin_across(lines, pin):
    die_height = None
    for line in lines:
        match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
        if match:
            die_height = int(match.group(4))
    start = next(index for index, line in enumerate(lines) if re.match(rf'\s*- {re.escape(pin)} \+ NET ', line))
    for index in range(start, start + 8):
        match = re.search(r'\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', lines[index])
        if match:
            old_y = int(match.group(3))
            new_y = die_height - old_y
            new_orient = {'N': 'S', 'S': 'N'}.get(match.group(4), match.group(4))
            lines[index] = lines[index][:match.start()] + f'+ {match.group(1)} ( {match.group(2)} {new_y} ) {new_orient}' + lines[index][match.end():]
            return
    raise SystemExit(f'pin {pin} has no placement')


def turn_macro(lines, master):
    for index, line in enumerate(lines):
        if re.match(rf'\s*- \S+ {re.escape(master)}\b', line):
            for follow in range(index, index + 4):
                match = re.search(r'\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', lines[follow])
                if match:
                    lines[follow] = lines[follow][:match.start(4)] + 'W' + lines[follow][match.end(4):]
                    return
    raise SystemExit(f'no placed instance of {master}')


def main():
    if len(sys.argv) != 5:
        raise SystemExit('usage: def_fault.py IN.def OUT.def pin-across|turn-macro NAME')
    source, target, fault, name = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split('\n')
    if fault == 'pin-across':
        move_pin_across(lines, name)
    elif fault == 'turn-macro':
        turn_macro(lines, name)
    else:
        raise SystemExit(f'unknown fault {fault}')
    with open(target, 'w') as handle:
        handle.write('\n'.join(lines))


if __name__ == '__main__':
    main()
