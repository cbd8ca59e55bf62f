import re
import sys

ORIENTATIONS = ("N", "FN", "FS", "S")


# PARTITION OUTLINE
def outline(lef_path):
    with open(lef_path) as source:
        for line in source:
            size = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if size:
                return float(size.group(1)), float(size.group(2))
    sys.exit(f"no SIZE in {lef_path}")


# TOP DATABASE
# Supply vias inside the copy
def feed_vias(def_path, instance):
    units = 1000
    place = None
    vias = {}
    net = None
    inside = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            component = re.match(rf"\s*- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if component:
                place = (int(component.group(1)), int(component.group(2)), component.group(3))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            named = re.match(r"\s*- (\S+) ", line)
            if named:
                net = named.group(1)
                continue
            via = re.search(r"met4 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) via5_", line)
            if via and net:
                vias.setdefault(net, []).append((int(via.group(1)), int(via.group(2))))
    if place is None:
        sys.exit(f"no placed instance {instance} in {def_path}")
    return units, place, vias


# LOCAL COORDINATES
def local_points(units, place, vias, width, height):
    left, bottom, orientation = place
    if orientation not in ORIENTATIONS:
        sys.exit(f"orientation {orientation} is not one of {ORIENTATIONS}")
    found = {}
    for net, points in vias.items():
        for x, y in points:
            across = (x - left) / units
            up = (y - bottom) / units
            if not (0 < across < width and 0 < up < height):
                continue
            if orientation in ("FN", "S"):
                across = width - across
            if orientation in ("FS", "S"):
                up = height - up
            found.setdefault(net, []).append((round(across, 2), round(up, 2)))
    return found


# TOML
def block(found, nets):
    lines = []
    for top_net, pin in nets:
        if not found.get(top_net):
            sys.exit(f"no met4 to met5 via of {top_net} over the partition")
        lines.append(f"sources.{pin} = [")
        row = []
        for across, up in sorted(found[top_net], key=lambda point: (point[1], point[0])):
            row.append(f'["met4", {across:.2f}, {up:.2f}]')
            if len(row) == 4:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("  " + ", ".join(row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    def_path, lef_path, instance, toml_path = sys.argv[1:5]
    width, height = outline(lef_path)
    units, place, vias = feed_vias(def_path, instance)
    found = local_points(units, place, vias, width, height)
    nets = (("VDD", "VPWR"), ("VSS", "VGND"))
    text = open(toml_path).read()
    start = text.index("sources.VPWR = [")
    end = text.index("]\n", text.index("sources.VGND = [")) + 2
    text = text[:start] + block(found, nets) + text[end:]
    open(toml_path, "w").write(text)
    counts = " and ".join(f"{len(found[net])} {pin}" for net, pin in nets)
    print(f"{counts} feed points of {instance} ({place[2]}) in {toml_path}")


main()
