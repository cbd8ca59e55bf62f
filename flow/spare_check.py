#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SCAN_PINS = ("CLK", "SCE", "SCD")
SPARE_NAME = re.compile(r"spare_(\d{3})_(\w+)$")

# CELL CLASSES
# Cells that only pass a signal on. The tie path takes non-inverting buffers
# only, so that a buffered tie still holds its level. Clock and scan enable
# paths also take inverters, counted so that the root arrives uninverted.
# Scan data paths take both, since repair puts inverter pairs on them and
# shift works at either polarity. Antenna diodes load no net.
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|lpflow_clkbufkapwr)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
TIE = re.compile(r"__conb_\d+$")
DIODE = re.compile(r"__(diode|fakediode)_\d+$")
DRIVE = re.compile(r"_\d+$")
PHYSICAL_ONLY = re.compile(r"__(tapvpwrvgnd|fill|decap|diode|fakediode|lpflow_decapkapwr)")
SCAN_IN = re.compile(r"scan_in(\[\d+\])?$")
SCAN_OUT = re.compile(r"scan_out(\[\d+\])?$")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
INTEGER = re.compile(r"-?\d+$")
WORD = re.compile(r"[A-Za-z_][^\s()+;]*$")


class ReadError(Exception):
    pass


# GROUP CONTENTS
# Members by name suffix, from the insertion script's own table (kind, cell,
# count), so that the check follows any change of the group.
def read_contents(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    table = re.search(r"^set ::spare_kinds \{([^}]*)\}", text, re.MULTILINE)
    tie = re.search(r"^set ::spare_tie (\S+)$", text, re.MULTILINE)
    if not table or not tie:
        raise ReadError(f"{path} holds no spare_kinds table or spare_tie cell")
    fields = table.group(1).split()
    if not fields or len(fields) % 3:
        raise ReadError(f"{path}: cannot parse the spare_kinds table")
    members = {"tie": tie.group(1)}
    for index in range(0, len(fields), 3):
        kind, cell, count = fields[index:index + 3]
        if not re.match(r"[a-z]+$", kind) or not re.match(r"\w+$", cell) or not count.isdigit() or int(count) < 1:
            raise ReadError(f"{path}: cannot parse spare_kinds row '{kind} {cell} {count}'")
        for number in range(int(count)):
            members[f"{kind}_{number}"] = cell
    return members


# LEF
# Only the MACRO blocks are read, for class, size and the pins' direction and use.
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}")
        macro = None
        pin = None
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            where = f"{path} line {number}"
            if macro is None:
                if fields[0] == "MACRO":
                    if len(fields) != 2:
                        raise ReadError(f"{where}: cannot parse '{line.strip()}'")
                    macro = {"name": fields[1], "class": None, "size": None, "pins": {}}
                continue
            if pin is not None:
                if fields[0] in ("DIRECTION", "USE"):
                    if len(fields) != 3 or fields[2] != ";":
                        raise ReadError(f"{where}: cannot parse '{line.strip()}'")
                    pin[fields[0].lower()] = fields[1]
                elif fields[0] == "END" and fields[1:] == [pin["name"]]:
                    pin = None
                continue
            if fields[0] == "CLASS":
                macro["class"] = " ".join(fields[1:]).rstrip(";").strip()
            elif fields[0] == "SIZE":
                if len(fields) != 5 or fields[2] != "BY" or not NUMBER.match(fields[1]) or not NUMBER.match(fields[3]):
                    raise ReadError(f"{where}: cannot parse '{line.strip()}'")
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = {"name": fields[1], "direction": None, "use": "SIGNAL"}
                macro["pins"][fields[1]] = pin
            elif fields[0] == "END" and fields[1:] == [macro["name"]]:
                if macro["class"] is None or macro["size"] is None:
                    raise ReadError(f"{where}: macro {macro['name']} has no CLASS or SIZE")
                if macro["name"] in masters:
                    raise ReadError(f"{where}: macro {macro['name']} is defined twice")
                masters[macro["name"]] = macro
                macro = None
        if macro is not None:
            raise ReadError(f"{path}: macro {macro['name']} is not closed")
    return masters


