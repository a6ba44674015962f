#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import glob
import os
import re
import sys

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# Required edge of each port, by level. Edges of a notched die are the
# outer edges, the notch walls and the notch floor.
PIN_EDGES = {
    "ring_lane": [
        ("ring_in_*", "west"),
        ("arrival_*", "west"),
        ("ctl_*", "west"),
        ("stop_id*", "west"),
        ("loop_threshold*", "west"),
        ("ring_out_*", "east"),
        ("flit_out_north*", "north"),
        ("swap_in_north*", "north"),
        ("inject_flit*", "north"),
        ("flit_out_south*", "south"),
        ("swap_in_south*", "south"),
    ],
    "tile_queues": [
        ("tile_inject_*", "north"),
        ("tile_eject_*", "north"),
        ("inject_flit*", "south"),
        ("eject_flit*", "south"),
    ],
    "ring_stop": [
        ("ring_in_*", "west"),
        ("throttle_in_*", "west"),
        ("ring_out_*", "east"),
        ("throttle_out_*", "east"),
        ("tile_inject_*", "notch wall"),
        ("tile_eject_*", "notch floor"),
        ("reg_*", "south"),
        ("clk", "south"),
        ("rst_n", "south"),
        ("scan_*", "south"),
    ],
}

# Starting utilization, top routing layer and scan chains of each level.
# A chain runs from its scan_in port to its scan_out port, or to a pin of
# a partition whose chain it leads into, through at most the given number
# of flops.
TOP_CHAINS = {chain: "u_queues/scan_in[%d]" % (chain - 4) for chain in range(4, 11)}
TOP_CHAINS[11] = "scan_out[11]"
TARGETS = {
    "ring_lane": {"utilization": 0.46, "top_layer": "M6", "chains": {0: "scan_out[0]"},
                  "chain_flops": 2800},
    "tile_queues": {"utilization": 0.52, "top_layer": "M6",
                    "chains": {chain: "scan_out[%d]" % chain for chain in range(7)}, "chain_flops": 1500},
    "ring_stop": {"utilization": None, "top_layer": "M7", "chains": TOP_CHAINS,
                  "chain_flops": 300},
}

# Threads of each level's tool runs, and the supply layers of the top
THREADS = {"ring_lane": 4, "tile_queues": 8, "ring_stop": 4}
TOP_SUPPLY_LAYERS = {"M8", "M9"}

