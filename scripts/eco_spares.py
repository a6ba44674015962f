#!/usr/bin/env python3
"""Spare cells used by each part of the revision A1 change."""

import argparse
import glob
import os
import re
import sys

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# The two parts of the change and where each ends: the kept grant buffers'
# inputs, and the net that the status tie drove in A0
GRANT_BUFFERS = ["u_allocator.g_buffer[%d].g_contested.u_grant_south.u_cell" % buffer for buffer in (1, 2)]
STATUS_TIE = "u_register_file.u_status_tie.u_cell"
SPARE = re.compile(r"^spare_(?P<type>[a-z0-9]+)_\d+(?P<select>_select)?$")
SPARE_TIE = re.compile(r"^spare_tie_\d+$")
CHAIN_PINS = {"CLK", "SE", "SI"}


class CountError(Exception):
    pass


def read_directions():
    """Direction of every pin of the kit's cells."""
    directions = {}
    files = glob.glob(os.path.join(KIT_LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef"))
    if not files:
        raise CountError("no cell LEF in %s" % KIT_LEF_DIR)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction:
                    directions[(macro.group(1), pin.group(1))] = direction.group(1)
    return directions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cells of a flat netlist as name: (master, {pin: net})."""
    if not os.path.isfile(path):
        raise CountError("no netlist %s" % path)
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^module\s+\S+.*?;(.*)^endmodule", text, re.M | re.S)
    if not body:
        raise CountError("%s holds no module" % path)
    cells = {}
    name_pattern = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    for statement in body.group(1).split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+" + name_pattern + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)", match.group(3)):
            pins[pin] = plain(net)
        cells[plain(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise CountError("%s holds no cells" % path)
    return cells


class Netlist:
    def __init__(self, path, directions):
        self.cells = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions.get((master, pin))
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))

    def is_tied(self, net):
        return net in self.driver and SPARE_TIE.match(self.driver[net][0]) is not None

    def used_spares(self):
        """Spares with an input off their tie or an output that drives a load.
        A flop counts by its data pin alone, since its scan output always
        drives the chain."""
        used = set()
        for name, (master, pins) in self.cells.items():
            match = SPARE.match(name)
            if not match or match.group("type") == "tie":
                continue
            flop = match.group("type") == "flop"
            for pin, net in pins.items():
                if pin in CHAIN_PINS:
                    continue
                if net in self.driver and self.driver[net] == (name, pin):
                    if not flop and self.loads.get(net):
                        used.add(name)
                elif not self.is_tied(net):
                    used.add(name)
        return used

    def spare_cone(self, net):
        """Spares in the fan-in of a net, up to the first cell that is no
        spare, leaving out the flops' clock and scan pins."""
        found = set()
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                continue
            name = self.driver[net][0]
            if not SPARE.match(name) or SPARE_TIE.match(name):
                continue
            found.add(name)
            for pin, source in self.cells[name][1].items():
                if pin not in CHAIN_PINS and self.driver.get(source) != (name, pin):
                    todo.append(source)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a0", help="A0 final netlist")
    parser.add_argument("a1", help="A1 final netlist")
    parser.add_argument("--limit", type=int, default=30, help="spare cells allowed for each part")
    arguments = parser.parse_args()

    try:
        directions = read_directions()
        print("eco_spares: reading %s and %s" % (arguments.a0, arguments.a1))
        a0 = Netlist(arguments.a0, directions)
        a1 = Netlist(arguments.a1, directions)

        # Ends of each part
        ends = {}
        for name in GRANT_BUFFERS:
            for netlist, revision in ((a0, "A0"), (a1, "A1")):
                if name not in netlist.cells or "A" not in netlist.cells[name][1]:
                    raise CountError("%s has no grant buffer %s" % (revision, name))
            ends.setdefault("allocator rule", []).append(a1.cells[name][1]["A"])
        if STATUS_TIE not in a0.cells or "L" not in a0.cells[STATUS_TIE][1]:
            raise CountError("A0 has no status tie %s" % STATUS_TIE)
        flag = a0.cells[STATUS_TIE][1]["L"]
        if a1.driver.get(flag, (None,))[0] == STATUS_TIE:
            raise CountError("the status tie still drives %s in A1" % flag)
        ends["sticky flag"] = [flag]

        # Spares that each part reaches
        before = a0.used_spares()
        if before:
            raise CountError("A0 already uses spares: %s" % " ".join(sorted(before)))
        parts = {}
        for part, nets in ends.items():
            parts[part] = set()
            for net in nets:
                cone = a1.spare_cone(net)
                if not cone:
                    raise CountError("%s: no spare drives %s, so the part is not in the A1 netlist" % (part, net))
                parts[part] |= cone

        # Every used spare must belong to exactly one part
        used = a1.used_spares()
        owners = {name: [part for part, cone in parts.items() if name in cone] for name in used | set().union(*parts.values())}
        faults = []
        for name, found in sorted(owners.items()):
            if len(found) != 1:
                faults.append("%s belongs to %s" % (name, " and ".join(found) if found else "no part"))
            if name not in used:
                faults.append("%s is in a part's cone but not used" % name)
        if faults:
            raise CountError("cannot tell the spares apart: " + "; ".join(faults))
    except CountError as fault:
        print("eco_spares: FAIL, %s" % fault)
        return 1

    # Report each part
    print("%-16s %6s  %s" % ("part", "spares", "cells"))
    over = []
    for part in sorted(parts):
        types = {}
        for name in parts[part]:
            kind = SPARE.match(name).group("type")
            types[kind] = types.get(kind, 0) + 1
        print("%-16s %6d  %s" % (part, len(parts[part]),
                                 ", ".join("%d %s" % (count, kind) for kind, count in sorted(types.items()))))
        print("%-16s %6s  %s" % ("", "", " ".join(sorted(parts[part]))))
        if len(parts[part]) > arguments.limit:
            over.append("%s uses %d" % (part, len(parts[part])))
    if over:
        print("eco_spares: FAIL, over the limit of %d spares: %s" % (arguments.limit, ", ".join(over)))
        return 1
    print("eco_spares: PASS, each part within %d spares, %d in all" % (arguments.limit, len(used)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
