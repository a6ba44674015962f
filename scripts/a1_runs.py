#!/usr/bin/env python3
# Testbench runs of revision A1

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="A1 design description")
parser.add_argument("--runs", choices=["all", "cases"], default="all")
parser.add_argument("cases", nargs="*", help="A1 cases, each run on its own")
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]
runs = []

# list the description's own runs
if args.runs == "all":
    for plusargs in bench["plusargs"]:
        runs.append((bench["top"], bench["files"], plusargs))

# add every A1 case on its own
for case in args.cases:
    runs.append((bench["top"], bench["files"], f"+test=a1 +case={case}"))

for top, files, plusargs in runs:
    print(f"{top}\t{' '.join(files)}\t{plusargs}")