# DEF STATEMENTS
# A section is read as statements ending in ';'. Every token must fit the
# grammar below, so that nothing in a section the check reads is skipped.
def statements(lines, start, name, count):
    tokens = []
    first = None
    found = []
    index = start + 1
    while index < len(lines):
        line = lines[index]
        fields = line.split()
        if fields == ["END", name]:
            if tokens:
                raise ReadError(f"line {first + 1}: statement not closed before END {name}")
            if len(found) != count:
                raise ReadError(f"line {start + 1}: {name} declares {count} items and holds {len(found)}")
            return found, index
        for field in fields:
            if not tokens:
                if field != "-":
                    raise ReadError(f"line {index + 1}: cannot parse '{line.strip()}'")
                first = index
            if field == ";":
                found.append((first + 1, tokens))
                tokens = []
            else:
                tokens.append(field)
        index += 1
    raise ReadError(f"line {start + 1}: no END {name}")


def point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise ReadError(f"{where}: expected a point")
    x, y = tokens[index + 1], tokens[index + 2]
    if not INTEGER.match(x) or not INTEGER.match(y):
        raise ReadError(f"{where}: expected a point")
    return int(x), int(y), index + 4


# Wiring and port shapes, up to the next '+'
def skip_shapes(tokens, index, where):
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            end = index + 1
            while end < len(tokens) and tokens[end] != ")":
                if not NUMBER.match(tokens[end]) and tokens[end] != "*":
                    raise ReadError(f"{where}: cannot parse '{tokens[end]}' in a point")
                end += 1
            if end == len(tokens) or not 2 <= end - index - 1 <= 4:
                raise ReadError(f"{where}: point not closed")
            index = end + 1
        elif WORD.match(tokens[index]) or NUMBER.match(tokens[index]):
            index += 1
        else:
            raise ReadError(f"{where}: cannot parse '{tokens[index]}'")
    return index


def option(tokens, index, where):
    if tokens[index] != "+" or index + 1 >= len(tokens):
        raise ReadError(f"{where}: cannot parse '{tokens[index]}'")
    return tokens[index + 1], index + 2


def value(tokens, index, where):
    if index >= len(tokens) or tokens[index] in ("+", "(", ")"):
        raise ReadError(f"{where}: option without a value")
    return tokens[index], index + 1


def parse_component(number, tokens):
    where = f"statement at line {number}"
    if len(tokens) < 3:
        raise ReadError(f"{where}: cannot parse component")
    component = {"name": tokens[1], "master": tokens[2], "status": None, "origin": None, "orient": None}
    index = 3
    while index < len(tokens):
        key, index = option(tokens, index, where)
        if key in ("PLACED", "FIXED", "COVER"):
            x, y, index = point(tokens, index, where)
            orient, index = value(tokens, index, where)
            if orient not in ORIENTATIONS:
                raise ReadError(f"{where}: unknown orientation {orient}")
            component.update(status=key, origin=(x, y), orient=orient)
        elif key == "UNPLACED":
            component["status"] = key
        elif key in ("SOURCE", "WEIGHT", "REGION"):
            _, index = value(tokens, index, where)
        elif key == "HALO":
            if tokens[index:index + 1] == ["SOFT"]:
                index += 1
            if len(tokens) < index + 4 or not all(NUMBER.match(item) for item in tokens[index:index + 4]):
                raise ReadError(f"{where}: cannot parse HALO")
            index += 4
        else:
            raise ReadError(f"{where}: unknown component option + {key}")
    return component


