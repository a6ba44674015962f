"""GDS extent against a level's outline."""

import argparse
import os
import re
import sys

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")


def read_outline(path):
    """Outline polygon in um: the DIEAREA of a DEF or the SIZE of a LEF."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        if not units or not area:
            raise ValueError(f"{path} has no UNITS or DIEAREA")
        points = [(int(x) / int(units.group(1)), int(y) / int(units.group(1)))
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    elif path.endswith(".lef"):
        sizes = re.findall(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
        if len(sizes) != 1:
            raise ValueError(f"{path} has {len(sizes)} SIZE statements, not one")
        width, height = (float(value) for value in sizes[0])
        points = [(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)]
    else:
        raise ValueError(f"{path} is neither a DEF nor a LEF")
    if len(points) < 4:
        raise ValueError(f"{path} gives an outline of {len(points)} points")
    return points


def layer_names():
    """Names of the kit's GDS layers, such as 'M1 drawing', by layer and datatype."""
    names = {}
    if not os.path.exists(LAYER_PROPERTIES):
        return names
    with open(LAYER_PROPERTIES) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = name.strip()
    return names


def reach_past(outside, outline, limit):
    """Least distance in database units by which the outline must grow to
    take in every outside shape, found by halving"""
    low, high = 0, limit
    if not (outside - outline.sized(high)).is_empty():
        return None
    while high - low > 1:
        middle = (low + high) // 2
        if (outside - outline.sized(middle)).is_empty():
            high = middle
        else:
            low = middle
    return high


def measure(gds, outline_path, label):
    """Print the table of one GDS and return the number of layers past the outline."""
    print(f"gds-extent: {label}: reading {gds}")
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds} has {len(tops)} top cells, not one")
    top = tops[0]
    nm = 0.001 / layout.dbu

    points = read_outline(outline_path)
    outline = db.Region(db.Polygon([db.Point(round(x / layout.dbu), round(y / layout.dbu)) for x, y in points]))
    frame = outline.bbox()
    print(f"gds-extent: {label}: outline from {outline_path}, {len(points)} corners, "
          f"{frame.width() * layout.dbu:.3f} x {frame.height() * layout.dbu:.3f} um")

    # Search only near and beyond the outline, since the top holds too many
    # shapes to flatten whole. Every shape past the outline touches one of
    # these boxes.
    band = round(1.0 / layout.dbu)
    search = db.Region(frame.enlarged(band) + top.bbox().enlarged(band)) - outline.sized(-band)
    boxes = [polygon.bbox() for polygon in search.decompose_trapezoids_to_region().each()]

    names = layer_names()
    rows = []
    past = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        shapes = db.Region()
        texts = db.Texts()
        for part in boxes:
            shapes += db.Region(top.begin_shapes_rec_touching(index, part))
            texts += db.Texts(top.begin_shapes_rec_touching(index, part))

        # Count labels too, as points
        outside = (shapes - outline) + texts.not_interacting(outline).polygons(1)
        if outside.is_empty():
            reach = 0
        else:
            reach = reach_past(outside, outline, max(box.width(), box.height()))
            past += 1
        west = frame.left - box.left
        south = frame.bottom - box.bottom
        east = box.right - frame.right
        north = box.top - frame.top
        rows.append((info.layer, info.datatype, names.get((info.layer, info.datatype), ""), west, south, east, north,
                     reach, outside.area()))
    if not rows:
        raise ValueError(f"{gds} holds no shapes")

    # Print the table, reaches in nm past the outline's bounding box
    # (negative inside) and past the outline itself
    print(f"gds-extent: {label}: reach past each edge of the outline's bounding box and past the outline, in nm")
    print(f"  {'layer':>7}  {'name':<22} {'west':>8} {'south':>8} {'east':>8} {'north':>8} {'outline':>8} {'area um2':>9}")
    for layer, datatype, name, west, south, east, north, reach, area in sorted(rows):
        figures = " ".join(f"{value / nm:8.0f}" for value in (west, south, east, north))
        print(f"  {layer:>4}/{datatype:<2}  {name[:22]:<22} {figures} {reach / nm:8.0f} {area * layout.dbu ** 2:9.4f}")
    worst = max(rows, key=lambda row: row[7])
    if past:
        print(f"gds-extent: FAIL {label}: {past} of {len(rows)} layers reach past the outline, "
              f"up to {worst[7] / nm:.0f} nm on {worst[0]}/{worst[1]} {worst[2]}")
    else:
        print(f"gds-extent: PASS {label}: {len(rows)} layers, every shape inside the outline")
    return past


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", metavar="GDS OUTLINE",
                        help="a final GDS and the DEF or LEF that gives its outline, repeated")
    arguments = parser.parse_args()
    if len(arguments.pairs) % 2:
        parser.error("give a DEF or LEF after every GDS")

    failed = 0
    for gds, outline in zip(arguments.pairs[0::2], arguments.pairs[1::2]):
        label = os.path.relpath(gds)
        try:
            for path in (gds, outline):
                if not os.path.isfile(path):
                    raise ValueError(f"{path} does not exist")
            failed += measure(gds, outline, label) > 0
        except Exception as error:
            print(f"gds-extent: FAIL {label}: {error}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
