#!/usr/bin/env python3
"""Pins of a hand-off LEF at its outline, written as a table or compared with one."""

import argparse
import fnmatch
import re
import sys


def read_lef(path):
    """Outline size and, for each pin, its layer and its span on the edge it meets."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit("lef_pins: %s has no SIZE" % path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                shapes.append((layer, edge_span(x0, y0, x1, y1, width, height)))
        if not shapes:
            sys.exit("lef_pins: pin %s of %s has no shape" % (name, path))
        pins[name] = sorted(shapes)
    if not pins:
        sys.exit("lef_pins: %s has no signal pin" % path)
    return (width, height), pins


def edge_span(x0, y0, x1, y1, width, height):
    """The edge that a pin shape meets and its span along that edge, in um."""
    tolerance = 0.0005
    if y0 <= tolerance:
        return "south %.3f %.3f" % (x0, x1)
    if y1 >= height - tolerance:
        return "north %.3f %.3f" % (x0, x1)
    if x0 <= tolerance:
        return "west %.3f %.3f" % (y0, y1)
    if x1 >= width - tolerance:
        return "east %.3f %.3f" % (y0, y1)
    return "inside %.3f %.3f %.3f %.3f" % (x0, y0, x1, y1)


def write_table(path):
    (width, height), pins = read_lef(path)
    print("size %.3f %.3f" % (width, height))
    for name in sorted(pins):
        for layer, span in pins[name]:
            print("%s %s %s" % (name, layer, span))


def read_table(path):
    pins = {}
    size = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "size" and len(words) == 3:
                size = (float(words[1]), float(words[2]))
            elif len(words) >= 5:
                pins.setdefault(words[0], []).append((words[1], " ".join(words[2:])))
            else:
                sys.exit("lef_pins: %s line %d is not a pin: %s" % (path, number, line))
    if size is None or not pins:
        sys.exit("lef_pins: %s has no size or no pin" % path)
    return size, {name: sorted(shapes) for name, shapes in pins.items()}


def compare(table, lef, changed):
    size, before = read_table(table)
    now_size, now = read_lef(lef)
    faults = []
    if abs(size[0] - now_size[0]) > 0.0005 or abs(size[1] - now_size[1]) > 0.0005:
        faults.append("outline %.3f by %.3f, was %.3f by %.3f" % (now_size + size))
    exempt = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in changed)
    kept = 0
    for name in sorted(set(before) | set(now)):
        if exempt(name):
            continue
        if name not in now:
            faults.append("%s is gone" % name)
        elif name not in before:
            faults.append("%s is new" % name)
        elif before[name] != now[name]:
            faults.append("%s moved: %s, was %s" % (name, now[name], before[name]))
        else:
            kept += 1
    left_out = sorted(name for name in set(before) | set(now) if exempt(name))
    print("lef_pins: %s against %s: %d pins where they were, %d left out by %s"
          % (lef, table, kept, len(left_out), " ".join(changed) or "nothing"))
    for fault in faults[:40]:
        print("lef_pins: %s" % fault)
    if faults:
        print("lef_pins: FAIL, %d differences" % len(faults))
        return 1
    print("lef_pins: pass")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write a LEF's pins as a table")
    table.add_argument("lef")
    check = commands.add_parser("compare", help="compare a LEF's pins with a table")
    check.add_argument("table")
    check.add_argument("lef")
    check.add_argument("--changed", action="append", default=[],
                       help="pattern of pins whose change the table does not judge")
    args = parser.parse_args()
    if args.command == "table":
        write_table(args.lef)
        return 0
    return compare(args.table, args.lef, args.changed)


if __name__ == "__main__":
    sys.exit(main())
