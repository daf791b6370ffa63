#!/usr/bin/env python3
"""Check that every net of a SPEF file joins all of its connections through
its resistors, so that an extracted net is whole whatever a reader makes of
its node names."""
import argparse
import sys


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="SPEF file")
    parser.add_argument("--net", action="append", default=[],
                        help="a net that must be present and whole (may repeat)")
    return parser.parse_args()


class Nodes:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def split_node(token, names):
    """A node token as a name: '*12:3' becomes 'NET:3', '*7:A' becomes 'INST:A'."""
    if token.startswith("*"):
        head, _, tail = token[1:].partition(":")
        head = names.get("*" + head, "*" + head)
        return f"{head}:{tail}" if tail else head
    return token


def check(path, wanted):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if len(words) < 3:
                    raise ValueError(f"line {number}: short *D_NET line")
                name = names.get(words[1], words[1])
                net = {"pins": [], "nodes": Nodes(), "resistors": 0}
                nets[name] = net
                section = "net"
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                net = None
                section = None
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "conn" and key in ("*P", "*I"):
                node = split_node(words[1], names)
                net["pins"].append(node)
                net["nodes"].find(node)
            elif section == "res":
                if len(words) != 4:
                    raise ValueError(f"line {number}: resistor line without two nodes and a value")
                net["nodes"].join(split_node(words[1], names), split_node(words[2], names))
                net["resistors"] += 1
            elif section in ("net", "conn", "cap", "res") and key.startswith("*") and key not in ("*D", "*C", "*L", "*S"):
                raise ValueError(f"line {number}: unexpected {key} inside a net")
    if not nets:
        raise ValueError("no *D_NET in the file")
    broken = []
    for name, net in nets.items():
        roots = {net["nodes"].find(pin) for pin in net["pins"]}
        if len(roots) > 1:
            broken.append(f"{name} ({len(net['pins'])} connections in {len(roots)} pieces)")
    missing = [name for name in wanted if name not in nets]
    return len(nets), broken, missing


def main():
    args = parse_args()
    try:
        count, broken, missing = check(args.spef, args.net)
    except (OSError, ValueError) as error:
        print(f"spef_nets: could not run: {error}")
        return 2
    for name in missing:
        print(f"spef_nets: FAIL {name} is not in {args.spef}")
    for text in broken:
        print(f"spef_nets: FAIL {text}")
    print(f"spef_nets: {count} nets, {len(broken)} not whole, {len(missing)} missing")
    if broken or missing:
        return 1
    print("spef_nets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
