#!/usr/bin/env python3
"""Kit cell models in every flavour."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ["L", "R", "SL"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    # The kit ships RVT models only, with its primitives repeated in every
    # file. Keep one copy of each primitive and rename the modules for each
    # flavour, because the netlists mix all three.
    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.kit, "empty.v"))
    primitives = {}
    modules = {}
    for path in sources:
        if not os.path.exists(path):
            print("kit cell models: FAIL: %s is missing" % path)
            return 1
        text = open(path).read()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule", text, re.S):
            modules.setdefault(match.group(1), match.group(0))
    if not modules or not primitives:
        print("kit cell models: FAIL: no models under %s" % args.kit)
        return 1

    with open(args.output, "w") as output:
        output.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for flavour in FLAVOURS:
            for text in modules.values():
                output.write("`celldefine\n%s\n`endcelldefine\n\n"
                             % text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
    print("kit cell models: %d cells in %d flavours, %d primitives" % (len(modules), len(FLAVOURS), len(primitives)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
