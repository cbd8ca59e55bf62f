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


# Orientation in DEF terms
def set_orient(lines, name, orient):
    index = component(lines, name)
    match = PLACEMENT.search(lines[index])
    lines[index] = lines[index][:match.start(4)] + orient + lines[index][match.end(4):]


def move_east(lines, name, distance):
    index = component(lines, name)
    match = PLACEMENT.search(lines[index])
    new_x = int(match.group(2)) + round(float(distance) * microns(lines))
    lines[index] = lines[index][:match.start(2)] + str(new_x) + lines[index][match.end(2):]


# Logic cell in west halo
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


# Unconnected twin of each cell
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


# Everything east of the die's centre line moves east with the east edge, so only the
# middle widens. Pin shapes are relative to the pin and stay as they are.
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


# Strap across die middle
def add_strap(lines, net, layer):
    x_low, y_low, x_high, y_high = die_area(lines)
    y = (y_low + y_high) // 20 * 10
    start, end = section(lines, 'SPECIALNETS')
    head = next(index for index in range(start + 1, end) if re.match(rf'\s*- {re.escape(net)} ', lines[index]))
    routed = next(index for index in range(head, end) if '+ ROUTED' in lines[index])
    lines.insert(routed + 1, f'      NEW {layer} 1600 + SHAPE STRIPE ( {x_low + 5000} {y} ) ( {x_high - 5000} {y} )')


# Die-wide stripes cut short
def trim_straps(lines, net, layer):
    x_low, y_low, x_high, y_high = die_area(lines)
    start, end = section(lines, 'SPECIALNETS')
    head = next(index for index in range(start + 1, end) if re.match(rf'\s*- {re.escape(net)} ', lines[index]))
    tail = next(index for index in range(head, end) if lines[index].rstrip().endswith(';'))
    trimmed = 0
    for index in range(head, tail + 1):
        pattern = rf'({re.escape(layer)} \d+ \+ SHAPE STRIPE \( {x_low} (-?\d+) \) \( ){x_high}( \2 \))'
        lines[index], count = re.subn(pattern, rf'\g<1>{x_high - 5000}\g<3>', lines[index])
        trimmed += count
    if trimmed == 0:
        raise SystemExit(f'no {layer} stripe of {net} spans the die')
    print(f'{trimmed} {layer} stripes of {net} trimmed')


# Clock pin to another net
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


# Line span of each net
def net_spans(lines):
    start, end = section(lines, 'NETS')
    spans = {}
    index = start + 1
    while index < end:
        match = re.match(r'\s*- (\S+)', lines[index])
        if not match:
            index += 1
            continue
        tail = index
        while not lines[tail].rstrip().endswith(';'):
            tail += 1
        spans[match.group(1)] = (index, tail)
        index = tail + 1
    return spans


def net_with(lines, spans, connection):
    for name, (head, tail) in spans.items():
        if any(connection in lines[index] for index in range(head, tail + 1)):
            return name
    raise SystemExit(f'no net holds {connection}')


def take_connection(lines, spans, net, connection):
    head, tail = spans[net]
    for index in range(head, tail + 1):
        if connection in lines[index]:
            lines[index] = lines[index].replace(f' {connection}', '', 1)
            return
    raise SystemExit(f'{net} does not hold {connection}')


def give_connection(lines, spans, net, connection):
    head = spans[net][0]
    prefix = re.match(r'(\s*- \S+)', lines[head]).group(1)
    lines[head] = prefix + f' {connection}' + lines[head][len(prefix):]


def pin_net(lines, pin, net):
    start, end = section(lines, 'PINS')
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith(f'- {pin} + NET '):
            lines[index] = re.sub(r'\+ NET \S+', f'+ NET {net}', lines[index], count=1)
            return
    raise SystemExit(f'no pin {pin}')


