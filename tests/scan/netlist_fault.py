import re
import sys


# Open one scan input
def open_input(text, port):
    name, _, bit = port.partition("[")
    use = re.compile(r"(?<![\w\\$])" + re.escape(name) + r"\[" + re.escape(bit.rstrip("]")) + r"\](?!\w)")
    lines = []
    opened = 0
    for line in text.splitlines(keepends=True):
        if not re.match(r"\s*(input|output|inout|wire)\b", line):
            line, count = use.subn("1'bz", line)
            opened += count
        lines.append(line)
    if opened == 0:
        sys.exit(f"{port} drives nothing")
    print(f"{port} left open at {opened} of its loads")
    return "".join(lines)


# Flop on another clock
def move_clock(text, register, net):
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__s?e?df\w+)\s+\\?" + re.escape(register)
                         + r"(\$\S*)?\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"{len(found)} flops are named {register}")
    connections = found[0].group(3)
    clock = re.search(r"\.CLK\((.*?)\)", connections)
    if clock is None:
        sys.exit(f"{register} has no clock pin")
    print(f"{register} clocked by {net} instead of {clock.group(1).strip()}")
    rewired = connections[:clock.start(1)] + net + connections[clock.end(1):]
    return text[:found[0].start(3)] + rewired + text[found[0].end(3):]


if len(sys.argv) < 5:
    sys.exit("usage: netlist_fault.py IN.v OUT.v open-input PORT[BIT] | move-clock REGISTER NET")
source, target, fault = sys.argv[1:4]
text = open(source).read()
if fault == "open-input":
    text = open_input(text, sys.argv[4])
elif fault == "move-clock":
    text = move_clock(text, sys.argv[4], sys.argv[5])
else:
    sys.exit(f"unknown fault {fault}")
with open(target, "w") as netlist:
    netlist.write(text)
