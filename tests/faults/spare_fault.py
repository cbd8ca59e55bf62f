#!/usr/bin/env python3
import re
import sys

USAGE = """usage: spare_fault.py DEF OUTPUT float-input [INSTANCE PIN]
       spare_fault.py DEF OUTPUT drop-region X0 Y0 X1 Y1
       spare_fault.py DEF OUTPUT drop-region GROUP
       spare_fault.py DEF OUTPUT drop-member INSTANCE
       spare_fault.py DEF OUTPUT join-output INSTANCE PIN ONTO_INSTANCE ONTO_PIN
float-input takes one input off its net (spare_000_nand_0 A by default).
drop-region removes every member of the groups whose mean member origin
lies in the box (um), or of the named group, and joins the scan chain
around their flops. drop-member removes one cell in the same way.
join-output puts an open output on the net of another pin."""

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
SPARE_MEMBER = re.compile(r"(spare_\d{3})_\w+$")
PLACEMENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


# Statements of a section as line ranges
def blocks(lines, start, end):
    found = []
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found.append([first, index + 1])
        index += 1
    return found


def routing(line):
    return line.lstrip().startswith(("+ ROUTED", "+ FIXED", "+ COVER", "NEW "))


def connections(lines, block):
    found = []
    for index in range(*block):
        if routing(lines[index]):
            break
        found += CONNECTION.findall(lines[index])
    return found


def float_input(lines, inst, pin):
    start, end = section(lines, "NETS")
    target = f"( {inst} {pin} )"
    for block in blocks(lines, start, end):
        for index in range(*block):
            if routing(lines[index]):
                break
            if target in lines[index]:
                lines[index] = lines[index].replace(f" {target}", "", 1)
                return lines
    raise SystemExit(f"no net holds {target}")


def join_output(lines, inst, pin, onto_inst, onto_pin):
    start, end = section(lines, "NETS")
    found = None
    for block in blocks(lines, start, end):
        held = connections(lines, block)
        if (inst, pin) in held:
            raise SystemExit(f"{inst} {pin} is already on a net")
        if (onto_inst, onto_pin) in held:
            found = block
    if found is None:
        raise SystemExit(f"no net holds {onto_inst} {onto_pin}")
    name, rest = re.match(r"^(\s*- \S+)(.*)$", lines[found[0]]).groups()
    lines[found[0]] = f"{name} ( {inst} {pin} ){rest}"
    return lines


def component_names(lines):
    start, end = section(lines, "COMPONENTS")
    return {re.match(r"^\s*- (\S+) ", lines[index]).group(1) for index in range(start + 1, end)
            if re.match(r"^\s*- (\S+) ", lines[index])}


def drop_groups(lines, box, named):
    units = int(next(re.match(r"UNITS DISTANCE MICRONS (\d+)", line).group(1) for line in lines
                     if line.startswith("UNITS DISTANCE MICRONS")))

    # GROUPS TO DROP
    start, end = section(lines, "COMPONENTS")
    origins = {}
    for index in range(start + 1, end):
        match = PLACEMENT.match(lines[index])
        if match and SPARE_MEMBER.match(match.group(1)):
            group = SPARE_MEMBER.match(match.group(1)).group(1)
            origins.setdefault(group, []).append((int(match.group(3)) / units, int(match.group(4)) / units))
    dropped = set()
    for group, points in origins.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        if group == named or (box and box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            dropped.add(group)
    if not dropped:
        raise SystemExit("no spare group to drop")
    members = {name for name in component_names(lines)
               if SPARE_MEMBER.match(name) and SPARE_MEMBER.match(name).group(1) in dropped}
    print(f"dropped {len(dropped)} groups ({' '.join(sorted(dropped))}), {len(members)} cells")
    return drop_cells(lines, members)


def drop_cells(lines, members):
    start, end = section(lines, "COMPONENTS")
    kept = []
    for index, line in enumerate(lines):
        match = re.match(r"^\s*- (\S+) ", line) if start < index < end else None
        if match and match.group(1) in members:
            continue
        kept.append(line)
    lines = kept
    start, end = section(lines, "COMPONENTS")
    lines[start] = re.sub(r"\d+", str(int(lines[start].split()[1]) - len(members)), lines[start], count=1)

    # NETS
    # The scan net after a dropped flop joins the one before it, so that the
    # chain stays whole and only the cover changes.
    start, end = section(lines, "NETS")
    nets = blocks(lines, start, end)
    holder = {}
    for number, block in enumerate(nets):
        for item in connections(lines, block):
            holder[item] = number
    extra = {}
    for inst in sorted(members):
        before = holder.get((inst, "SCD"))
        after = holder.get((inst, "Q"))
        if before is None or after is None or before == after:
            continue
        moved = [item for item in connections(lines, nets[after]) + extra.pop(after, []) if item[0] not in members]
        extra.setdefault(before, []).extend(moved)
        for item in moved:
            holder[item] = before
        for item, number in holder.items():
            if number == after:
                holder[item] = before
        nets[after] = None
    output = lines[:start + 1]
    count = 0
    for number, block in enumerate(nets):
        if block is None:
            continue
        text = lines[block[0]:block[1]]
        for index, line in enumerate(text):
            if routing(line):
                break
            text[index] = CONNECTION.sub(lambda match: "" if match.group(1) in members else match.group(0), line)
        if not any(item[0] not in members for item in connections(lines, block)) and number not in extra:
            continue
        if number in extra:
            name, rest = re.match(r"^(\s*- \S+)(.*)$", text[0]).groups()
            text[0] = name + "".join(f" ( {inst} {pin} )" for inst, pin in extra[number]) + rest
        text = [line for line in text if line.strip()]
        output += text
        count += 1
    output += lines[end:]
    output[start] = f"NETS {count} ;"
    return output


def main():
    if len(sys.argv) < 4:
        raise SystemExit(USAGE)
    source, target, mode = sys.argv[1:4]
    arguments = sys.argv[4:]
    lines = open(source).read().splitlines()
    if mode == "float-input" and len(arguments) in (0, 2):
        inst, pin = arguments or ["spare_000_nand_0", "A"]
        lines = float_input(lines, inst, pin)
    elif mode == "drop-region" and len(arguments) == 4:
        lines = drop_groups(lines, [float(value) for value in arguments], None)
    elif mode == "drop-region" and len(arguments) == 1:
        lines = drop_groups(lines, None, arguments[0])
    elif mode == "drop-member" and len(arguments) == 1:
        if arguments[0] not in component_names(lines):
            raise SystemExit(f"no component {arguments[0]}")
        lines = drop_cells(lines, set(arguments))
    elif mode == "join-output" and len(arguments) == 4:
        lines = join_output(lines, *arguments)
    else:
        raise SystemExit(USAGE)
    with open(target, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
