import re
import sys

# STRAPS
# Each met5 strap that spans the die is fed at both ends 0.8 um inside the die edge, where the chip's grid meets it.
def straps(def_path):
    found = {}
    net = None
    units = 1000
    inside = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die_right = numbers[2]
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            named = re.match(r"\s*- (\S+)", line)
            if named:
                net = named.group(1)
                continue
            stripe = re.search(r"met5 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) \S+ \)", line)
            if stripe and net:
                left, y, right = (int(value) for value in stripe.groups())
                if left == 0 and right == die_right:
                    found.setdefault(net, []).append(y)
    return found, units, die_right


# TOML
def block(found, units, die_right):
    lines = []
    right = (die_right - 800) / units
    for net in ("VDD", "VSS"):
        if not found.get(net):
            sys.exit(f"no met5 stripe across the die on {net}")
        lines.append(f"sources.{net} = [")
        for y in sorted(found[net]):
            lines.append(f'  ["met5", 0.80, {y / units:.2f}], ["met5", {right:.2f}, {y / units:.2f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    def_path, toml_path = sys.argv[1:3]
    found, units, die_right = straps(def_path)
    text = open(toml_path).read()
    start = text.index("sources.VDD = [")
    end = text.index("]\n", text.index("sources.VSS = [")) + 2
    text = text[:start] + block(found, units, die_right) + text[end:]
    open(toml_path, "w").write(text)
    print(f"{len(found['VDD'])} VDD and {len(found['VSS'])} VSS stripes fed at both ends in {toml_path}")


main()
