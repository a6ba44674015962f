#!/usr/bin/env python3
"""Flat parasitics of the top with its partitions stitched in

Usage: stitch_spef.py TOP.spef TOP.v OUTPUT.spef INSTANCE=PARTITION.spef:PARTITION.v ...

Each partition's nets are written under its instance's path. A net that
crosses a partition's edge becomes one net of the top, named as the top
names it: the partition's wire from its port joins the top's wire at the
instance pin, which turns into an inner node. The timer reads a partition's
parasitics with read_spef -path on the partition's own net, while a driver
looks its parasitics up on the top's net, so without this the partition's
part of every such net is lost. A net that the top wires to nothing but the
partition's pin has no wire in the top's file, and takes the name of the
top's netlist.
"""

import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
JUNCTION_BASE = 1000000


def fail(message):
    print(f"stitch-spef: {message}")
    sys.exit(1)


class Spef:
    """A SPEF file as header, name map, ports and nets"""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        with open(path) as file:
            lines = file.read().split("\n")
        index = 0
        section = "header"
        net = None
        part = None
        while index < len(lines):
            line = lines[index]
            index += 1
            text = line.strip()
            if not text:
                continue
            if text.startswith("*D_NET"):
                fields = text.split()
                net = {"name": fields[1], "cap": float(fields[2]), "conn": [], "cap_lines": [], "res_lines": []}
                section = "net"
                part = None
                continue
            if section == "net":
                if text == "*CONN":
                    part = "conn"
                elif text == "*CAP":
                    part = "cap_lines"
                elif text == "*RES":
                    part = "res_lines"
                elif text == "*END":
                    self.nets.append(net)
                    net = None
                    section = "between"
                elif part == "conn":
                    net["conn"].append(text.split())
                elif part in ("cap_lines", "res_lines"):
                    net[part].append(text.split()[1:])
                else:
                    fail(f"{path} line {index}: {text} is not understood")
                continue
            if text == "*NAME_MAP":
                section = "names"
            elif text == "*PORTS":
                section = "ports"
            elif section == "header":
                self.header.append(text)
            elif section == "names":
                key, name = text.split(None, 1)
                self.names[key] = name
            elif section == "ports":
                self.ports.append(text)
            else:
                fail(f"{path} line {index}: {text} is not understood")
        if net is not None:
            fail(f"{path} ends inside net {net['name']}")

    def units(self):
        return [line for line in self.header if line.split()[0] in HEADER_KEYS]


def port_bits(netlist, module):
    """Bits of each port of a module, most significant first, from its netlist"""
    with open(netlist) as file:
        text = file.read()
    start = text.find(f"module {module} ")
    if start < 0:
        fail(f"{netlist} has no module {module}")
    end = text.find("endmodule", start)
    bits = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", text[start:end], re.M):
        _, high, low, name = match.groups()
        if high is None:
            bits[name] = [name]
        else:
            step = -1 if int(high) >= int(low) else 1
            bits[name] = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
    return bits


def instance_nets(netlist, instance, bits):
    """Top net on each pin bit of an instance, from the top's netlist"""
    with open(netlist) as file:
        text = file.read()
    match = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\((.*?)\);\s*$", text, re.M | re.S)
    if not match:
        fail(f"{netlist} has no instance {instance}")
    nets = {}
    for port, value in re.findall(r"\.(\S+?)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", match.group(1), re.S):
        if port not in bits:
            fail(f"{netlist}: {instance} has no port {port}")
        if value.startswith("{"):
            names = [name.strip() for name in value[1:-1].split(",")]
        elif value:
            names = [value]
        else:
            continue
        if len(names) != len(bits[port]):
            if len(names) == 1 and len(bits[port]) > 1:
                names = [f"{names[0]}[{bit.rsplit('[', 1)[1]}" for bit in bits[port]]
            else:
                fail(f"{netlist}: {instance}.{port} joins {len(names)} nets to {len(bits[port])} bits")
        for bit, name in zip(bits[port], names):
            if not re.match(r"\d+'", name):
                nets[bit] = spef_name(name)
    return nets


def spef_name(name):
    """A Verilog net name as SPEF writes it"""
    if name.startswith("\\"):
        return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name[1:].strip())
    return name


def last_index(spef):
    return max(int(key[1:]) for key in spef.names)


def shift(reference, offset, instance):
    """Move a name of a partition (*N, *N:PIN or a plain name) under its instance"""
    if not reference.startswith("*"):
        return f"{instance}/{reference}"
    head, colon, tail = reference[1:].partition(":")
    return f"*{int(head) + offset}{colon}{tail}"


