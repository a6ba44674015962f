#!/usr/bin/env python3
"""Spare cell coverage of a placed level."""

import argparse
import glob
import math
import os
import re
import sys

import numpy

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# Spare types, the masters that may stand for each, and the pins that must
# be tied. The select inverter of a MUX2 is checked with its AO22.
TYPES = {
    "nand2": (r"NAND2x", ["A", "B"]),
    "nor2": (r"NOR2x", ["A", "B"]),
    "aoi21": (r"AOI2[12]x", None),
    "mux2": (r"AO22x", ["A1", "A2", "B1", "B2"]),
    "inverter": (r"INVx", ["A"]),
    "buffer": (r"BUFx", ["A"]),
    "flop": (r"SDFHx", ["D"]),
}
AOI_INPUTS = {"AOI21": ["A1", "A2", "B"], "AOI22": ["A1", "A2", "B1", "B2"]}
SPARE_NAME = re.compile(r"^(?P<type>[a-z0-9]+)_(?P<number>\d+)(?P<select>_select)?$")
LVT = "_ASAP7_75t_L"
STANDARD_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


class CoverageError(Exception):
    pass


def read_lefs(paths):
    """Size and class of every macro in the given LEF files."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CoverageError("no LEF file %s" % path)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"^\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", match.group(2), re.M)
            if not size:
                raise CoverageError("macro %s in %s has no size" % (match.group(1), path))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                     kind.group(1) if kind else "CORE")
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise CoverageError("the DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    """Units, outline, components and net connections of a DEF."""
    if not os.path.isfile(path):
        raise CoverageError("no DEF file %s" % path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    outline = re.search(r"^DIEAREA(.*?);", text, re.M)
    if not units or not outline:
        raise CoverageError("the DEF has no units or no die area")
    units = int(units.group(1))
    points = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        raise CoverageError("cannot read the die area: %s" % outline.group(1).strip())

    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units,
                                place.group(4))
        else:
            components[name] = (master, None, None, None)
    if not components:
        raise CoverageError("the DEF has no components")

    pin_net = {}
    net_pins = {}
    for match in re.finditer(r"-\s+(\S+)(.*?);", section(text, "NETS"), re.S):
        net, rest = match.groups()
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        net_pins[net] = pins
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    return points, components, pin_net, net_pins


def inside_outline(x, y, outline):
    """Points inside or on a rectilinear outline."""
    inside = numpy.zeros(x.shape, dtype=bool)
    edge = numpy.zeros(x.shape, dtype=bool)
    for index, (x0, y0) in enumerate(outline):
        x1, y1 = outline[(index + 1) % len(outline)]
        if x0 == x1:
            edge |= (x == x0) & (y >= min(y0, y1)) & (y <= max(y0, y1))
        elif y0 == y1:
            edge |= (y == y0) & (x >= min(x0, x1)) & (x <= max(x0, x1))
        else:
            raise CoverageError("the die area is not rectilinear")
        if y0 != y1:
            crossing = ((y0 > y) != (y1 > y)) & (x < x0 + (y - y0) * (x1 - x0) / (y1 - y0))
            inside ^= crossing
    return inside | edge


def footprint(component, sizes):
    master, x, y, orient = component
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_spare(name, kind, component, pin_net, net_pins, components):
    """Faults of one spare's master and connections."""
    faults = []
    master = component[0]
    pattern, inputs = TYPES[kind]
    if not re.match(pattern, master):
        faults.append("%s is a %s, not a %s" % (name, master, kind))
    if not re.search(r"_ASAP7_75t_(L|R|SL)$", master):
        faults.append("%s is not a kit cell of a flavour the design uses (%s)" % (name, master))
    if inputs is None:
        inputs = AOI_INPUTS.get(master[:5], [])
    for pin in inputs:
        net = pin_net.get((name, pin))
        tied = net is not None and any(
            components.get(other, ("",))[0].startswith("TIE") for other, _ in net_pins[net])
        if not tied:
            faults.append("%s/%s is not tied" % (name, pin))
    if kind == "flop":
        for pin in ("CLK", "SE", "SI", "QN"):
            if (name, pin) not in pin_net:
                faults.append("%s/%s is not connected" % (name, pin))
    else:
        net = pin_net.get((name, "Y"))
        if net is not None and len(net_pins[net]) > 1:
            faults.append("%s/Y drives net %s" % (name, net))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of one level")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a partition that the level holds")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--reach", type=float, default=25.0, help="greatest distance to a spare of each type (um)")
    parser.add_argument("--share", type=float, default=0.02, help="least share of the cell area in spare gates")
    parser.add_argument("--step", type=float, default=0.25, help="pitch of the sampled points (um)")
    parser.add_argument("--after-change", action="store_true",
                        help="take spares that a change has wired as used, and measure the others")
    args = parser.parse_args()

    print("spare_coverage: reading %s" % args.def_file)
    kit_lefs = sorted(glob.glob(os.path.join(KIT_LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not kit_lefs:
        raise CoverageError("no cell LEF in %s" % KIT_LEF_DIR)
    kit_lefs += [os.path.join(KIT_LEF_DIR, name + ".lef") for name in ("fakeram7_64x256", "fakeram7_64x28")]
    sizes = read_lefs(kit_lefs + args.lef)
    outline, components, pin_net, net_pins = read_def(args.def_file)
    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    if unknown:
        raise CoverageError("no LEF for %s" % ", ".join(unknown[:5]))

    # Sort the spares by type and check their cells and pins
    faults = []
    spares = {kind: [] for kind in TYPES}
    selects = set()
    spare_area = 0.0
    cell_area = 0.0
    used = {}
    used_selects = set()
    select_area = {}
    macros = []
    for name, component in components.items():
        width, height, kind = sizes[component[0]]
        if kind.startswith("BLOCK"):
            macros.append(footprint(component, sizes))
        elif kind in STANDARD_CLASSES:
            cell_area += width * height
        if not name.startswith(args.prefix):
            continue
        match = SPARE_NAME.match(name[len(args.prefix):])
        if not match or (match.group("type") not in TYPES and match.group("type") != "tie"):
            raise CoverageError("cannot read the spare name %s" % name)
        if component[1] is None:
            faults.append("%s is not placed" % name)
            continue
        spare_type = match.group("type")
        if spare_type == "tie":
            if not component[0].startswith("TIE"):
                faults.append("%s is a %s, not a tie cell" % (name, component[0]))
            continue
        if match.group("select"):
            if spare_type != "mux2" or not component[0].startswith("INVx"):
                faults.append("%s is a %s, not the select inverter of a MUX2" % (name, component[0]))
            selects.add(match.group("number"))
            select_area[match.group("number")] = width * height
            spare_area += width * height
            continue
        found = check_spare(name, spare_type, component, pin_net, net_pins, components)
        wired = [fault for fault in found if fault.endswith("is not tied") or " drives net " in fault]
        if args.after_change and found and len(wired) == len(found):
            used.setdefault(spare_type, []).append(name)
            if spare_type == "mux2":
                used_selects.add(match.group("number"))
            continue
        faults += found
        x0, y0, x1, y1 = footprint(component, sizes)
        spares[spare_type].append(((x0 + x1) / 2, (y0 + y1) / 2, match.group("number")))
        spare_area += width * height
    for x, y, number in spares["mux2"]:
        if number not in selects:
            faults.append("MUX2 spare %s has no select inverter" % number)

    # A used MUX2's select inverter is no spare either
    spare_area -= sum(select_area.get(number, 0.0) for number in used_selects)
    if args.after_change:
        print("spare_coverage: used by the change: %s" % (
            ", ".join("%d %s" % (len(names), kind) for kind, names in sorted(used.items())) or "none"))
    if faults:
        for fault in faults[:20]:
            print("FAIL  %s" % fault)
        print("spare_coverage: %d faults in the spare cells" % len(faults))

    # Sample the core outside the macros. A strip thinner than a row holds
    # no cell, so points within a row height of a macro count as the macro's.
    row_height = sizes["INVx1" + LVT][1]
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    columns = numpy.linspace(min(xs), max(xs), int(math.ceil((max(xs) - min(xs)) / args.step)) + 1)
    rows = numpy.linspace(min(ys), max(ys), int(math.ceil((max(ys) - min(ys)) / args.step)) + 1)
    x, y = numpy.meshgrid(columns, rows)
    x = x.ravel()
    y = y.ravel()
    keep = inside_outline(x, y, outline)
    for x0, y0, x1, y1 in macros:
        keep &= ~((x >= x0 - row_height) & (x <= x1 + row_height) & (y >= y0 - row_height) & (y <= y1 + row_height))
    x = x[keep]
    y = y[keep]
    if x.size == 0:
        raise CoverageError("no point of the core lies outside the macros")
    pitch = max(columns[1] - columns[0], rows[1] - rows[0])
    slack = pitch / math.sqrt(2)
    print("spare_coverage: %d points of the core on a %.3f um grid, %d macros left out"
          % (x.size, pitch, len(macros)))

    # Measure the worst distance to each type
    print("%-9s %6s %10s  %s" % ("type", "count", "worst um", "at (um)"))
    failures = len(faults)
    for kind, cells in spares.items():
        if not cells:
            print("%-9s %6d %10s  FAIL" % (kind, 0, "-"))
            failures += 1
            continue
        nearest = numpy.full(x.shape, numpy.inf)
        for spare_x, spare_y, _ in cells:
            numpy.minimum(nearest, numpy.hypot(x - spare_x, y - spare_y), out=nearest)
        worst = int(numpy.argmax(nearest))
        # a point between the samples can lie up to half a grid diagonal further
        passed = nearest[worst] + slack <= args.reach
        print("%-9s %6d %10.2f  (%.2f, %.2f)%s" % (kind, len(cells), nearest[worst], x[worst], y[worst],
                                                   "" if passed else "  FAIL"))
        failures += not passed

    share = spare_area / cell_area if cell_area else 0.0
    passed = share >= args.share
    print("spare_coverage: %.1f um2 of spare gates in %.1f um2 of cells, %.2f%% (least %.1f%%)%s"
          % (spare_area, cell_area, 100 * share, 100 * args.share, "" if passed else "  FAIL"))
    failures += not passed
    print("spare_coverage: %s, reach %.1f um" % ("FAIL" if failures else "pass", args.reach))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CoverageError, OSError, ValueError, KeyError, IndexError) as error:
        print("spare_coverage: FAIL, %s" % error)
        sys.exit(2)
