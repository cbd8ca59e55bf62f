#!/usr/bin/env python3
import argparse
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


class DefError(Exception):
    pass


# READING
# A DEF as its lines, in which each section of SECTIONS stands as one item of
# ordered entries by name (blockages by place). An entry runs from its '-'
# line to the line that ends in ';'.
class Def:
    def __init__(self, path):
        self.path = path
        self.items = []
        self.sections = {}
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words and words[0] in SECTIONS and len(words) >= 3 and words[2] == ";":
                index = self.read_section(lines, index, words[0])
                self.items.append(("section", words[0]))
            else:
                self.items.append(("line", lines[index]))
                index += 1
        if "COMPONENTS" not in self.sections or "NETS" not in self.sections:
            raise DefError(f"{path} has no COMPONENTS or NETS section")
        if not any(kind == "line" and text.startswith("END DESIGN") for kind, text in self.items):
            raise DefError(f"{path} ends before END DESIGN")

    # Lines before the first section: version, die, rows, tracks
    def head(self):
        head = []
        for kind, text in self.items:
            if kind == "section":
                break
            if not text.startswith("#"):
                head.append(text)
        return head

    def read_section(self, lines, index, name):
        entries = {}
        count = int(lines[index].split()[1])
        index += 1
        entry = None
        while index < len(lines) and not lines[index].startswith(f"END {name}"):
            line = lines[index]
            if entry is None:
                words = line.split()
                if len(words) < 2 or words[0] != "-":
                    raise DefError(f"{self.path}:{index + 1}: cannot parse '{line.strip()}' in {name}")
                entry = [line]
                entry_name = words[1] if name != "BLOCKAGES" else str(len(entries))
            else:
                entry.append(line)
            if line.rstrip().endswith(";"):
                if entry_name in entries:
                    raise DefError(f"{self.path}: {name} holds {entry_name} twice")
                entries[entry_name] = entry
                entry = None
            index += 1
        if index == len(lines) or entry is not None:
            raise DefError(f"{self.path}: section {name} is cut off")
        if len(entries) != count:
            raise DefError(f"{self.path}: {name} declares {count} entries and holds {len(entries)}")
        self.sections[name] = entries
        return index + 1

    def write(self, path):
        with open(path, "w") as out:
            for kind, text in self.items:
                if kind == "line":
                    out.write(text + "\n")
                    continue
                entries = self.sections[text]
                out.write(f"{text} {len(entries)} ;\n")
                for entry in entries.values():
                    for line in entry:
                        out.write(line + "\n")
                out.write(f"END {text}\n")


def words(entry):
    return " ".join(entry).split()


# A net entry's pins and its routing, as words
def net_parts(entry):
    text = words(entry)
    pins = []
    index = 2
    while index < len(text) and text[index] == "(":
        close = text.index(")", index)
        pins.append(" ".join(text[index + 1:close]))
        index = close + 1
    return sorted(pins), text[index:]


def read_nets(path):
    changed = []
    try:
        for line in open(path):
            fields = line.split()
            if fields and fields[0] == "net":
                changed.append(fields[1])
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if not changed:
        raise DefError(f"{path} names no changed net")
    return changed


def listed(names):
    names = list(names)
    return ", ".join(names[:10]) + (f" and {len(names) - 10} more" if len(names) > 10 else "")