def parse_pin(number, tokens):
    where = f"statement at line {number}"
    if len(tokens) < 2:
        raise ReadError(f"{where}: cannot parse pin")
    pin = {"name": tokens[1], "net": None, "direction": None}
    index = 2
    while index < len(tokens):
        key, index = option(tokens, index, where)
        if key in ("NET", "DIRECTION", "USE"):
            item, index = value(tokens, index, where)
            if key != "USE":
                pin[key.lower()] = item
        elif key in ("SPECIAL", "PORT"):
            pass
        elif key in ("LAYER", "POLYGON", "VIA"):
            index = skip_shapes(tokens, index, where)
        elif key in ("PLACED", "FIXED", "COVER"):
            _, _, index = point(tokens, index, where)
            orient, index = value(tokens, index, where)
            if orient not in ORIENTATIONS:
                raise ReadError(f"{where}: unknown orientation {orient}")
        else:
            raise ReadError(f"{where}: unknown pin option + {key}")
    return pin


def parse_net(number, tokens):
    where = f"statement at line {number}"
    if len(tokens) < 2:
        raise ReadError(f"{where}: cannot parse net")
    net = {"name": tokens[1], "pins": []}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if tokens[index + 3:index + 4] != [")"] or not WORD.match(tokens[index + 1]) and tokens[index + 1] != "*":
            raise ReadError(f"{where}: cannot parse connection of net {net['name']}")
        net["pins"].append((tokens[index + 1], tokens[index + 2]))
        index += 4
    while index < len(tokens):
        key, index = option(tokens, index, where)
        if key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
            _, index = value(tokens, index, where)
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = skip_shapes(tokens, index, where)
        else:
            raise ReadError(f"{where}: unknown net option + {key}")
    return net


SECTIONS = {"COMPONENTS": parse_component, "PINS": parse_pin, "NETS": parse_net}


def read_def(path, wanted):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    design = {"name": None, "units": None}
    index = 0
    while index < len(lines):
        fields = lines[index].split()
        if fields[:1] == ["DESIGN"] and len(fields) == 3:
            design["name"] = fields[1]
        elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            if len(fields) != 5 or not fields[3].isdigit():
                raise ReadError(f"line {index + 1}: cannot parse '{lines[index].strip()}'")
            design["units"] = int(fields[3])
        elif fields[:1] and fields[0] in wanted:
            name = fields[0]
            if name in design:
                raise ReadError(f"line {index + 1}: second {name} section")
            if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                raise ReadError(f"line {index + 1}: cannot parse '{lines[index].strip()}'")
            found, index = statements(lines, index, name, int(fields[1]))
            design[name] = [SECTIONS[name](number, tokens) for number, tokens in found]
        index += 1
    missing = [name for name in ["name", "units"] + list(wanted) if design.get(name) is None]
    if missing:
        raise ReadError(f"{path} has no {' or '.join(missing)}")
    return design


# PLACED CELLS
def cell_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["origin"][0] / units
    y = component["origin"][1] / units
    return x, y, width, height


def spare_groups(components, members_wanted):
    groups = {}
    strays = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in members_wanted:
            strays.append(name)
            continue
        groups.setdefault(f"spare_{match.group(1)}", {})[match.group(2)] = component
    return groups, strays


