#!/usr/bin/env python3
"""List the nets of a SPEF file whose resistor network leaves a connection point unreached."""

import sys


def open_nets(path):
    names = {}
    found = []
    net = None
    section = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if section == "*NAME_MAP" and keyword.startswith("*") and len(fields) == 2 and keyword[1:].isdigit():
                names[keyword] = fields[1]
                continue
            if keyword == "*D_NET":
                net = {"name": names.get(fields[1], fields[1]), "pins": [], "edges": []}
                section = None
                continue
            if keyword == "*END":
                if net is None:
                    raise ValueError(f"*END outside a net in {path}")
                unreached = unreached_pins(net)
                if unreached:
                    found.append((net["name"], unreached))
                net = None
                section = None
                continue
            if keyword.startswith("*") and keyword in ("*NAME_MAP", "*CONN", "*CAP", "*RES", "*PORTS"):
                section = keyword
                continue
            if net is None:
                continue
            if section == "*CONN":
                if keyword not in ("*I", "*P") or len(fields) < 3:
                    raise ValueError(f"unparsed connection line: {line.rstrip()}")
                net["pins"].append(pin_name(fields[1], names))
            elif section == "*RES":
                if len(fields) != 4:
                    raise ValueError(f"unparsed resistor line: {line.rstrip()}")
                net["edges"].append((pin_name(fields[1], names), pin_name(fields[2], names)))
    if net is not None:
        raise ValueError(f"{path} ends inside a net")
    return found


def pin_name(node, names):
    instance, _, pin = node.partition(":")
    return f"{names.get(instance, instance)}/{pin}" if pin else names.get(node, node)


def unreached_pins(net):
    if len(net["pins"]) < 2:
        return []
    neighbours = {}
    for a, b in net["edges"]:
        neighbours.setdefault(a, set()).add(b)
        neighbours.setdefault(b, set()).add(a)
    start = net["pins"][0]
    seen = {start}
    pending = [start]
    while pending:
        node = pending.pop()
        for other in neighbours.get(node, ()):
            if other not in seen:
                seen.add(other)
                pending.append(other)
    return [pin for pin in net["pins"] if pin not in seen]


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: spef_open_nets.py SPEF")
    nets = open_nets(sys.argv[1])
    for name, pins in nets:
        print(f"{name}: {' '.join(pins)} not reached")
    print(f"{len(nets)} nets with unreached pins")
    sys.exit(1 if nets else 0)