# SPLICE
# The changed nets' entries of the routed scratch DEF replace those of the
# patched DEF. Vias that the router made are added to the VIAS section.
def splice(arguments):
    patched = Def(arguments.patched)
    routed = Def(arguments.routed)
    changed = read_nets(arguments.nets)
    nets = patched.sections["NETS"]
    routed_nets = routed.sections["NETS"]
    if "VIAS" not in patched.sections:
        raise DefError(f"{arguments.patched} has no VIAS section")
    vias = patched.sections["VIAS"]
    routed_vias = routed.sections.get("VIAS", {})
    for name in changed:
        if name not in nets or name not in routed_nets:
            raise DefError(f"changed net {name} is missing from {arguments.patched if name not in nets else arguments.routed}")
        pins, _ = net_parts(nets[name])
        routed_pins, routing = net_parts(routed_nets[name])
        if pins != routed_pins:
            raise DefError(f"net {name} has other pins in {arguments.routed}")
        if "ROUTED" not in routing:
            raise DefError(f"net {name} has no routes in {arguments.routed}")
        nets[name] = routed_nets[name]
        for word in routing:
            if word in routed_vias and word not in vias:
                vias[word] = routed_vias[word]
                print(f"Trial splice: via {word} added")
        print(f"Trial splice: {name} routed")
    patched.write(arguments.output)


# COMPARE
# The trial against B0: the same cells in the same places, fill included,
# and the same wiring on every net but the changed ones.
def compare(arguments):
    start = Def(arguments.start)
    trial = Def(arguments.trial)
    changed = set(read_nets(arguments.nets))

    # Base layers
    base = []
    if start.head() != trial.head():
        base.append("die, rows or tracks differ")
    cells = start.sections["COMPONENTS"]
    trial_cells = trial.sections["COMPONENTS"]
    added = [name for name in trial_cells if name not in cells]
    removed = [name for name in cells if name not in trial_cells]
    resized = []
    moved = []
    for name, entry in cells.items():
        if name not in trial_cells:
            continue
        before = words(entry)
        after = words(trial_cells[name])
        if before[2] != after[2]:
            resized.append(name)
        elif before != after:
            moved.append(name)
    for label, names in (("moved", moved), ("resized", resized), ("added", added), ("removed", removed)):
        if names:
            base.append(f"{len(names)} cells {label} ({listed(names)})")
    if start.sections.get("BLOCKAGES", {}) != trial.sections.get("BLOCKAGES", {}):
        base.append("blockages differ")

    # Wiring
    wiring = []
    for section in ("PINS", "SPECIALNETS", "NONDEFAULTRULES"):
        before = start.sections.get(section, {})
        after = trial.sections.get(section, {})
        names = [name for name in set(before) | set(after) if words(before.get(name, [])) != words(after.get(name, []))]
        if names:
            wiring.append(f"{section.lower()} {listed(sorted(names))}")
    vias = start.sections.get("VIAS", {})
    trial_vias = trial.sections.get("VIAS", {})
    if any(words(entry) != words(trial_vias.get(name, [])) for name, entry in vias.items()):
        wiring.append("via definitions")
    nets = start.sections["NETS"]
    trial_nets = trial.sections["NETS"]
    differ = sorted(name for name in set(nets) | set(trial_nets) if words(nets.get(name, [])) != words(trial_nets.get(name, [])))
    others = [name for name in differ if name not in changed]
    if others:
        wiring.append(f"{len(others)} nets ({listed(others)})")
    missing = sorted(changed - set(trial_nets))
    if missing:
        wiring.append(f"changed nets missing: {listed(missing)}")

    print(f"Trial compare: {len(trial_cells)} cells against {len(cells)} in {arguments.start}")
    print(f"Trial compare: {len(differ)} of {len(trial_nets)} nets differ from B0's DEF: {listed(differ)}")
    failed = False
    if base:
        print(f"Trial guard: base layers differ from B0: {'; '.join(base)}")
        failed = True
    if wiring:
        print(f"Trial guard: wiring outside the changed nets differs from B0: {'; '.join(wiring)}")
        failed = True
    if failed:
        return 1
    print(f"Trial compare: base layers as in B0, and every net but the {len(changed)} changed ones wired as in B0")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("output")
    command = commands.add_parser("compare")
    command.add_argument("start")
    command.add_argument("trial")
    command.add_argument("nets")
    arguments = parser.parse_args()
    try:
        if arguments.command == "splice":
            splice(arguments)
            return 0
        return compare(arguments)
    except DefError as error:
        print(f"Trial error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