# CONNECTIVITY
class Netlist:
    def __init__(self, design, masters):
        self.components = {item["name"]: item for item in design["COMPONENTS"]}
        self.ports = {item["name"]: item for item in design["PINS"]}
        self.masters = masters
        self.nets = {}
        self.net_of = {}
        for net in design["NETS"]:
            if net["name"] in self.nets:
                raise ReadError(f"net {net['name']} is defined twice")
            self.nets[net["name"]] = net["pins"]
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    if pin not in self.ports:
                        raise ReadError(f"net {net['name']} names unknown port {pin}")
                elif inst not in self.components:
                    raise ReadError(f"net {net['name']} names unknown component {inst}")
                elif pin not in self.master(inst)["pins"]:
                    raise ReadError(f"net {net['name']} names unknown pin {pin} of {inst}")
                if (inst, pin) in self.net_of:
                    raise ReadError(f"{inst} {pin} lies on nets {self.net_of[(inst, pin)]} and {net['name']}")
                self.net_of[(inst, pin)] = net["name"]

    def master(self, inst):
        return self.masters[self.components[inst]["master"]]

    # Direction as seen from the net, where an input port drives it
    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports[pin]["direction"], "INOUT")
        return self.master(inst)["pins"][pin]["direction"] or "INOUT"

    def drivers(self, net):
        return [item for item in self.nets[net] if self.direction(*item) in ("OUTPUT", "INOUT")]

    def loads(self, net):
        return [item for item in self.nets[net] if self.direction(*item) in ("INPUT", "INOUT") and not self.diode(item[0])]

    def diode(self, inst):
        return inst != "PIN" and bool(DIODE.search(self.components[inst]["master"]))

    def signal_pins(self, inst, direction):
        pins = self.master(inst)["pins"].values()
        return sorted(pin["name"] for pin in pins if pin["direction"] == direction and pin["use"] in ("SIGNAL", "CLOCK"))

    def single_input(self, inst):
        inputs = self.signal_pins(inst, "INPUT")
        return inputs[0] if len(inputs) == 1 else None

    def single_output(self, inst):
        outputs = self.signal_pins(inst, "OUTPUT")
        return outputs[0] if len(outputs) == 1 else None


def describe(netlist, item):
    inst, pin = item
    if inst == "PIN":
        return f"port {pin}"
    return f"{inst} {pin} ({netlist.components[inst]['master']})"


# Walk back from a net to its source. The walk passes buffers and, when
# allowed, inverters and clock gates, and stops at a port or any other cell.
# It never passes a spare cell, since a spare buffer is no wire.
def trace_back(netlist, net, spares, inverters, gates, limit=64):
    inverted = False
    for _ in range(limit):
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return None, inverted, f"net {net} has {len(drivers)} drivers"
        inst, pin = drivers[0]
        if inst == "PIN":
            return drivers[0], inverted, None
        master = netlist.components[inst]["master"]
        if TIE.search(master) or inst in spares:
            return drivers[0], inverted, None
        if gates and CLOCK_GATE.search(master) and pin == "GCLK":
            through = "CLK"
        elif BUFFER.search(master) or (inverters and INVERTER.search(master)):
            through = netlist.single_input(inst)
            inverted ^= bool(INVERTER.search(master))
        else:
            return drivers[0], inverted, None
        net = netlist.net_of.get((inst, through))
        if net is None:
            return None, inverted, f"{inst} {through} is unconnected"
    return None, inverted, f"no source within {limit} cells from net {net}"


# Walk forward from a net to its ends, through buffers (and inverters when
# allowed) other than spares. Repair leaves some buffers and inverters with
# an open output as extra load on a net, and these add no end.
def trace_forward(netlist, net, spares, inverters=False, limit=64):
    ends = []
    passed = []
    nets = [(net, 0)]
    while nets:
        net, depth = nets.pop()
        if depth > limit:
            return ends, passed, f"net {net} lies over {limit} buffers deep"
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return ends, passed, f"net {net} has {len(drivers)} drivers"
        for inst, pin in netlist.loads(net):
            master = "" if inst == "PIN" else netlist.components[inst]["master"]
            if inst not in spares and (BUFFER.search(master) or (inverters and INVERTER.search(master))):
                output = netlist.single_output(inst)
                after = netlist.net_of.get((inst, output))
                passed.append(inst)
                if after is not None:
                    nets.append((after, depth + 1))
            else:
                ends.append((inst, pin))
    return ends, passed, None