# Head of a scan chain
def chain_head(lines, spans, scan_input):
    start, end = section(lines, 'COMPONENTS')
    masters = {}
    for index in range(start + 1, end):
        match = re.match(r'\s*- (\S+) (\S+)', lines[index])
        if match:
            masters[match.group(1)] = match.group(2)
    repeater = re.compile(r'__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)')
    net = net_with(lines, spans, f'( PIN {scan_input} )')
    for _ in range(100):
        head, tail = spans[net]
        text = ' '.join(lines[head:tail + 1])
        pins = re.findall(r'\( (\S+) (\S+) \)', text)
        heads = [inst for inst, pin in pins if pin == 'SCD']
        if heads:
            return net, heads[0]
        stages = [inst for inst, pin in pins if pin == 'A' and repeater.search(masters.get(inst, ''))]
        if not stages:
            raise SystemExit(f'{scan_input} reaches no scan register')
        net = next(name for name, (first, last) in spans.items()
                   if re.search(rf'\( {re.escape(stages[0])} [XY] \)', ' '.join(lines[first:last + 1])))
    raise SystemExit(f'{scan_input} runs through too many repeaters')


# The second chain's registers join the end of the first, whose scan output follows them,
# and the second scan input runs straight to its output. A given order file is copied to match.
def splice_chains(lines, first, second, order=None, order_out=None):
    spans = net_spans(lines)
    first_out = f'scan_out[{first}]'
    second_out = f'scan_out[{second}]'
    first_end = net_with(lines, spans, f'( PIN {first_out} )')
    second_end = net_with(lines, spans, f'( PIN {second_out} )')
    second_start, head = chain_head(lines, spans, f'scan_in[{second}]')

    take_connection(lines, spans, first_end, f'( PIN {first_out} )')
    give_connection(lines, spans, first_end, f'( {head} SCD )')
    take_connection(lines, spans, second_start, f'( {head} SCD )')
    give_connection(lines, spans, second_start, f'( PIN {second_out} )')
    take_connection(lines, spans, second_end, f'( PIN {second_out} )')
    give_connection(lines, spans, second_end, f'( PIN {first_out} )')
    pin_net(lines, first_out, second_end)
    pin_net(lines, second_out, second_start)
    print(f'chain {second} from {head} joins the end of chain {first}')

    if order:
        with open(order) as handle:
            rows = handle.read().rstrip('\n').split('\n')
        kept = [row for row in rows[1:] if row.split('\t')[0] != second]
        moved = [row.split('\t') for row in rows[1:] if row.split('\t')[0] == second]
        last = max(index for index, row in enumerate(kept) if row.split('\t')[0] == first)
        length = sum(1 for row in kept if row.split('\t')[0] == first)
        joined = ['\t'.join([first, str(length + int(row[1]))] + row[2:]) for row in moved]
        with open(order_out, 'w') as handle:
            handle.write('\n'.join([rows[0]] + kept[:last + 1] + joined + kept[last + 1:]) + '\n')
        print(f'chain {first} now lists {length + len(joined)} registers')


# Swap two pin groups
def swap_pins(lines, first, second):
    start, end = section(lines, 'PINS')
    places = {first: [], second: []}
    for index in range(start + 1, end):
        match = re.match(r'\s*- (\S+) \+ NET ', lines[index])
        if not match:
            continue
        group = next((prefix for prefix in places if match.group(1).startswith(prefix)), None)
        if group is None:
            continue
        follow = next(line for line in range(index, end) if PLACEMENT.search(lines[line]))
        found = PLACEMENT.search(lines[follow])
        places[group].append((int(found.group(3)), int(found.group(2)), follow))
    if not places[first] or len(places[first]) != len(places[second]):
        raise SystemExit(f'{first} and {second} have {len(places[first])} and {len(places[second])} pins')
    moves = []
    for one, other in zip(sorted(places[first]), sorted(places[second])):
        moves.append((one[2], PLACEMENT.search(lines[other[2]]).group(0)))
        moves.append((other[2], PLACEMENT.search(lines[one[2]]).group(0)))
    for index, placement in moves:
        match = PLACEMENT.search(lines[index])
        lines[index] = lines[index][:match.start()] + placement + lines[index][match.end():]
    print(f'{len(places[first])} pins of {first} and {second} swapped')


FAULTS = {
    'pin-across': move_pin_across,
    'turn-macro': turn_macro,
    'set-orient': set_orient,
    'move-east': move_east,
    'cell-in-halo': cell_in_halo,
    'copy-cells': copy_cells,
    'split-east': split_east,
    'add-strap': add_strap,
    'trim-straps': trim_straps,
    'move-clock': move_clock,
    'splice-chains': splice_chains,
    'swap-pins': swap_pins,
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