# fakeram pins are all on the macro's left edge, so this side faces them
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA (.*?);", text).group(1)
        self.die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, status, int(x), int(y), orient)
            else:
                self.components[name] = (master, "UNPLACED", 0, 0, "N")
        self.pins = {}
        section = self._section(text, "PINS")
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET(.*?);", section, re.S):
            name, rest = match.groups()
            layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            place = re.search(r"(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if not layer or not place:
                self.pins[name] = None
                continue
            if re.search(r"USE\s+(POWER|GROUND)", rest):
                continue
            lx0, ly0, lx1, ly1 = (int(value) for value in layer.groups()[1:])
            x, y = int(place.group(2)), int(place.group(3))
            self.pins[name] = (layer.group(1), (x + lx0, y + ly0, x + lx1, y + ly1))
        self.nets = {}
        section = self._section(text, "NETS")
        for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        self.special_layers = set(re.findall(r"\b(M\d)\b", self._section(text, "SPECIALNETS")))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def footprint(component, sizes, units):
    master, _, x, y, orient = component
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def scan_twin_area(master, sizes):
    match = re.match(r"DFFHQNx([123])_ASAP7_75t_(L|R|SL)$", master)
    if match:
        twin = "SDFHx%s_ASAP7_75t_%s" % match.groups()
        if twin in sizes:
            return sizes[twin][0] * sizes[twin][1]
    width, height, _ = sizes[master]
    return width * height


def polygon_area(points):
    total = 0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def edge_of(pin_box, die):
    """Name the die edge that a pin touches."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    x0, y0, x1, y1 = pin_box
    for index, (ax, ay) in enumerate(die):
        bx, by = die[(index + 1) % len(die)]
        if ax == bx and x0 <= ax <= x1 and min(ay, by) <= y0 and y1 <= max(ay, by):
            if ax == left:
                return "west"
            if ax == right:
                return "east"
            return "notch wall"
        if ay == by and y0 <= ay <= y1 and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            if ay == bottom:
                return "south"
            if ay == top:
                return "north"
            return "notch floor"
    return "inside"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print("%s  %s" % ("pass" if ok else "FAIL", message))
        if not ok:
            self.failures += 1


def check_utilization(report, level, floorplan, placed, sizes):
    target = TARGETS[level]["utilization"]
    core = polygon_area(placed.die) / placed.units ** 2
    macros = 0.0
    start = 0.0
    for component in floorplan.components.values():
        width, height, kind = sizes[component[0]]
        if kind.startswith("BLOCK"):
            macros += width * height
        elif kind == "CORE":
            start += scan_twin_area(component[0], sizes)
    cells = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in placed.components.values()
                if sizes[c[0]][2] == "CORE")
    free = core - macros
    print("      core %.1f um2, macros %.1f um2, cells at the start %.1f um2, placed %.1f um2"
          % (core, macros, start, cells))
    if target is None:
        report.check(True, "utilization %.1f%% at the start, %.1f%% placed (no target at the top)"
                     % (100 * start / free, 100 * cells / free))
        return
    report.check(target - 0.005 <= start / free <= target + 0.01,
                 "starting utilization %.1f%% against %.0f%%" % (100 * start / free, 100 * target))
    print("      placed utilization %.1f%%" % (100 * cells / free))


def check_keepouts(report, placed, sizes, settings):
    halo_x = float(settings.get("sram_halo_x", settings.get("block_halo", "0")))
    halo_y = float(settings.get("sram_halo_y", settings.get("block_halo", "0")))
    units = placed.units
    macros = []
    cells = []
    for name, component in placed.components.items():
        kind = sizes[component[0]][2]
        if kind.startswith("BLOCK"):
            x0, y0, x1, y1 = footprint(component, sizes, units)
            macros.append((name, (x0 - round(halo_x * units), y0 - round(halo_y * units),
                                  x1 + round(halo_x * units), y1 + round(halo_y * units))))
        elif kind == "CORE":
            cells.append((name, footprint(component, sizes, units)))
    intruders = [cell for cell, box in cells for _, keepout in macros if overlaps(box, keepout)]
    report.check(not intruders, "no cell within the %.2f x %.2f um keep-out of %d macros%s"
                 % (halo_x, halo_y, len(macros), (": " + ", ".join(intruders[:5])) if intruders else ""))
    unplaced = [name for name, c in placed.components.items() if c[1] == "UNPLACED"]
    report.check(not unplaced, "every instance placed%s" % ((": " + ", ".join(unplaced[:5])) if unplaced else ""))


def inside_polygon(point, polygon):
    x, y = point
    inside = False
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def check_macros_inside(report, placed, sizes):
    """Each macro within the die, a notched one included."""
    faults = []
    for name, component in sorted(placed.components.items()):
        if not sizes[component[0]][2].startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = footprint(component, sizes, placed.units)
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        corners = [(x0 + 0.5, y0 + 0.5), (x1 - 0.5, y0 + 0.5), (x1 - 0.5, y1 - 0.5), (x0 + 0.5, y1 - 0.5)]
        cut = [vertex for vertex in placed.die if x0 < vertex[0] < x1 and y0 < vertex[1] < y1]
        if cut or not all(inside_polygon(point, placed.die) for point in corners + [middle]):
            faults.append(name)
    report.check(not faults, "every macro inside the die%s" % ((": " + ", ".join(faults)) if faults else ""))


def check_macro_orientation(report, level, placed, sizes):
    units = placed.units
    boxes = {name: footprint(c, sizes, units) for name, c in placed.components.items()
             if sizes[c[0]][2].startswith("BLOCK")}
    xs = [x for x, _ in placed.die]
    die_box = (min(xs), min(y for _, y in placed.die), max(xs), max(y for _, y in placed.die))
    for name, component in sorted(placed.components.items()):
        if name not in boxes:
            continue
        orient = component[4]
        if component[0].startswith("fakeram"):
            side = PIN_SIDE.get(orient)
            if side is None:
                report.check(False, "%s turned %s, which puts its pins on a horizontal edge" % (name, orient))
                continue
            x0, y0, x1, y1 = boxes[name]
            reach = round(2.0 * units)
            face = (x0 - reach, y0, x0, y1) if side == "west" else (x1, y0, x1 + reach, y1)
            blocked = [other for other, box in boxes.items() if other != name and overlaps(face, box)]
            outside = face[0] < die_box[0] or face[2] > die_box[2]
            report.check(not blocked and not outside, "%s pins face %s into cells%s"
                         % (name, side, " (blocked)" if blocked or outside else ""))
        else:
            report.check(orient == "N", "%s stands upright (%s), as its pins were planned" % (name, orient))


def check_pins(report, level, placed):
    wrong = []
    missing = []
    counted = 0
    for pattern, edge in PIN_EDGES[level]:
        for name, pin in placed.pins.items():
            plain = name.replace("\\", "")
            if not fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", plain), pattern):
                continue
            counted += 1
            if pin is None:
                missing.append(plain)
                continue
            found = edge_of(pin[1], placed.die)
            if found != edge:
                wrong.append("%s on %s, wanted %s" % (plain, found, edge))
    report.check(not missing, "%d ports placed%s" % (counted, (": " + ", ".join(missing[:5])) if missing else ""))
    report.check(not wrong and counted > 0, "every port on its required edge%s"
                 % ((": " + "; ".join(wrong[:5])) if wrong else ""))
    if level == "ring_lane":
        crooked = []
        for north, south in (("flit_out_north", "swap_in_south"), ("swap_in_north", "flit_out_south")):
            for name, pin in placed.pins.items():
                match = re.match(r"%s\[(\d+)\]$" % north, name.replace("\\", ""))
                if not match or pin is None:
                    continue
                partner = placed.pins.get("%s[%s]" % (south, match.group(1)))
                if partner is None or partner[0] != pin[0] or \
                        (partner[1][0] + partner[1][2]) != (pin[1][0] + pin[1][2]):
                    crooked.append("%s/%s[%s]" % (north, south, match.group(1)))
        report.check(not crooked, "each flit output lines up with the swap input of the lane beside it%s"
                     % ((": " + ", ".join(crooked[:5])) if crooked else ""))


def check_layers(report, level, placed, settings):
    top = TARGETS[level]["top_layer"]
    limit = LAYER_ORDER.index(top)
    configured = settings.get("signal_layers", "").split("-")[-1]
    report.check(configured == top, "signal layers end at %s (setup: %s)" % (top, settings.get("signal_layers")))
    high = sorted({pin[0] for pin in placed.pins.values() if pin and LAYER_ORDER.index(pin[0]) > limit})
    report.check(not high, "no port above %s%s" % (top, (": " + ", ".join(high)) if high else ""))
    supplies = placed.special_layers
    if level == "ring_stop":
        report.check(TOP_SUPPLY_LAYERS <= supplies, "supply straps on M8 and M9")
    else:
        over = sorted(layer for layer in supplies if LAYER_ORDER.index(layer) > limit)
        report.check(not over, "supplies stay on %s and below%s" % (top, (": " + ", ".join(over)) if over else ""))
    report.check(settings.get("threads") == str(THREADS[level]), "runs pinned to %d threads" % THREADS[level])


def buffered_nets(net, loads_of, pins_of):
    """A net and every net that buffers and inverters drive from it."""
    found = [net]
    for current in found:
        for instance, pin in loads_of.get(current, []):
            pins = pins_of[instance]
            if pin == "A" and set(pins) <= {"A", "Y", "VDD", "VSS"} and pins.get("Y") not in found:
                found.append(pins["Y"])
    return found


def next_scan_inputs(net, loads_of, pins_of):
    return [instance for current in buffered_nets(net, loads_of, pins_of)
            for instance, pin in loads_of.get(current, []) if pin == "SI"]


def check_scan(report, level, placed, settings):
    flops = {name for name, c in placed.components.items() if c[0].startswith("SDFH")}
    plain = sorted(name for name, c in placed.components.items() if c[0].startswith("DFFHQN"))
    report.check(not plain, "no plain flop left out of scan%s" % ((": " + ", ".join(plain[:5])) if plain else ""))

    # pins of each instance, the loads of each net, and the nets of ports
    pins_of = {}
    loads_of = {}
    port_net = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin.replace("\\", "")] = net
            else:
                pins_of.setdefault(instance, {})[pin] = net
                loads_of.setdefault(net, []).append((instance, pin))

    guard = settings.get("chain_end_guard", "").strip("{}")
    most = TARGETS[level]["chain_flops"]
    seen = set()
    for chain, end in sorted(TARGETS[level]["chains"].items()):
        net = port_net.get("scan_in[%d]" % chain)
        order = []
        while True:
            following = next_scan_inputs(net, loads_of, pins_of)
            if len(following) != 1 or following[0] in seen or following[0] in order:
                break
            order.append(following[0])
            net = pins_of[following[0]].get("QN")
        if "/" in end:
            instance, pin = end.split("/")
            end_net = pins_of.get(instance, {}).get(pin)
        else:
            end_net = port_net.get(end)
        ends_there = net is not None and end_net is not None and end_net in buffered_nets(net, loads_of, pins_of)
        report.check(bool(order) and ends_there,
                     "chain %d runs from scan_in[%d] through %d flops to %s" % (chain, chain, len(order), end))
        report.check(len(order) <= most, "chain %d holds at most %d flops (%d)" % (chain, most, len(order)))
        if guard and order:
            last = order[-1].replace("\\", "")
            report.check(not fnmatch.fnmatchcase(last, guard),
                         "chain %d does not end on a synchronizer's first stage (%s)" % (chain, last))
        seen.update(order)
    left = sorted(flops - seen)
    report.check(not left, "every scan flop on a chain (%d flops)%s"
                 % (len(flops), (", missing: " + ", ".join(left[:5])) if left else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--placed", help="placed DEF, default build/LEVEL/place/LEVEL.def")
    parser.add_argument("--floorplan", help="floorplan DEF, default build/LEVEL/floorplan/LEVEL.def")
    parser.add_argument("--setup", help="the level's settings, default flow/LEVEL/setup.tcl")
    parser.add_argument("--lef", action="append", default=[], help="hand-off LEF of a partition")
    args = parser.parse_args()

    level = args.level
    placed_path = args.placed or os.path.join(args.build, level, "place", level + ".def")
    floorplan_path = args.floorplan or os.path.join(args.build, level, "floorplan", level + ".def")
    settings = read_settings(args.setup or os.path.join("flow", level, "setup.tcl"))
    lefs = sorted(glob.glob(os.path.join(KIT_LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(KIT_LEF_DIR, name + ".lef") for name in ("fakeram7_64x256", "fakeram7_64x28")]
    # The top is placed against the partitions' hand-off LEFs, not against
    # the placed abstracts of an early trial, whose outline can differ.
    if level == "ring_stop" and not args.lef:
        args.lef = [os.path.join(args.build, block, "final", block + ".lef")
                    for block in ("ring_lane", "tile_queues")]
    sizes = read_sizes(lefs + args.lef)

    print("check_floorplan: %s, %s" % (level, placed_path))
    placed = Def(placed_path)
    floorplan = Def(floorplan_path)
    report = Report()
    check_utilization(report, level, floorplan, placed, sizes)
    check_keepouts(report, placed, sizes, settings)
    check_macros_inside(report, placed, sizes)
    check_macro_orientation(report, level, placed, sizes)
    check_pins(report, level, placed)
    check_layers(report, level, placed, settings)
    check_scan(report, level, placed, settings)
    print("check_floorplan: %s, %d failed" % (level, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
