#!/usr/bin/env python3
"""Extracted wires of the block's port nets, renamed to the view check harness"""

import argparse
import sys


def fail(message):
    print(f"VIEW CHECK FAIL: harness parasitics: {message}")
    sys.exit(1)


def read_ports(path):
    ports = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            port, direction, kind, clock, instance, net, driver = fields
            ports[port] = {"direction": direction, "kind": kind, "clock": clock, "instance": instance, "net": net,
                           "driver": driver}
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports = read_ports(arguments.ports)

    # Read the header, the name map and the nets that reach a port
    header = {}
    names = {}
    nets = []
    section = "header"
    net = None
    with open(arguments.spef) as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                net = {"name": words[1], "line": number, "conn": [], "cap": [], "res": [], "ports": []}
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                section = keyword[1:].lower()
            elif keyword == "*END":
                if net is not None and net["ports"]:
                    nets.append(net)
                net = None
                section = "between"
            elif section == "header" and keyword.startswith("*"):
                header[keyword] = line
            elif section == "names":
                names[words[0]] = words[1]
            elif section == "ports" or section == "between":
                continue
            elif section == "conn":
                net["conn"].append(words)
                if keyword == "*P":
                    net["ports"].append(words[1])
            elif section in ("cap", "res"):
                net[section].append(words)
            else:
                fail(f"{arguments.spef}:{number}: cannot parse '{line}'")
    if net is not None:
        fail(f"{arguments.spef}: net {net['name']} has no *END")
    delimiter = header.get("*DELIMITER", "*DELIMITER :").split()[1]

    def name_of(token):
        return names.get(token, token)

    def plain(name):
        return name.replace("\\", "")

    # Rename each port net to its harness net: the port's node becomes the harness pin, the block's pins
    # and the net's own nodes go under the harness instance, and couplings to other nets are grounded
    written = []
    seen = set()
    harness_ports = []
    for net in nets:
        net_name = name_of(net["name"])
        if len(net["ports"]) != 1:
            fail(f"net {net_name} reaches ports {', '.join(name_of(port) for port in net['ports'])}, "
                 "which the harness cannot join")
        port_name = plain(name_of(net["ports"][0]))
        if port_name not in ports:
            fail(f"port {port_name} of {arguments.spef} is not in {arguments.ports}")
        row = ports[port_name]
        seen.add(port_name)
        kind = row["kind"]
        if kind in ("held", "clock"):
            # Driven straight from a harness port of the same name
            harness_net = port_name
            port_pin = port_name
            harness_ports.append(f"{port_name} I")
        elif row["direction"] == "input" and row["driver"] != "-":
            harness_net = row["net"]
            port_pin = row["driver"].replace("/", delimiter)
        elif row["direction"] == "input":
            harness_net = row["net"]
            port_pin = f"{row['instance']}{delimiter}QN"
        else:
            harness_net = row["net"]
            port_pin = f"{row['instance']}{delimiter}D"

        def node(token):
            name = name_of(token)
            if delimiter in token:
                prefix, suffix = token.rsplit(delimiter, 1)
                prefix_name = name_of(prefix)
                if prefix == net["name"] or prefix_name == net_name:
                    return f"{harness_net}{delimiter}{suffix}"
                return f"u_dut/{prefix_name}{delimiter}{suffix}"
            if token == net["ports"][0] or plain(name) == port_name:
                return port_pin
            return None

        owned = {words[1] for words in net["conn"]}

        def on_net(token):
            return token in owned or (delimiter in token and token.rsplit(delimiter, 1)[0] == net["name"])

        conn = []
        for words in net["conn"]:
            if words[0] == "*P":
                if kind in ("held", "clock"):
                    conn.append(f"*P {port_name} I")
                else:
                    conn.append(f"*I {port_pin} {'I' if port_pin.endswith(delimiter + 'D') else 'O'}")
            elif words[0] == "*I":
                conn.append(f"*I {node(words[1])} {words[2]}")
            else:
                fail(f"net {net_name}: cannot parse '{' '.join(words)}'")
        caps = []
        for words in net["cap"]:
            if len(words) == 3:
                caps.append((node(words[1]), words[2]))
            elif len(words) == 4:
                # Ground a coupling capacitor at its end on this net
                ends = [token for token in words[1:3] if on_net(token)]
                if not ends:
                    fail(f"net {net_name}: coupling '{' '.join(words)}' has no end on the net")
                caps.append((node(ends[0]), words[3]))
            else:
                fail(f"net {net_name}: cannot parse '{' '.join(words)}'")
        resistors = []
        for words in net["res"]:
            if len(words) != 4:
                fail(f"net {net_name}: cannot parse '{' '.join(words)}'")
            resistors.append((node(words[1]), node(words[2]), words[3]))
        nodes = [name for name, _ in caps] + [name for first, second, _ in resistors for name in (first, second)]
        if None in nodes:
            fail(f"net {net_name}: a node names neither the net, the port nor a pin")
        total = sum(float(value) for _, value in caps)
        lines = [f"*D_NET {harness_net} {total:.6g}"]
        lines.append("*CONN")
        lines += conn
        lines.append("*CAP")
        lines += [f"{index} {name} {value}" for index, (name, value) in enumerate(caps, 1)]
        lines.append("*RES")
        lines += [f"{index} {first} {second} {value}" for index, (first, second, value) in enumerate(resistors, 1)]
        lines.append("*END")
        written.append("\n".join(lines))

    missing = [port for port, row in ports.items() if row["kind"] not in ("held", "open") and port not in seen]
    if missing:
        fail(f"{arguments.spef} has no net for ports {', '.join(missing[:10])}")

    with open(arguments.out, "w") as out:
        out.write('*SPEF "IEEE 1481-1998"\n*DESIGN "harness"\n*DATE "written by scripts/view_check/harness_spef.py"\n')
        out.write('*VENDOR "none"\n*PROGRAM "harness_spef.py"\n*VERSION "1"\n*DESIGN_FLOW "PIN_CAP NONE"\n')
        for keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            if keyword not in header:
                fail(f"{arguments.spef} has no {keyword}")
            out.write(header[keyword] + "\n")
        out.write("\n*PORTS\n" + "".join(f"{port}\n" for port in harness_ports) + "\n")
        out.write("\n\n".join(written) + "\n")
    print(f"view check: wrote {len(written)} port nets of {arguments.spef} to {arguments.out}")


if __name__ == "__main__":
    main()
