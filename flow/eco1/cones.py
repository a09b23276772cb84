#!/usr/bin/env python3
"""Fan-in cones of changed endpoints in a synthesized netlist, as an edit list for the ECO stage"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CELL_PATTERN = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
CONSTANT_PATTERN = re.compile(r"1'[hb]([01])")


def read_masters(lef_files):
    """Pin directions and sizes of every master in the LEF files"""
    masters = {}
    master = None
    pin = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"pins": {}, "area": 0.0}
                elif master and words[0] == "SIZE":
                    masters[master]["area"] = float(words[1]) * float(words[3])
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    masters[master]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return masters


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


class Netlist:
    def __init__(self, path, masters):
        with open(path) as source:
            text = source.read()
        body = text[text.index(");", text.index("module")) + 2:]
        self.ports = set()
        for width, names in re.findall(r"^\s*(?:input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = net_name(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    self.ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    self.ports.add(name)
        self.masters = masters
        self.cells = {}
        self.driver = {}
        for match in CELL_PATTERN.finditer(body):
            master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
            if master in ("wire", "input", "output", "module", "assign"):
                continue
            if master not in masters:
                sys.exit(f"cones: no LEF view of {master} ({name})")
            connections = {}
            for pin, net in PIN_PATTERN.findall(pins + ","):
                if net.startswith("{"):
                    connections[pin] = [net_name(bit) for bit in net[1:-1].split(",")]
                elif net:
                    connections[pin] = net_name(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if masters[master]["pins"].get(pin) == "OUTPUT" and isinstance(net, str):
                    self.driver[net] = (name, pin)

    def direction(self, cell, pin):
        return self.masters[self.cells[cell][0]]["pins"].get(pin)

    def is_boundary(self, cell):
        master = self.cells[cell][0]
        return master.startswith(("DFF", "SDF", "ICG", "DLL", "DHL")) or not master.endswith(("_L", "_SL", "_R"))


def trace_cone(netlist, roots):
    """Combinational cells behind the root nets, the leaves where the walk stops, and the buffers passed"""
    cells = []
    leaves = {}
    alias = {}
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        constant = CONSTANT_PATTERN.fullmatch(net)
        if constant:
            leaves[net] = {"kind": "constant", "value": int(constant.group(1))}
        elif net not in netlist.driver:
            if net not in netlist.ports:
                sys.exit(f"cones: net {net} has no driver")
            leaves[net] = {"kind": "port", "port": net}
        else:
            cell, pin = netlist.driver[net]
            master, connections = netlist.cells[cell]
            if netlist.is_boundary(cell):
                leaves[net] = {"kind": "register", "instance": cell, "pin": pin}
            elif master.startswith("BUF"):
                # Take the buffers out of the copy, since the routed slice gets its own buffering
                alias[net] = connections["A"]
                stack.append(connections["A"])
            else:
                cells.append(cell)
                stack.extend(net for pin, net in connections.items() if netlist.direction(cell, pin) == "INPUT")
    return cells, leaves, alias


def resolve(alias, net):
    while net in alias:
        net = alias[net]
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--endpoints", nargs="+", required=True,
                        help="INSTANCE/PIN of the changed registers and clock gates, * as a wildcard in the instance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"cones: reading {args.netlist}")
    netlist = Netlist(args.netlist, read_masters(args.lef))

    # Find the endpoints
    endpoints = {}
    for pattern in args.endpoints:
        instance_pattern, pin = pattern.rsplit("/", 1)
        found = sorted(name for name in netlist.cells if fnmatch.fnmatchcase(name, instance_pattern))
        if not found:
            sys.exit(f"cones: no instance matches {instance_pattern}")
        for name in found:
            endpoints[f"{name}/{pin}"] = netlist.cells[name][1][pin]
    print(f"cones: {len(endpoints)} endpoints")

    # Trace the cones and take the buffers out
    cells, leaves, alias = trace_cone(netlist, endpoints.values())
    copied = {}
    for cell in sorted(cells):
        master, connections = netlist.cells[cell]
        copied[cell] = {"master": master, "pins": {pin: resolve(alias, net) for pin, net in connections.items()}}
    endpoint_nets = {endpoint: resolve(alias, net) for endpoint, net in endpoints.items()}

    # Report the copy
    masters = defaultdict(int)
    area = 0.0
    for cell in copied.values():
        masters[cell["master"]] += 1
        area += netlist.masters[cell["master"]]["area"]
    print(f"cones: {len(copied)} cells to copy ({area:.2f} um2), {len(alias)} buffers left out, {len(leaves)} leaves")
    for master in sorted(masters):
        print(f"cones:   {master:28s} {masters[master]:4d}")
    for net, leaf in sorted(leaves.items(), key=lambda item: str(item[1])):
        print(f"cones:   leaf {net} {leaf}")
    if any(leaf["kind"] != "register" for leaf in leaves.values()):
        print("cones: leaves other than register outputs, which the stage must connect by port or tie")

    # Write one edit a line, names as the netlist has them
    with open(args.out, "w") as out:
        out.write(f"# Cones of {len(endpoints)} endpoints in {args.netlist}, written by flow/eco1/cones.py\n")
        for endpoint, net in sorted(endpoint_nets.items()):
            instance, pin = endpoint.rsplit("/", 1)
            out.write(f"endpoint {instance} {pin} {net}\n")
        for name, cell in sorted(copied.items()):
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(cell["pins"].items()))
            out.write(f"cell {name} {cell['master']} {pins}\n")
        for net, leaf in sorted(leaves.items()):
            if leaf["kind"] == "register":
                out.write(f"leaf {net} register {leaf['instance']} {leaf['pin']}\n")
            elif leaf["kind"] == "port":
                out.write(f"leaf {net} port {leaf['port']}\n")
            else:
                out.write(f"leaf {net} constant {leaf['value']}\n")
    print(f"cones: wrote {args.out}")


if __name__ == "__main__":
    main()