def main():
    if len(sys.argv) < 5:
        fail("usage: stitch_spef.py TOP.spef TOP.v OUTPUT.spef INSTANCE=PARTITION.spef:PARTITION.v ...")
    top = Spef(sys.argv[1])
    top_netlist = sys.argv[2]
    output = sys.argv[3]
    print(f"stitch-spef: read {top.path}, {len(top.nets)} nets")

    # Give each partition instance a block of the name map
    instance_keys = {name: key for key, name in top.names.items()}
    partitions = []
    offset = last_index(top)
    cache = {}
    for argument in sys.argv[4:]:
        instance, _, files = argument.partition("=")
        path, _, netlist = files.partition(":")
        if instance not in instance_keys:
            fail(f"instance {instance} is not in the name map of {top.path}")
        if path not in cache:
            cache[path] = Spef(path)
            print(f"stitch-spef: read {path}, {len(cache[path].nets)} nets")
        spef = cache[path]
        if spef.units() != top.units():
            fail(f"{path} has other units or delimiters than {top.path}")
        module = re.search(r'^\*DESIGN\s+"(\S+)"', "\n".join(spef.header), re.M).group(1)
        nets = instance_nets(top_netlist, instance, port_bits(netlist, module))
        partitions.append((instance, instance_keys[instance], spef, offset, nets))
        offset += last_index(spef) + 1

    # Find each instance pin that the top's nets reach
    pin_net = {}
    for number, net in enumerate(top.nets):
        for entry in net["conn"]:
            if entry[0] == "*I":
                pin_net.setdefault(entry[1], []).append(number)
    for pin, numbers in pin_net.items():
        if len(numbers) > 1:
            fail(f"instance pin {pin} lies on {len(numbers)} nets of {top.path}")

    # Sort each partition's nets into inner nets and port nets
    inner = []
    joins = {}
    unjoined = []
    instance_pins = set()
    for instance, key, spef, offset, nets in partitions:
        for net in spef.nets:
            ports = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
            if not ports:
                inner.append((instance, offset, net))
                continue
            if len(ports) > 1:
                fail(f"{spef.path}: net {net['name']} reaches {len(ports)} ports")
            pin = f"{key}:{ports[0]}"
            if pin in pin_net:
                joins.setdefault(pin_net[pin][0], []).append((pin, ports[0], instance, offset, net))
            else:
                unjoined.append((instance, offset, pin, ports[0], nets.get(ports[0]), net))
                instance_pins.add(pin)

    # A port that the top leaves open keeps its wire on the partition's net,
    # which ends at the instance pin
    # (a copy each, since the four lanes share one parsed file)
    for instance, offset, pin, port, top_net, net in unjoined:
        open_net = {"name": net["name"], "top_name": top_net, "cap": net["cap"],
                    "conn": [entry for entry in net["conn"] if entry[0] != "*P"]}
        for part in ("cap_lines", "res_lines"):
            open_net[part] = [[pin if node == port else node for node in values[:-1]] + values[-1:]
                              for values in net[part]]
        inner.append((instance, offset, open_net))

    # Write the header, the joined name map and the top's ports
    with open(output, "w") as file:
        for line in top.header:
            file.write(line + "\n")
        file.write("\n*NAME_MAP\n")
        for key, name in top.names.items():
            file.write(f"{key} {name}\n")
        for instance, key, spef, offset, nets in partitions:
            for part_key, name in spef.names.items():
                file.write(f"{shift(part_key, offset, instance)} {instance}/{name}\n")
        file.write("\n*PORTS\n")
        for line in top.ports:
            file.write(line + "\n")
        file.write("\n")

        # Write the top's nets, each with the partitions' wires that it reaches
        joined = 0
        for number, net in enumerate(top.nets):
            parts = joins.get(number, [])
            rename = {}
            conn = list(net["conn"])
            cap_lines = list(net["cap_lines"])
            res_lines = list(net["res_lines"])
            total = net["cap"]
            for count, (pin, port, instance, offset, part) in enumerate(parts):
                junction = f"{net['name']}:{JUNCTION_BASE + count}"
                rename[pin] = junction
                conn = [entry for entry in conn if not (entry[0] == "*I" and entry[1] == pin)]
                moved = {port: junction}
                for entry in part["conn"]:
                    if entry[0] == "*I":
                        conn.append([entry[0], shift(entry[1], offset, instance)] + entry[2:])
                for values in part["cap_lines"]:
                    nodes = [moved.get(node) or shift(node, offset, instance) for node in values[:-1]]
                    cap_lines.append(nodes + values[-1:])
                for values in part["res_lines"]:
                    nodes = [moved.get(node) or shift(node, offset, instance) for node in values[:-1]]
                    res_lines.append(nodes + values[-1:])
                total += part["cap"]
                joined += 1
            file.write(f"*D_NET {net['name']} {total:.6g}\n*CONN\n")
            for entry in conn:
                file.write(" ".join(entry) + "\n")
            file.write("*CAP\n")
            for count, values in enumerate(cap_lines, 1):
                file.write(f"{count} {' '.join(rename.get(value, value) for value in values)}\n")
            file.write("*RES\n")
            for count, values in enumerate(res_lines, 1):
                file.write(f"{count} {' '.join(rename.get(value, value) for value in values)}\n")
            file.write("*END\n\n")

        # Write the partitions' inner nets under their instances
        for instance, offset, net in inner:
            name = net.get("top_name") or shift(net["name"], offset, instance)
            file.write(f"*D_NET {name} {net['cap']:.6g}\n*CONN\n")
            for entry in net["conn"]:
                file.write(f"{entry[0]} {shift(entry[1], offset, instance)} {' '.join(entry[2:])}\n")
            file.write("*CAP\n")
            for count, values in enumerate(net["cap_lines"], 1):
                file.write(f"{count} {' '.join(node if node in instance_pins else shift(node, offset, instance) for node in values[:-1])} {values[-1]}\n")
            file.write("*RES\n")
            for count, values in enumerate(net["res_lines"], 1):
                file.write(f"{count} {' '.join(node if node in instance_pins else shift(node, offset, instance) for node in values[:-1])} {values[-1]}\n")
            file.write("*END\n\n")

    print(f"stitch-spef: wrote {output}, {len(top.nets)} nets of the top with {joined} partition wires joined, "
          f"{len(inner)} inner nets of {len(partitions)} partition instances, {len(unjoined)} of them at ports "
          f"that the top leaves open, {sum(1 for entry in unjoined if entry[4])} of these on a net of the top without wire")


if __name__ == "__main__":
    main()