# CHECKS
# The insertion leaves the spare flops free for repair, so a flop of another
# drive strength still counts. Gates and ties are fixed and must match.
def member_fits(component, cell, masters):
    if component["master"] == cell:
        return True
    scan_flop = cell in masters and "SCD" in masters[cell]["pins"]
    return scan_flop and DRIVE.sub("", component["master"]) == DRIVE.sub("", cell)


def check_groups(groups, strays, wanted, masters):
    problems = [f"{name} is no known spare member" for name in sorted(strays)]
    complete = []
    resized = 0
    for group in sorted(groups):
        members = groups[group]
        missing = [kind for kind in wanted if kind not in members]
        wrong = [kind for kind in wanted if kind in members and not member_fits(members[kind], wanted[kind], masters)]
        problems += [f"{group} has no {kind}" for kind in missing]
        problems += [f"{group}_{kind} is {members[kind]['master']}, not {wanted[kind]}" for kind in wrong]
        resized += sum(1 for kind in wanted if kind in members and members[kind]["master"] != wanted[kind])
        if not missing and not wrong:
            complete.append(group)
    if not groups:
        problems.append("the DEF holds no spare groups")
    summary = f"{len(complete)} of {len(groups)} groups complete, {resized} spare flops resized by repair"
    return problems, summary, complete


def functional_inputs(netlist, inst):
    return [pin for pin in netlist.signal_pins(inst, "INPUT") if pin not in SCAN_PINS]


def spare_names(groups):
    return {component["name"] for members in groups.values() for component in members.values()}


def check_inputs(netlist, groups):
    problems = []
    count = 0
    spares = spare_names(groups)
    for group in sorted(groups):
        for kind, component in sorted(groups[group].items()):
            if kind == "tie":
                continue
            inst = component["name"]
            for pin in functional_inputs(netlist, inst):
                count += 1
                net = netlist.net_of.get((inst, pin))
                if net is None:
                    problems.append(f"{inst} {pin} is unconnected")
                    continue
                source, _, error = trace_back(netlist, net, spares, inverters=False, gates=False)
                if error:
                    problems.append(f"{inst} {pin}: {error}")
                elif source[0] == "PIN" or not TIE.search(netlist.components[source[0]]["master"]):
                    problems.append(f"{inst} {pin} is driven by {describe(netlist, source)}, not by a tie cell")
    return problems, f"{count - len(problems)} of {count} functional inputs of spares tied"


def spare_input(netlist, item, spares):
    inst, pin = item
    return inst in spares and pin in functional_inputs(netlist, inst)


def check_outputs(netlist, groups, clocks):
    problems = []
    spares = spare_names(groups)
    gate_outputs = 0
    flops = 0
    roots = {}
    for group in sorted(groups):
        for kind, component in sorted(groups[group].items()):
            inst = component["name"]
            flop = "SCD" in netlist.master(inst)["pins"]
            for pin in netlist.signal_pins(inst, "OUTPUT"):
                net = netlist.net_of.get((inst, pin))
                if kind == "tie":
                    if net is None:
                        continue
                    ends, _, error = trace_forward(netlist, net, spares)
                    if error:
                        problems.append(f"{inst} {pin}: {error}")
                    for end in ends:
                        if not spare_input(netlist, end, spares):
                            problems.append(f"{inst} {pin} drives {describe(netlist, end)}, which is no spare input")
                elif flop:
                    if net is None:
                        problems.append(f"{inst} {pin} is unconnected, so the flop is on no scan chain")
                        continue
                    ends, _, error = trace_forward(netlist, net, spares, inverters=True)
                    if error:
                        problems.append(f"{inst} {pin}: {error}")
                    wrong = [end for end in ends if not scan_end(netlist, end)]
                    for end in wrong:
                        problems.append(f"{inst} {pin} loads {describe(netlist, end)}, which is no scan input")
                    if not wrong and len(ends) != 1:
                        problems.append(f"{inst} {pin} reaches {len(ends)} scan inputs, not one")
                else:
                    gate_outputs += 1
                    if net is None:
                        continue
                    loads = netlist.loads(net)
                    drivers = netlist.drivers(net)
                    if loads or len(drivers) != 1:
                        problems.append(f"{inst} {pin} is on net {net} with {len(loads)} loads and {len(drivers)} drivers")
            if flop:
                flops += 1
                problems += check_flop_inputs(netlist, inst, spares, clocks, roots)
    roots_text = ", ".join(f"{count} on {root}" for root, count in sorted(roots.items())) or "none"
    return problems, (f"{gate_outputs} gate outputs and {flops} flops checked, faults: {len(problems)} "
                      f"(flop Q to one scan input, SCD from the chain, SCE from scan_en, clocks {roots_text})")


