#!/usr/bin/env python3
"""DEF of the spare islands"""

import re
import sys

source, target = sys.argv[1:]
kept = re.compile(r"^\s*- (spare_\S+|u_csr/u_revision_\d/u_tie_\S+) |^\s*- \S+ fakeram")
lines = []
section = None
components = []
with open(source) as layout:
    for line in layout:
        if re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) ", line):
            section = line.split()[0]
            if section in ("NETS", "SPECIALNETS", "PINS"):
                lines.append(f"{section} 0 ;\n")
            continue
        if section and line.startswith(f"END {section}"):
            if section == "COMPONENTS":
                lines.append(f"COMPONENTS {len(components)} ;\n")
                lines.extend(components)
            lines.append(line)
            section = None
            continue
        if section == "COMPONENTS":
            if kept.match(line):
                components.append(line if line.rstrip().endswith(";") else line.rstrip() + " ;\n")
            continue
        if section:
            continue
        lines.append(line)

spares = sum(1 for line in components if " spare_" in line)
if not spares:
    sys.exit(f"FAIL {source} holds no spare cell")
with open(target, "w") as out:
    out.writelines(lines)
print(f"{target}: {len(components)} components, {spares} of them spare cells")
