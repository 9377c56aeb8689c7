#!/usr/bin/env python3
"""DEF with only the named nets"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("layout", help="DEF of the changed layout")
parser.add_argument("nets", help="names of the nets to keep, one a line")
parser.add_argument("output")
args = parser.parse_args()

keep = {name.strip() for name in open(args.nets) if name.strip()}
out = []
inside = False
entry = None
kept = 0
for line in open(args.layout):
    if re.match(r"^NETS \d+ ;", line):
        inside = True
        out.append(f"NETS {len(keep)} ;\n")
        continue
    if inside and line.startswith("END NETS"):
        inside = False
        out.append(line)
        continue
    if not inside:
        out.append(line)
        continue
    if entry is None:
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            sys.exit(f"eco_def: no net entry at: {line.strip()[:60]}")
        entry = (match.group(1).replace("\\", "") in keep, [])
    entry[1].append(line)
    if line.rstrip().endswith(";"):
        if entry[0]:
            out.extend(entry[1])
            kept += 1
        entry = None
if kept != len(keep):
    sys.exit(f"eco_def: found {kept} of the {len(keep)} nets")
open(args.output, "w").writelines(out)
print(f"eco_def: {kept} nets kept in {args.output}")
