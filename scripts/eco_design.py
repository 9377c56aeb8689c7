#!/usr/bin/env python3
"""Write the design description of the patched copy, with its files taken from the copy where it holds them."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design description of the patched copy")
parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
parser.add_argument("output", help="design description to write")
args = parser.parse_args()

design = json.load(open(args.source))


def relocate(name):
    local = os.path.join(args.copy, name)
    return local if os.path.exists(local) else name


# Point every file list into the copy
design["files"] = [relocate(name) for name in design["files"]]
design["bench"]["files"] = [relocate(name) for name in design["bench"]["files"]]
design["model"] = relocate(design["model"])
with open(args.output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"eco_design: wrote {args.output} from {args.source}")
