#!/usr/bin/env python3
"""Join the top's SPEF and the lane's SPEF into one flat SPEF of metope_brc.

OpenSTA keeps one parasitic network a net, so with read_spef -path the nets
that cross a lane boundary lose the wire on one side. Here every such net
becomes one network: the top's wire, joined at the lane pin to the lane's
wire, for each lane instance.
"""

import argparse
import re
import sys

JOIN = 999999      # node index of the lane pin in a joined net
STRIDE = 1000000   # index offset of each lane net joined into a top net

NODE = re.compile(r"^(.*[^\\]):([^:]+)$")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.ports = []
        self.nets = {}
        self.order = []
        self.units = {}
        self.read()

    def read(self):
        name_map = {}
        section = "header"
        net = None
        with open(self.path) as stream:
            for number, raw in enumerate(stream, 1):
                line = raw.strip()
                if not line or line.startswith("//"):
                    continue
                words = line.split()
                if words[0] == "*NAME_MAP":
                    section = "map"
                    continue
                if words[0] == "*PORTS":
                    section = "ports"
                    continue
                if words[0] in ("*POWER_NETS", "*GROUND_NETS"):
                    section = "supply"
                    continue
                if words[0] == "*D_NET":
                    section = "conn"
                    name = self.expand(words[1], name_map)
                    net = {"cap": float(words[2]), "conn": [], "cap_lines": [], "res": []}
                    self.nets[name] = net
                    self.order.append(name)
                    continue
                if section == "header":
                    if words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                        self.units[words[0]] = " ".join(words[1:])
                    self.header.append(line)
                elif section == "map":
                    name_map[words[0]] = words[1]
                elif section == "ports":
                    self.ports.append([self.expand(words[0], name_map)] + words[1:])
                elif section == "supply":
                    continue
                elif words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0][1:].lower()
                elif words[0] == "*END":
                    section = "between"
                    net = None
                elif net is None:
                    sys.exit(f"spef_stitch: FAIL unparsed line {number} of {self.path}: {line}")
                elif section == "conn" and words[0] in ("*I", "*P"):
                    net["conn"].append([words[0], self.expand(words[1], name_map)] + words[2:])
                elif section == "cap" and len(words) in (3, 4):
                    nodes = [self.expand(word, name_map) for word in words[1:-1]]
                    net["cap_lines"].append(nodes + [words[-1]])
                elif section == "res" and len(words) == 4:
                    nodes = [self.expand(word, name_map) for word in words[1:3]]
                    net["res"].append(nodes + [words[3]])
                else:
                    sys.exit(f"spef_stitch: FAIL unparsed line {number} of {self.path}: {line}")
        if net is not None:
            sys.exit(f"spef_stitch: FAIL {self.path} ends inside net {self.order[-1]}")
        if not self.nets:
            sys.exit(f"spef_stitch: FAIL no nets in {self.path}")

    @staticmethod
    def expand(token, name_map):
        if not token.startswith("*"):
            return token
        key, colon, rest = token.partition(":")
        if key not in name_map:
            sys.exit(f"spef_stitch: FAIL {token} is not in the name map")
        return name_map[key] + colon + rest


