#!/usr/bin/env python3
"""Report of a metal-only change"""

import argparse
import collections
import filecmp
import re
import sys

# Read the arguments
# The report serves the mask shop and the next change: changed bits, nets rerouted, spares used with their islands
# and places, masks changed, spares left, and the abstract against the base's.
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--table", required=True, help="bit table of the change")
parser.add_argument("--touched", required=True, help="nets that the change touched, one a line")
parser.add_argument("--used", required=True, help="spare cells that the change used (TSV)")
parser.add_argument("--masks", required=True, help="report of the mask comparison")
parser.add_argument("--def", dest="layout", required=True, help="final DEF of the changed layout")
parser.add_argument("--base-lef", required=True, help="abstract of the base layout")
parser.add_argument("--lef", required=True, help="abstract of the changed layout")
parser.add_argument("--title", required=True, help="first line of the report")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco_report: {message}")


def read_tsv(path):
    rows = []
    columns = None
    for line in open(path):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        if len(fields) != len(columns):
            fail(f"{path}: row '{line}' does not fit the columns")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


table = read_tsv(args.table)
used = read_tsv(args.used)
touched = [name.strip() for name in open(args.touched) if name.strip()]
if not touched:
    fail("no touched nets")

masks_text = open(args.masks).read()
changed = re.search(r"^Changed masks: (.*)$", masks_text, re.M)
verdict = re.search(r"^(PASS|FAIL) masks: .*$", masks_text, re.M)
if not changed or not verdict:
    fail(f"{args.masks} gives no changed masks or no verdict")
if verdict.group(1) != "PASS":
    fail(f"the mask comparison failed: {verdict.group(0)}")

# Spares of the changed layout by master, and the wiring of each touched net by layer
spares = collections.Counter()
islands = set()
layers = {}
section = None
current = None
for line in open(args.layout):
    if line.startswith("COMPONENTS "):
        section = "components"
    elif line.startswith("NETS "):
        section = "nets"
    elif line.startswith("END "):
        section = None
    elif section == "components":
        match = re.match(r"\s*- (spare_(\d{3})_\w+) (\S+)", line)
        if match:
            spares[match.group(3)] += 1
            islands.add(match.group(2))
    elif section == "nets":
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1).replace("\\", "")
            layers[current] = set()
        if current is not None:
            layers[current].update(re.findall(r"(?:ROUTED|NEW) (M\d)\b", line))
            if line.rstrip().endswith(";"):
                current = None
if not spares:
    fail(f"{args.layout} holds no spare cells")
missing = [name for name in touched if name not in layers]
if missing:
    fail(f"touched nets not in the layout: {', '.join(missing)}")

used_masters = collections.Counter(row["master"] for row in used)


def lef_parts(path):
    """The LEF's lines outside its PIN blocks, and its PIN blocks by name."""
    rest, pins, block, name = [], {}, None, None
    for line in open(path):
        match = re.match(r"\s*PIN (\S+)", line)
        if block is None and match:
            block, name = [line], match.group(1)
        elif block is not None:
            block.append(line)
            if re.match(rf"\s*END {re.escape(name)}\s*$", line):
                pins[name] = "".join(block)
                block = None
        else:
            rest.append(line)
    if block is not None:
        fail(f"{path}: PIN {name} is not closed")
    return rest, pins


if filecmp.cmp(args.base_lef, args.lef, shallow=False):
    lef_text = "the LEF is identical to the base's"
else:
    base_rest, base_pins = lef_parts(args.base_lef)
    rest, pins = lef_parts(args.lef)
    if base_rest == rest and base_pins == pins:
        lef_text = (f"the LEF holds the same pins, shapes and obstructions as the base's; only the order of its "
                    f"{len(pins)} PIN blocks differs (the supply pins {', '.join(n for n in pins if n in ('VDD', 'VSS'))} "
                    f"come first, where the base lists them last)" if list(pins)[:2] == ["VDD", "VSS"] else
                    f"the LEF holds the same pins, shapes and obstructions as the base's in another order")
    else:
        fail(f"the LEF differs from the base's beyond the order of its pins: compare {args.base_lef} and {args.lef}")

out = [args.title, ""]
out.append(f"Changed bits ({len(table)}), from {args.table}")
out.append(f"  {'kind':8} {'bit':16} {'old':>3} {'new':>3}  {'leaves':28} takes")
for row in table:
    takes = row["takes"] if row["takes"] != "spare" else f"spare gates: {row['via']}"
    out.append(f"  {row['kind']:8} {row['bit']:16} {row['old']:>3} {row['new']:>3}  {row['leaves']:28} {takes}")
out.append("")
out.append(f"Nets rerouted whole ({len(touched)}), with the metal layers of their new wiring")
for name in touched:
    out.append(f"  {name:36} {' '.join(sorted(layers[name])) or 'no wiring (one pin)'}")
out.append("")
out.append(f"Spare cells used ({len(used)})")
for row in used:
    out.append(f"  {row['instance']:20} {row['master']:22} island {row['island']}, at ({row['x']}, {row['y']}) um,"
               f" for {row['bit']}")
out.append("")
out.append("Masks that changed")
out.append(f"  {changed.group(1)}")
out.append(f"  {verdict.group(0)}")
out.append("")
out.append(f"Spare cells left, by master, in {len(islands)} islands")
for master in sorted(spares):
    out.append(f"  {master:24} {spares[master] - used_masters[master]:5} of {spares[master]}")
out.append(f"  {'total':24} {sum(spares.values()) - len(used):5} of {sum(spares.values())}")
out.append("")
out.append("Abstract")
out.append("  " + lef_text)
with open(args.output, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"eco_report: {len(table)} bits, {len(touched)} nets, {len(used)} spares used, masks {changed.group(1)}, "
      f"{lef_text}; written to {args.output}")
