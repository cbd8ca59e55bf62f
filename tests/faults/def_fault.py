#!/usr/bin/env python3
import re
import sys

PLACEMENT = re.compile(r'\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)')


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f'{name} '))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f'END {name}'))
    return start, end


def die_area(lines):
    for line in lines:
        match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
        if match:
            return [int(value) for value in match.groups()]
    raise SystemExit('no DIEAREA')


def microns(lines):
    for line in lines:
        match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
        if match:
            return int(match.group(1))
    raise SystemExit('no UNITS')


def component(lines, name):
    start, end = section(lines, 'COMPONENTS')
    for index in range(start + 1, end):
        if re.match(rf'\s*- {re.escape(name)} ', lines[index]):
            return index
    raise SystemExit(f'no component {name}')


def move_pin_across(lines, pin):
    die_height = die_area(lines)[3]
    start = next(index for index, line in enumerate(lines) if re.match(rf'\s*- {re.escape(pin)} \+ NET ', line))
    for index in range(start, start + 8):
        match = PLACEMENT.search(lines[index])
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
                match = PLACEMENT.search(lines[follow])
                if match:
                    lines[follow] = lines[follow][:match.start(4)] + 'W' + lines[follow][match.end(4):]
                    return
    raise SystemExit(f'no placed instance of {master}')


# The orientation is given in DEF terms (N, S, FN, FS). The location is
# the corner of the placed outline, so the outline itself stays.
def set_orient(lines, name, orient):
    index = component(lines, name)
    match = PLACEMENT.search(lines[index])
    lines[index] = lines[index][:match.start(4)] + orient + lines[index][match.end(4):]


def move_east(lines, name, distance):
    index = component(lines, name)
    match = PLACEMENT.search(lines[index])
    new_x = int(match.group(2)) + round(float(distance) * microns(lines))
    lines[index] = lines[index][:match.start(2)] + str(new_x) + lines[index][match.end(2):]


# The first logic cell goes to the middle of the macro's west halo
def cell_in_halo(lines, macro):
    index = component(lines, macro)
    match = PLACEMENT.search(lines[index])
    halo = re.search(r'\+ HALO (\d+) (\d+) (\d+) (\d+)', lines[index])
    if not halo:
        raise SystemExit(f'{macro} has no halo')
    x = int(match.group(2)) - int(halo.group(1)) // 2
    y = int(match.group(3))
    start, end = section(lines, 'COMPONENTS')
    for cell in range(start + 1, end):
        if re.match(r'\s*- \S+ sky130_fd_sc_hd__(?!tap|fill|decap)\S+ .*\+ PLACED ', lines[cell]):
            found = PLACEMENT.search(lines[cell])
            lines[cell] = lines[cell][:found.start(2)] + f'{x} {y}' + lines[cell][found.end(3):]
            print(lines[cell].strip())
            return
    raise SystemExit('no placed logic cell')


# Every matching cell gets an unconnected twin at its own place
def copy_cells(lines, pattern):
    start, end = section(lines, 'COMPONENTS')
    copies = []
    for index in range(start + 1, end):
        match = re.match(r'(\s*- )(\S+)( (\S+) .*;)\s*$', lines[index])
        if match and re.search(pattern, match.group(4)):
            copies.append(f'{match.group(1)}{match.group(2)}_copy{match.group(3)}')
    if not copies:
        raise SystemExit(f'no cell matches {pattern}')
    count = int(re.match(r'COMPONENTS (\d+) ;', lines[start]).group(1))
    lines[start] = f'COMPONENTS {count + len(copies)} ;'
    lines[end:end] = copies
    print(f'{len(copies)} cells copied')


# Everything east of the die's centre line moves east, the east edge with
# it, so the layout stays whole and only the middle widens. Pin shapes are
# relative to the pin and stay.
def split_east(lines, distance):
    x_low, y_low, x_high, y_high = die_area(lines)
    centre = (x_low + x_high) / 2
    extra = round(float(distance) * microns(lines))

    def shift(match):
        x = int(match.group(1))
        return f'( {x + extra if x > centre else x} {match.group(2)} )'

    point = re.compile(r'\( (-?\d+) (-?\d+|\*) \)')
    for index, line in enumerate(lines):
        if line.startswith('DIEAREA'):
            lines[index] = f'DIEAREA ( {x_low} {y_low} ) ( {x_high + extra} {y_high} ) ;'
    for name in ('COMPONENTS', 'PINS'):
        start, end = section(lines, name)
        for index in range(start + 1, end):
            match = PLACEMENT.search(lines[index])
            if match:
                lines[index] = lines[index][:match.start()] + point.sub(shift, match.group(0)) + lines[index][match.end():]
    for name in ('BLOCKAGES', 'SPECIALNETS'):
        if any(line.startswith(f'{name} ') for line in lines):
            start, end = section(lines, name)
            for index in range(start + 1, end):
                lines[index] = point.sub(shift, lines[index])


# A horizontal strap across the middle of the die
def add_strap(lines, net, layer):
    x_low, y_low, x_high, y_high = die_area(lines)
    y = (y_low + y_high) // 20 * 10
    start, end = section(lines, 'SPECIALNETS')
    head = next(index for index in range(start + 1, end) if re.match(rf'\s*- {re.escape(net)} ', lines[index]))
    routed = next(index for index in range(head, end) if '+ ROUTED' in lines[index])
    lines.insert(routed + 1, f'      NEW {layer} 1600 + SHAPE STRIPE ( {x_low + 5000} {y} ) ( {x_high - 5000} {y} )')


# The first register clock pin found leaves its net for the named one
def move_clock(lines, target):
    start, end = section(lines, 'NETS')
    head = next(index for index in range(start + 1, end) if re.match(rf'\s*- {re.escape(target)} ', lines[index]))
    tail = next(index for index in range(head, end) if lines[index].rstrip().endswith(';'))
    for index in range(start + 1, end):
        match = re.search(r' \( (\S+) CLK \)', lines[index])
        if match and not head <= index <= tail:
            lines[index] = lines[index][:match.start()] + lines[index][match.end():]
            prefix = re.match(rf'(\s*- {re.escape(target)})', lines[head]).group(1)
            lines[head] = prefix + f' ( {match.group(1)} CLK )' + lines[head][len(prefix):]
            print(f'{match.group(1)} CLK moved to {target}')
            return
    raise SystemExit('no register clock pin')


FAULTS = {
    'pin-across': move_pin_across,
    'turn-macro': turn_macro,
    'set-orient': set_orient,
    'move-east': move_east,
    'cell-in-halo': cell_in_halo,
    'copy-cells': copy_cells,
    'split-east': split_east,
    'add-strap': add_strap,
    'move-clock': move_clock,
}


def main():
    if len(sys.argv) < 4 or sys.argv[3] not in FAULTS:
        raise SystemExit(f'usage: def_fault.py IN.def OUT.def {"|".join(FAULTS)} ARGUMENT...')
    source, target, fault = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.read().split('\n')
    FAULTS[fault](lines, *sys.argv[4:])
    with open(target, 'w') as handle:
        handle.write('\n'.join(lines))


if __name__ == '__main__':
    main()