UNITS = {"*C_UNIT": {"UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15},
         "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}


def unit_value(spef, unit):
    words = spef.units.get(unit, "").split()
    if len(words) != 2 or words[1] not in UNITS[unit]:
        sys.exit(f"spef_stitch: FAIL {unit} of {spef.path} is '{' '.join(words)}'")
    return float(words[0]) * UNITS[unit][words[1]]


def split_node(token):
    match = NODE.match(token)
    if not match:
        return token, None
    return match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lanes", default="u_lane0 u_lane1 u_lane2 u_lane3")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lanes = args.lanes.split()

    top = Spef(args.top)
    lane = Spef(args.lane)

    # UNITS
    # The lane's values are written in the top's units.
    scale = {}
    for unit in ("*C_UNIT", "*R_UNIT"):
        scale[unit] = unit_value(lane, unit) / unit_value(top, unit)

    # LANE PORT NETS
    port_net = {}
    for name in lane.order:
        for entry in lane.nets[name]["conn"]:
            if entry[0] == "*P":
                port_net[entry[1]] = name

    # JOINS
    # joined[lane][lane net] = (top net, offset); pin_node[(lane, port)] = node
    joined = {instance: {} for instance in lanes}
    pin_node = {}
    merged = {}
    for name in top.order:
        count = 0
        for entry in top.nets[name]["conn"]:
            if entry[0] != "*I":
                continue
            instance, port = split_node(entry[1])
            if instance not in lanes:
                continue
            inner = port_net.get(port)
            if inner is not None and inner in joined[instance]:
                other, offset = joined[instance][inner]
                if other != name:
                    sys.exit(f"spef_stitch: FAIL {instance}/{inner} joins two top nets, {other} and {name}")
            else:
                count += 1
                offset = STRIDE * count
                if inner is not None:
                    joined[instance][inner] = (name, offset)
                    merged.setdefault(name, []).append((instance, inner, offset))
            pin_node[(instance, port)] = f"{name}:{offset + JOIN}"

    def top_node(token):
        instance, port = split_node(token)
        return pin_node.get((instance, port), token)

    def lane_node(instance, own, token):
        name, suffix = split_node(token)
        if suffix is None:
            node = pin_node.get((instance, token))
            if node is None:
                return f"{instance}/{own}:{JOIN}"
            return node
        if suffix.isdigit():
            if name in joined[instance]:
                other, offset = joined[instance][name]
                return f"{other}:{offset + int(suffix)}"
            if name not in lane.nets:
                sys.exit(f"spef_stitch: FAIL node {token} names no net of {args.lane}")
        return f"{instance}/{token}"

    # FLAT SPEF
    nets_written = 0
    with open(args.out, "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for port in top.ports:
            out.write(" ".join(port) + "\n")

        def write_net(name, parts):
            nonlocal nets_written
            total = sum(part[0]["cap"] * (1.0 if part[1] is top_node else scale["*C_UNIT"]) for part in parts)
            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for net, node in parts:
                for entry in net["conn"]:
                    if node is top_node:
                        instance, _ = split_node(entry[1])
                        if entry[0] == "*I" and instance in lanes:
                            continue
                        out.write(" ".join(entry) + "\n")
                    elif entry[0] == "*I":
                        out.write(" ".join([entry[0], node(entry[1])] + entry[2:]) + "\n")
            out.write("*CAP\n")
            index = 0
            for net, node in parts:
                factor = 1.0 if node is top_node else scale["*C_UNIT"]
                for entry in net["cap_lines"]:
                    index += 1
                    value = entry[-1] if factor == 1.0 else f"{float(entry[-1]) * factor:.6g}"
                    out.write(" ".join([str(index)] + [node(token) for token in entry[:-1]] + [value]) + "\n")
            out.write("*RES\n")
            index = 0
            for net, node in parts:
                factor = 1.0 if node is top_node else scale["*R_UNIT"]
                for entry in net["res"]:
                    index += 1
                    value = entry[-1] if factor == 1.0 else f"{float(entry[-1]) * factor:.6g}"
                    out.write(" ".join([str(index)] + [node(token) for token in entry[:-1]] + [value]) + "\n")
            out.write("*END\n")
            nets_written += 1

        for name in top.order:
            parts = [(top.nets[name], top_node)]
            for instance, inner, _ in merged.get(name, []):
                parts.append((lane.nets[inner], lambda token, instance=instance, inner=inner: lane_node(instance, inner, token)))
            write_net(name, parts)

        for instance in lanes:
            for name in lane.order:
                if name in joined[instance]:
                    continue
                write_net(f"{instance}/{name}",
                          [(lane.nets[name], lambda token, instance=instance, name=name: lane_node(instance, name, token))])

    crossing = sum(len(joined[instance]) for instance in lanes)
    print(f"spef_stitch: wrote {args.out}: {nets_written} nets, {crossing} lane nets joined to top nets "
          f"across {len(lanes)} lanes")


if __name__ == "__main__":
    main()
