#!/usr/bin/env python3
"""Check that no pin or blockage shape of a block's LEF lies outside its outline

Usage: check_lef_outline.py BLOCK.lef ...
"""

import re
import sys


def shapes(path):
    """Yield (macro, size, section, layer, box) for every RECT and POLYGON"""
    macro = None
    size = None
    section = None
    layer = None
    with open(path) as file:
        text = file.read()
    for statement in re.split(r";|\n", text):
        words = statement.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro, size, section, layer = words[1], None, None, None
        elif keyword == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and macro and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise ValueError(f"{path}: {macro} has its origin at {words[1]} {words[2]}")
        elif keyword == "PIN":
            section = f"pin {words[1]}"
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "LAYER" and section:
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and section:
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word)]
            if keyword == "RECT" and "MASK" in words:
                numbers = numbers[1:]
            xs, ys = numbers[0::2], numbers[1::2]
            yield macro, size, section, layer, (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            macro = None


def main():
    if len(sys.argv) < 2:
        print("usage: check_lef_outline.py BLOCK.lef ...")
        return 1
    failed = False
    for path in sys.argv[1:]:
        count = 0
        outside = {}
        examples = []
        for macro, size, section, layer, box in shapes(path):
            if size is None:
                print(f"check-lef-outline: {path}: {macro} has a shape before its SIZE")
                return 1
            count += 1
            x0, y0, x1, y1 = box
            if x0 < 0 or y0 < 0 or x1 > size[0] or y1 > size[1]:
                key = (macro, section.split()[0], layer)
                outside[key] = outside.get(key, 0) + 1
                if len(examples) < 5:
                    examples.append(f"{macro} {section} {layer} {x0:g} {y0:g} {x1:g} {y1:g}")
        if count == 0:
            print(f"check-lef-outline: {path} has no shapes")
            failed = True
        elif outside:
            failed = True
            total = sum(outside.values())
            print(f"check-lef-outline: FAIL {path}: {total} of {count} shapes lie outside the outline")
            for (macro, kind, layer), number in sorted(outside.items()):
                print(f"  {macro} {kind} {layer}: {number}")
            for example in examples:
                print(f"  for example {example}")
        else:
            print(f"check-lef-outline: PASS {path}: {count} shapes, all inside the outline")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