def scan_end(netlist, item):
    inst, pin = item
    if inst == "PIN":
        return bool(SCAN_OUT.match(pin)) and netlist.ports[pin]["direction"] == "OUTPUT"
    pins = netlist.master(inst)["pins"]
    return pin == "SCD" and "SCE" in pins


def check_flop_inputs(netlist, inst, spares, clocks, roots):
    problems = []
    for pin in SCAN_PINS:
        net = netlist.net_of.get((inst, pin))
        if net is None:
            problems.append(f"{inst} {pin} is unconnected")
            continue
        source, inverted, error = trace_back(netlist, net, spares, inverters=True, gates=pin == "CLK")
        if error:
            problems.append(f"{inst} {pin}: {error}")
            continue
        source_inst, source_pin = source
        if pin == "CLK":
            good = source_inst == "PIN" and source_pin in clocks and not inverted
            if good:
                roots[source_pin] = roots.get(source_pin, 0) + 1
        elif pin == "SCE":
            good = source_inst == "PIN" and source_pin == "scan_en" and not inverted
        elif source_inst == "PIN":
            good = bool(SCAN_IN.match(source_pin))
        else:
            good = "SCD" in netlist.master(source_inst)["pins"] and source_pin in ("Q", "Q_N")
        if not good:
            wanted = {"CLK": "clock port " + " or ".join(clocks), "SCE": "port scan_en", "SCD": "a scan flop or scan_in port"}[pin]
            polarity = " through an odd number of inverters" if inverted else ""
            problems.append(f"{inst} {pin} comes from {describe(netlist, source)}{polarity}, not from {wanted}")
    return problems


