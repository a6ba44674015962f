#!/usr/bin/env python3
# Testbench runs of revision A1

import argparse
import json
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="A1 design description")
parser.add_argument("--config", required=True, help="A0 sign-off configuration, for its extra benches")
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--runs", choices=["all", "cases"], default="all")
parser.add_argument("cases", nargs="*", help="A1 cases, each run on its own")
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]
runs = []

# list the description's own runs, then the extra benches on the patched copy
if args.runs == "all":
    for plusargs in bench["plusargs"]:
        runs.append((bench["top"], bench["files"], plusargs))
    with open(args.config, "rb") as config:
        for extra in tomllib.load(config).get("extra_bench", []):
            files = [f"{args.source}/{name}" for name in extra["files"]]
            for plusargs in extra["plusargs"]:
                runs.append((extra["top"], files, plusargs))

# add every A1 case on its own
for case in args.cases:
    runs.append((bench["top"], bench["files"], f"+test=a1 +case={case}"))

for top, files, plusargs in runs:
    print(f"{top}\t{' '.join(files)}\t{plusargs}")
