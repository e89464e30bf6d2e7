#!/usr/bin/env python3
"""Joins a top SPEF and one partition SPEF, placed under several instances, into one flat SPEF.

OpenSTA times a net that crosses into a partition with the top's parasitics alone: read with
read_spef -path, the partition's side of each port net is dropped and its loads get no wire
delay. Here every such net becomes one network, from the top's driver through the partition
pin to the partition's loads (or the other way round).
"""

import argparse
import re
import sys
from collections import defaultdict

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
SCALES = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

# Partition nodes are numbered from here up, so that they never meet the top's own.
NODE_BASE = 10_000_000


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def expand(self, token):
        if not token.startswith("*") or len(token) < 2 or not token[1].isdigit():
            return token
        key, _, rest = token.partition(":")
        if key not in self.names:
            raise ValueError(f"{self.path}: unknown name {key}")
        return self.names[key] + (":" + rest if rest else "")

    def read(self):
        section = "header"
        net = None
        with open(self.path) as stream:
            for number, raw in enumerate(stream, 1):
                line = raw.strip()
                if not line or line.startswith("//"):
                    continue
                words = line.split()
                keyword = words[0]
                if keyword in UNITS:
                    self.units[keyword] = " ".join(words[1:])
                if keyword == "*NAME_MAP":
                    section = "names"
                    continue
                if keyword == "*PORTS":
                    section = "ports"
                    continue
                if keyword == "*D_NET":
                    section = "net"
                    net = {"name": self.expand(words[1]), "conn": [], "nodes": [], "caps": [], "res": []}
                    part = None
                    continue
                if section == "header":
                    self.header.append(line)
                elif section == "names":
                    if not keyword.startswith("*") or len(words) != 2:
                        raise ValueError(f"{self.path}:{number}: unparsed name map line")
                    self.names[keyword] = words[1]
                elif section == "ports":
                    if keyword.startswith("*") and not keyword[1:2].isdigit():
                        raise ValueError(f"{self.path}:{number}: unexpected {keyword} among ports")
                    self.ports.append([self.expand(words[0])] + words[1:])
                elif section == "net":
                    if keyword in ("*CONN", "*CAP", "*RES"):
                        part = keyword
                    elif keyword == "*END":
                        self.nets.append(net)
                        net = None
                        section = "between"
                    elif part == "*CONN" and keyword in ("*P", "*I"):
                        net["conn"].append([keyword, self.expand(words[1])] + words[2:])
                    elif part == "*CONN" and keyword == "*N":
                        net["nodes"].append([self.expand(words[1])] + words[2:])
                    elif part == "*CAP" and len(words) == 3:
                        net["caps"].append([self.expand(words[1]), None, words[2]])
                    elif part == "*CAP" and len(words) == 4:
                        net["caps"].append([self.expand(words[1]), self.expand(words[2]), words[3]])
                    elif part == "*RES" and len(words) == 4:
                        net["res"].append([self.expand(words[1]), self.expand(words[2]), words[3]])
                    else:
                        raise ValueError(f"{self.path}:{number}: unparsed line: {line}")
                elif section == "between":
                    raise ValueError(f"{self.path}:{number}: unparsed line: {line}")
        if net is not None:
            raise ValueError(f"{self.path}: net {net['name']} has no *END")
        if not self.nets:
            raise ValueError(f"{self.path}: no nets")


def plain(name):
    """Port names compare without escapes, which the two extractions may write differently."""
    return name.replace("\\", "")


