#!/usr/bin/env python3
"""Picture of a supply net's static drop from a drop analysis's voltage file."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    """Write an RGB array of bytes as a PNG file."""
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def colour(share):
    """Blue for no drop through green and yellow to red at the scale's top."""
    stops = numpy.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = numpy.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="voltage CSV of the drop analysis (instance, terminal, layer, x, y, voltage)")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="the net's own voltage in V, 0 for a ground net")
    parser.add_argument("--nominal", type=float, default=0.7, help="supply in V that the drop is a share of")
    parser.add_argument("--scale", type=float, default=2.25, help="drop in percent at the top of the colour scale")
    parser.add_argument("--step", type=float, default=2.0, help="pixel size in um")
    args = parser.parse_args()

    points = []
    with open(args.voltages) as file:
        for row in csv.DictReader(file):
            drop = abs(args.supply - float(row["Voltage"]))
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit("drop_map: no voltages in %s" % args.voltages)
    data = numpy.array(points)
    width = int(data[:, 0].max() / args.step) + 1
    height = int(data[:, 1].max() / args.step) + 1
    worst = numpy.full((height, width), -1.0)
    columns = (data[:, 0] / args.step).astype(int)
    rows = (data[:, 1] / args.step).astype(int)
    numpy.maximum.at(worst, (rows, columns), data[:, 2])

    # Leave places without a cell white, and put north at the top
    percent = worst / args.nominal * 100.0
    pixels = colour(percent / args.scale)
    pixels[worst < 0] = 255
    write_png(args.image, pixels[::-1].copy())
    print("drop_map: %s, %d x %d pixels, worst %.2f%% at the scale's %.2f%%"
          % (args.image, width, height, percent.max(), args.scale))


if __name__ == "__main__":
    main()
