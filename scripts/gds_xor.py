"""XOR of every layer but metal and via between two revisions' GDS."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

KLAYOUT_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout")
ROUTING = re.compile(r"^(M|V)\d+$")


def read_layer_names():
    """Names of the layers that the kit's layer properties and its DEF
    layer map give, by layer and datatype."""
    names = {}
    for path in (os.path.join(KLAYOUT_DIR, "asap7.lyp"), os.path.join(KLAYOUT_DIR, "asap7.lyt")):
        if not os.path.isfile(path):
            sys.exit("gds_xor: FAIL, no layer file %s" % path)
        with open(path) as handle:
            text = handle.read()
        pattern = r"<name>\s*\d+\s*/\s*\d+\s+([^<]+)</name>\s*<source>(\d+)/(\d+)@1</source>"
        for name, layer, datatype in re.findall(pattern, text):
            names.setdefault((int(layer), int(datatype)), " ".join(name.split()))
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name.replace(".", " "))
    if not names:
        sys.exit("gds_xor: FAIL, the kit's layer files name no layer")
    return names


def read_top(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as fault:
        sys.exit("gds_xor: FAIL, cannot read %s: %s" % (path, fault))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("gds_xor: FAIL, %s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS of the first revision (A0)")
    parser.add_argument("second", help="GDS of the second revision (A1)")
    parser.add_argument("--report", help="table of the counts per layer")
    arguments = parser.parse_args()

    names = read_layer_names()
    print("gds_xor: reading %s and %s" % (arguments.first, arguments.second))
    first, first_top = read_top(arguments.first)
    second, second_top = read_top(arguments.second)
    if first_top.name != second_top.name:
        sys.exit("gds_xor: FAIL, top cells %s and %s differ" % (first_top.name, second_top.name))
    if first.dbu != second.dbu:
        sys.exit("gds_xor: FAIL, database units %g and %g differ" % (first.dbu, second.dbu))

    # Every layer of either file that is not named as metal or via is
    # compared, named or not
    layers = set()
    faults = []
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    # XOR the flat shapes of each layer that is neither metal nor via
    rows = []
    for key in sorted(layers):
        name = names.get(key, "unnamed")
        if ROUTING.match(name.split()[0]):
            continue
        started = time.time()
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(db.LayerInfo(*key))
            regions.append(db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        count = difference.count()
        rows.append((key, name, regions[0].count(), regions[1].count(), count))
        print("gds_xor: %3d/%-3d %-18s %9d %9d  xor %d  (%.0f s)" % (key + (name,) + rows[-1][2:] + (time.time() - started,)))
        if count:
            box = difference.bbox()
            faults.append("layer %d/%d (%s) differs in %d polygons within (%.3f, %.3f) - (%.3f, %.3f) um" % (
                key + (name, count, box.left * first.dbu, box.bottom * first.dbu, box.right * first.dbu,
                       box.top * first.dbu)))

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("layer\tname\tfirst\tsecond\txor\n")
            for key, name, first_count, second_count, count in rows:
                handle.write("%d/%d\t%s\t%d\t%d\t%d\n" % (key + (name, first_count, second_count, count)))
    if not rows:
        faults.append("no layer was compared")
    if faults:
        for fault in faults:
            print("gds_xor: %s" % fault)
        print("gds_xor: FAIL, %d faults" % len(faults))
        return 1
    print("gds_xor: PASS, %d layers compared, every XOR empty" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