def split_node(token, net_names):
    """Returns (net, index) for an internal node, else None."""
    name, colon, index = token.rpartition(":")
    if colon and index.isdigit() and name in net_names:
        return name, int(index)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    top = Spef(options.top)
    partition = Spef(options.partition)
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if top.units.get(key) != partition.units.get(key):
            raise ValueError(f"{key} differs: {top.units.get(key)} against {partition.units.get(key)}")

    # A placement estimate and an extraction write different units, so the partition's values
    # are scaled to the top's.
    def scale(key):
        factors = []
        for spef in (partition, top):
            words = spef.units.get(key, "").split()
            if len(words) != 2 or words[1].upper() not in SCALES:
                raise ValueError(f"{spef.path}: unknown {key} {spef.units.get(key)}")
            factors.append(float(words[0]) * SCALES[words[1].upper()])
        return factors[0] / factors[1]

    cap_scale = scale("*C_UNIT")
    res_scale = scale("*R_UNIT")
    if cap_scale != 1.0 or res_scale != 1.0:
        for net in partition.nets:
            net["caps"] = [[a, b, f"{float(v) * cap_scale:g}"] for a, b, v in net["caps"]]
            net["res"] = [[a, b, f"{float(v) * res_scale:g}"] for a, b, v in net["res"]]
            for conn in net["conn"]:
                for index in range(len(conn) - 1):
                    if conn[index] == "*L":
                        conn[index + 1] = f"{float(conn[index + 1]) * cap_scale:g}"

    top_names = {net["name"] for net in top.nets}
    part_names = {net["name"] for net in partition.nets}

    # Partition nets that reach a port, by port name
    port_net = {}
    for net in partition.nets:
        for conn in net["conn"]:
            if conn[0] == "*P":
                port_net[plain(conn[1])] = net["name"]

    # Which partition net of which copy each top net joins through an instance pin
    joins = defaultdict(list)
    joined = set()
    for net in top.nets:
        for conn in net["conn"]:
            if conn[0] != "*I":
                continue
            instance, _, pin = conn[1].rpartition(":")
            if instance in options.instances:
                pin = plain(pin)
                if pin not in port_net:
                    raise ValueError(f"{conn[1]} of top net {net['name']} has no net in the partition")
                key = (instance, port_net[pin])
                if key in joined:
                    raise ValueError(f"partition net {key} joins more than one top net")
                joined.add(key)
                joins[net["name"]].append((instance, pin, port_net[pin]))

    copy_index = {instance: index for index, instance in enumerate(options.instances)}
    port_order = {port: index for index, port in enumerate(port_net)}
    part_by_name = {net["name"]: net for net in partition.nets}
    merged_into = {}
    for top_net, links in joins.items():
        for instance, _, part_net in links:
            merged_into[(instance, part_net)] = top_net

    def part_token(instance, token):
        node = split_node(token, part_names)
        if node:
            net, index = node
            target = merged_into.get((instance, net))
            offset = NODE_BASE * (copy_index[instance] + 1) + index
            if target:
                return f"{target}:{offset}"
            return f"{instance}/{net}:{index}"
        if plain(token) in port_net:
            net = port_net[plain(token)]
            target = merged_into.get((instance, net))
            junction = NODE_BASE * (copy_index[instance] + 1) - 1 - port_order[plain(token)]
            if target:
                return f"{target}:{junction}"
            return f"{instance}/{net}:{junction}"
        return f"{instance}/{token}"

    def top_token(token):
        instance, _, pin = token.rpartition(":")
        if instance in copy_index and plain(pin) in port_net:
            return part_token(instance, pin)
        return token

    output = open(options.output, "w")
    for line in top.header:
        output.write(line + "\n")
    output.write("\n*PORTS\n")
    for port in top.ports:
        output.write(" ".join(port) + "\n")
    output.write("\n")

    def write_net(name, conns, nodes, caps, resistors):
        total = sum(float(cap[2]) for cap in caps)
        output.write(f"*D_NET {name} {total:g}\n*CONN\n")
        for conn in conns:
            output.write(" ".join(conn) + "\n")
        for node in nodes:
            output.write("*N " + " ".join(node) + "\n")
        output.write("*CAP\n")
        for index, (first, second, value) in enumerate(caps, 1):
            if second is None:
                output.write(f"{index} {first} {value}\n")
            else:
                output.write(f"{index} {first} {second} {value}\n")
        output.write("*RES\n")
        for index, (first, second, value) in enumerate(resistors, 1):
            output.write(f"{index} {first} {second} {value}\n")
        output.write("*END\n\n")

    # TOP NETS, WITH THE PARTITION SIDE OF EACH PORT NET
    for net in top.nets:
        name = net["name"]
        conns = []
        for conn in net["conn"]:
            instance, _, pin = conn[1].rpartition(":")
            if conn[0] == "*I" and instance in copy_index:
                continue
            conns.append(conn)
        nodes = [[top_token(node[0])] + node[1:] for node in net["nodes"]]
        caps = [[top_token(a), top_token(b) if b else None, v] for a, b, v in net["caps"]]
        resistors = [[top_token(a), top_token(b), v] for a, b, v in net["res"]]
        for instance, pin, part_net in joins.get(name, []):
            inner = part_by_name[part_net]
            for conn in inner["conn"]:
                if conn[0] == "*I":
                    conns.append(["*I", part_token(instance, conn[1])] + conn[2:])
            nodes += [[part_token(instance, node[0])] + node[1:] for node in inner["nodes"]]
            caps += [[part_token(instance, a), part_token(instance, b) if b else None, v]
                     for a, b, v in inner["caps"]]
            resistors += [[part_token(instance, a), part_token(instance, b), v] for a, b, v in inner["res"]]
        write_net(name, conns, nodes, caps, resistors)

    # PARTITION NETS OF EVERY COPY
    for instance in options.instances:
        for net in partition.nets:
            if (instance, net["name"]) in merged_into:
                continue
            conns = []
            for conn in net["conn"]:
                if conn[0] == "*I":
                    conns.append(["*I", part_token(instance, conn[1])] + conn[2:])
            if not conns:
                continue
            nodes = [[part_token(instance, node[0])] + node[1:] for node in net["nodes"]]
            caps = [[part_token(instance, a), part_token(instance, b) if b else None, v] for a, b, v in net["caps"]]
            resistors = [[part_token(instance, a), part_token(instance, b), v] for a, b, v in net["res"]]
            write_net(f"{instance}/{net['name']}", conns, nodes, caps, resistors)

    output.close()
    print(f"stitch_spef: {len(top.nets)} top nets, {len(joined)} partition port nets joined, "
          f"{len(partition.nets)} partition nets in {len(options.instances)} copies")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"stitch_spef: {error}", file=sys.stderr)
        sys.exit(1)
