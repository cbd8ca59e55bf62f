import re
import sys

source, target, register = sys.argv[1:4]
text = open(source).read()

# Flop named after register
pattern = re.compile(r"^\s*(sky130_fd_sc_hd__s?e?df\w+)\s+\\?" + re.escape(register)
                     + r"(\$\S*)?\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
found = list(pattern.finditer(text))
if len(found) != 1:
    sys.exit(f"{len(found)} flops are named {register} in {source}")
flop = found[0]

connections = flop.group(3)
output = re.search(r"\.Q\((.*?)\)", connections)
data = re.search(r"\.D\((.*?)\)", connections)
if output is None or data is None:
    sys.exit(f"{register}: no D or Q connection")

# Feed the flop's Q back to D. It then keeps its start value through reset, as a register
# without a reset term does while its inputs are idle.
rewired = connections[:data.start(1)] + output.group(1) + connections[data.end(1):]

with open(target, "w") as netlist:
    netlist.write(text[:flop.start(3)] + rewired + text[flop.end(3):])
print(f"{register}: D of {flop.group(1)} now takes its Q ({output.group(1).strip()}) in {target}")
