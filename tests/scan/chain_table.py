import sys
from collections import defaultdict


def read_chains(path, offsets):
    positions = defaultdict(list)
    clocks = defaultdict(set)
    with open(path) as chain_file:
        header = chain_file.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "instance", "clock"]:
            sys.exit(f"FAIL {path}: not a chain file")
        for line in chain_file:
            if not line.strip():
                continue
            chain, position, _, clock = line.rstrip("\n").split("\t")[:4]
            for offset in offsets:
                positions[int(chain) + offset].append(int(position))
                clocks[int(chain) + offset].add(clock)
    return positions, clocks


# Chain files and offsets
output = sys.argv[1]
positions = defaultdict(list)
clocks = defaultdict(set)
for argument in sys.argv[2:]:
    path, _, offset_text = argument.partition("@")
    offsets = [int(offset) for offset in offset_text.split(",")] if offset_text else [0]
    file_positions, file_clocks = read_chains(path, offsets)
    for chain in file_positions:
        if chain in positions:
            sys.exit(f"FAIL chain {chain} is listed twice")
        positions[chain] = file_positions[chain]
        clocks[chain] = file_clocks[chain]

failed = False
with open(output, "w") as table:
    for chain in sorted(positions):
        length = len(positions[chain])
        if sorted(positions[chain]) != list(range(length)):
            print(f"FAIL chain {chain}: the chain file's positions are not 0 to {length - 1}")
            failed = True
        # A chain with more than one clock is written as mixed, which the bench rejects.
        clock = next(iter(clocks[chain])) if len(clocks[chain]) == 1 else "mixed"
        table.write(f"{chain} {length} {clock.replace(' ', '_')}\n")

sys.exit(1 if failed else 0)
