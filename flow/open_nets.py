#!/usr/bin/env python3
import re
import sys


def open_nets(path):
    names = {}
    found = []
    net = None
    pins = []
    resistors = []
    section = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"^\*(\d+)\s+(\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1])
                pins, resistors, section = [], [], None
            elif net is None:
                continue
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.strip()
            elif line.startswith("*END"):
                if len(pins) > 1 and not connected(pins, resistors):
                    found.append(net)
                net = None
            elif section == "*CONN" and line.startswith(("*I", "*P")):
                pins.append(line.split()[1])
            elif section == "*RES":
                fields = line.split()
                if len(fields) >= 4:
                    resistors.append((fields[1], fields[2]))
    if net is not None:
        sys.exit(f"{path}: the last net ends without *END")
    return found


def connected(pins, resistors):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in resistors:
        parent[root(first)] = root(second)
    return len({root(pin) for pin in pins}) == 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: open_nets.py SPEF")
    for name in open_nets(sys.argv[1]):
        print(name)
