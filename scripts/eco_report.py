#!/usr/bin/env python3
"""Write the report of a metal-only change for the mask shop and for the next change: the changed bits, the nets
rerouted, the spares used with their islands and places, the masks that changed, the spares left, and how the
abstract compares with the base's."""

import argparse
import collections
import filecmp
import re
import sys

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
lef_same = filecmp.cmp(args.base_lef, args.lef, shallow=False)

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
out.append("  " + ("the LEF is identical to the base's" if lef_same else
                   "the LEF differs from the base's: see the difference of the two files"))
with open(args.output, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"eco_report: {len(table)} bits, {len(touched)} nets, {len(used)} spares used, masks {changed.group(1)}, "
      f"LEF {'identical' if lef_same else 'different'}; written to {args.output}")
