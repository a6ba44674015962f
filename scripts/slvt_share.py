#!/usr/bin/env python3
"""Cells of each threshold-voltage flavour, and the SLVT share against its cap."""

import argparse
import collections
import os
import re
import sys

SLVT_CAP = 0.28
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    """Cells of each flavour in a DEF, and the instances of each other master."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    flavours = collections.Counter()
    blocks = collections.Counter()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M):
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            blocks[master] += 1
        elif not PHYSICAL.match(master):
            flavours[FLAVOURS[match.group(1)]] += 1
    return flavours, blocks


def line(name, copies, flavours):
    cells = sum(flavours.values())
    share = flavours["SLVT"] / cells if cells else 0.0
    print("%-12s x%d  cells %7d  LVT %7d  RVT %6d  SLVT %6d  SLVT share %5.1f%%"
          % (name, copies, cells, flavours["LVT"], flavours["RVT"], flavours["SLVT"], 100 * share))
    return share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="levels, the top last")
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="place")
    args = parser.parse_args()

    counts = {}
    for level in args.levels:
        path = os.path.join(args.build, level, args.stage, level + ".def")
        print("slvt_share: reading %s" % path)
        counts[level] = count_cells(path)

    # copies of each level, as the top instantiates them
    copies = {level: 1 for level in args.levels}
    top = args.levels[-1]
    for level in args.levels[:-1]:
        copies[level] = counts[top][1].get(level, 1)

    total = collections.Counter()
    failed = False
    for level in args.levels:
        share = line(level, copies[level], counts[level][0])
        failed |= share > SLVT_CAP
        for flavour, cells in counts[level][0].items():
            total[flavour] += copies[level] * cells
    share = line("design", 1, total)
    failed |= share > SLVT_CAP
    print("slvt_share: SLVT %.1f%% of cells against a cap of %.0f%%: %s"
          % (100 * share, 100 * SLVT_CAP, "FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
