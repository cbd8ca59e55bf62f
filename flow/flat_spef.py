import sys

# The timer gives each half of a net through a partition pin only its own wire, and misses the top's wire behind a partition output.
# Both halves are joined here into one net of the top to avoid it.


# READING
def read_spef(path):
    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    net = None
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                section = "net"
                net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                part = None
            elif section == "header":
                header.append(line)
            elif section == "names":
                names[key] = words[1]
            elif section == "ports":
                ports.append(line)
            elif section == "net":
                if key in ("*CONN", "*CAP", "*RES"):
                    part = key[1:].lower()
                elif key == "*END":
                    nets.append(net)
                    section = "between"
                else:
                    net[part].append(words)
    return header, names, ports, nets


def resolve(token, names):
    if not token.startswith("*"):
        return token
    index, colon, rest = token.partition(":")
    return names[index] + colon + rest


# NAMING
# Port nodes take pin names
def copy_node(node, instance, port_names):
    if node in port_names:
        return instance + ":" + node
    return instance + "/" + node


def resolved_net(net, names):
    conn = [[resolve(words[1], names)] + words[2:] for words in net["conn"] if words[0] == "*I"]
    ports = [resolve(words[1], names) for words in net["conn"] if words[0] == "*P"]
    conn_ports = [[resolve(words[1], names)] + words[2:] for words in net["conn"] if words[0] == "*P"]
    caps = [[resolve(word, names) for word in words[1:-1]] + [words[-1]] for words in net["cap"]]
    res = [[resolve(words[1], names), resolve(words[2], names), words[3]] for words in net["res"]]
    return {"name": resolve(net["name"], names), "total": net["total"], "conn": conn,
            "ports": ports, "conn_ports": conn_ports, "cap": caps, "res": res}


def write_net(out, name, total, conn, ports, caps, res):
    out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
    for words in ports:
        out.write("*P " + " ".join(words) + "\n")
    for words in conn:
        out.write("*I " + " ".join(words) + "\n")
    out.write("*CAP\n")
    for number, words in enumerate(caps, 1):
        out.write(f"{number} " + " ".join(words) + "\n")
    out.write("*RES\n")
    for number, words in enumerate(res, 1):
        out.write(f"{number} " + " ".join(words) + "\n")
    out.write("*END\n")


# MERGE
def main():
    top_path, partition_path, output_path = sys.argv[1:4]
    instances = sys.argv[4:]

    header, top_names, top_ports, top_nets = read_spef(top_path)
    top_nets = [resolved_net(net, top_names) for net in top_nets]
    _, partition_names, _, partition_nets = read_spef(partition_path)
    partition_nets = [resolved_net(net, partition_names) for net in partition_nets]
    port_names = set()
    for net in partition_nets:
        port_names.update(net["ports"])

    # Top net per partition pin
    at_pin = {}
    for index, net in enumerate(top_nets):
        for words in net["conn"]:
            instance, _, pin = words[0].partition(":")
            if instance in instances:
                at_pin[words[0]] = index

    extra = {}
    joined = 0
    with open(output_path, "w") as out:
        out.write("\n".join(header) + "\n\n*PORTS\n" + "\n".join(top_ports) + "\n")
        for instance in instances:
            for net in partition_nets:
                conn = [[copy_node(words[0], instance, port_names)] + words[1:] for words in net["conn"]]
                caps = [[copy_node(word, instance, port_names) for word in words[:-1]] + [words[-1]] for words in net["cap"]]
                res = [[copy_node(words[0], instance, port_names), copy_node(words[1], instance, port_names), words[2]]
                       for words in net["res"]]
                pins = [instance + ":" + port for port in net["ports"]]
                targets = {at_pin[pin] for pin in pins if pin in at_pin}
                if len(targets) == 1:
                    extra.setdefault(targets.pop(), []).append((net["total"], conn, caps, res))
                    joined += 1
                    continue
                write_net(out, instance + "/" + net["name"], net["total"], conn, [], caps, res)
        for index, net in enumerate(top_nets):
            total = net["total"]
            conn = list(net["conn"])
            caps = list(net["cap"])
            res = list(net["res"])
            for part_total, part_conn, part_caps, part_res in extra.get(index, []):
                total += part_total
                conn += part_conn
                caps += part_caps
                res += part_res
            write_net(out, net["name"], total, conn, net["conn_ports"], caps, res)
    print(f"{joined} partition nets joined to the top's at their pins, {len(top_nets)} top nets, "
          f"{len(partition_nets)} nets in each of {len(instances)} copies")


main()
