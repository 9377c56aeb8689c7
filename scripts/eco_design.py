#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import os

parser = argparse.ArgumentParser(description="Write the design description of the patched copy, with its files and "
                                 "include folders taken from the copy where it holds them")
parser.add_argument("source", help="design description of the patched copy")
parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
parser.add_argument("output", help="design description to write")
parser.add_argument("--test", nargs=2, metavar=("RUN", "NAME"),
                    help="add the bench's test NAME to the run RUN (its plusargs), which the bench runs after a reset;"
                    " sign-off allows twelve runs, which the description already has")
args = parser.parse_args()

design = json.load(open(args.source))


def relocate(name):
    local = os.path.join(args.copy, name)
    return local if os.path.exists(local) else name


# Point every file list and include folder into the copy
design["files"] = [relocate(name) for name in design["files"]]
design["bench"]["files"] = [relocate(name) for name in design["bench"]["files"]]
design["model"] = relocate(design["model"])
for part in (design, design["bench"]):
    if part.get("inc"):
        part["inc"] = [relocate(name) for name in part["inc"]]

# Add the test of the patched bench to a run at the same period
runs = design["bench"]["plusargs"]
if args.test:
    run, name = args.test
    if run not in runs:
        raise SystemExit(f"eco_design: no bench run {run}")
    words = run.split()
    tests = [word for word in words if word.startswith("+test=")]
    if len(tests) != 1:
        raise SystemExit(f"eco_design: run {run} names no single +test=")
    runs[runs.index(run)] = " ".join(f"{word},{name}" if word == tests[0] else word for word in words)

with open(args.output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"eco_design: wrote {args.output} from {args.source} with {len(design['bench']['plusargs'])} bench runs")