# REACH
# Distance from every logic cell to the centre of its nearest complete group
def reach(netlist, groups, complete, masters, units):
    centres = []
    for group in complete:
        points = []
        for component in groups[group].values():
            x, y, width, height = cell_box(component, masters, units)
            points.append((x + width / 2, y + height / 2))
        centres.append((group, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    spares = spare_names(groups)
    distances = []
    for name, component in netlist.components.items():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or PHYSICAL_ONLY.search(master["name"]) or name in spares:
            continue
        x, y, width, height = cell_box(component, masters, units)
        cx, cy = x + width / 2, y + height / 2
        nearest = min(((math.hypot(cx - gx, cy - gy), group) for group, gx, gy in centres), default=(math.inf, None))
        distances.append((nearest[0], name, component["master"], cx, cy, nearest[1]))
    return distances


# AREA
def standard_area(netlist, masters, spares):
    total = 0.0
    spare = 0.0
    for name, component in netlist.components.items():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or PHYSICAL_ONLY.search(master["name"]):
            continue
        area = master["size"][0] * master["size"][1]
        total += area
        if name in spares:
            spare += area
    return spare, total


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a routed level.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("limit", metavar="REACH_UM", type=float)
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    parser.add_argument("--contents", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "spares.tcl"),
                        help="insertion script with the group contents")
    parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"], help="root clock ports a spare flop may take")
    parser.add_argument("--list", type=int, default=20, help="problem lines printed per check")
    parser.add_argument("--area", nargs=2, type=float, default=[1.5, 3.0], metavar=("LOW", "HIGH"),
                        help="share of the standard-cell area that the spares must take, in percent")
    args = parser.parse_args()

    # READ
    try:
        wanted = read_contents(args.contents)
        masters = read_lefs(args.lefs)
        design = read_def(args.def_file, ("COMPONENTS", "PINS", "NETS"))
        unknown = sorted({item["master"] for item in design["COMPONENTS"] if item["master"] not in masters})
        if unknown:
            raise ReadError(f"{len(unknown)} masters are in no LEF file, first {unknown[0]}")
        netlist = Netlist(design, masters)
        unplaced = [item["name"] for item in design["COMPONENTS"] if item["origin"] is None]
        if unplaced:
            raise ReadError(f"{len(unplaced)} components are not placed, first {unplaced[0]}")
    except ReadError as error:
        print(f"FAIL read: {error}")
        print("spare check: FAIL, the DEF or LEF could not be read")
        return 1
    units = design["units"]
    print(f"spare check of {design['name']} in {args.def_file}")

    groups, strays = spare_groups(netlist.components, wanted)
    results = []

    def report(name, problems, summary):
        if problems:
            print(f"FAIL {name}: {summary}")
            for line in problems[:args.list]:
                print(f"    {line}")
            if len(problems) > args.list:
                print(f"    ... {len(problems) - args.list} more")
        else:
            print(f"PASS {name}: {summary}")
        results.append(not problems)

    # A. GROUPS
    problems, summary, complete = check_groups(groups, strays, wanted, masters)
    report("groups", problems, summary)

    # B. TIED INPUTS
    problems, summary = check_inputs(netlist, groups)
    report("inputs", problems, summary)

    # C. OUTPUTS, CLOCK AND SCAN PINS
    problems, summary = check_outputs(netlist, groups, args.clocks)
    report("outputs", problems, summary)

    # D. REACH
    distances = reach(netlist, groups, complete, masters, units)
    beyond = sorted((item for item in distances if item[0] > args.limit), reverse=True)
    if not distances:
        report("reach", ["the level holds no logic cells"], "")
    else:
        worst = max(distances)
        summary = (f"{len(beyond)} of {len(distances)} cells beyond {args.limit:g} um; worst {worst[0]:.1f} um, "
                   f"{worst[1]} ({worst[2]}) at ({worst[3]:.2f}, {worst[4]:.2f})")
        problems = [f"{distance:.1f} um {name} ({master}) at ({x:.2f}, {y:.2f}), nearest {group}"
                    for distance, name, master, x, y, group in beyond]
        report("reach", problems, summary)

    # E. AREA
    spares = spare_names(groups)
    spare_area, total_area = standard_area(netlist, masters, spares)
    share = 100 * spare_area / total_area if total_area > 0 else math.inf
    low, high = args.area
    summary = f"spares take {share:.2f}% of the standard-cell area, within {low:g}% to {high:g}%"
    report("area", [] if low <= share <= high else [f"{share:.2f}% lies outside {low:g}% to {high:g}%"], summary)

    # FIGURES
    print(f"groups: {len(groups)}")
    print(f"spare cells: {len(spares)}")
    if total_area > 0:
        print(f"spare area: {spare_area:.1f} um2, {100 * spare_area / total_area:.2f}% of {total_area:.1f} um2 "
              "of standard cells (spares included; taps, fill, decap and diodes left out)")
    if distances:
        finite = [item[0] for item in distances if math.isfinite(item[0])]
        mean = sum(finite) / len(finite) if finite else math.inf
        print(f"distance to the nearest group: largest {max(distances)[0]:.1f} um, mean {mean:.1f} um "
              f"over {len(distances)} cells")

    failed = results.count(False)
    if failed:
        print(f"spare check: FAIL, {failed} of {len(results)} checks failed")
        return 1
    print(f"spare check: PASS, {len(results)} of {len(results)} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
