#!/usr/bin/env python3
# Splice of the routed nets

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Replace each touched net's entry of the patched DEF by its entry of "
                                 "the scratch DEF, which must connect the same pins")
parser.add_argument("patched", help="DEF of the patched layout, touched nets without wiring")
parser.add_argument("scratch", help="DEF of the scratch session, touched nets routed")
parser.add_argument("touched", help="names of the touched nets, one a line")
parser.add_argument("output", help="DEF to write")
args = parser.parse_args()


def fail(message):
    sys.exit(f"splice_def: {message}")


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            if name is not None:
                fail(f"entry of net {name} is not closed")
            return entries
        if not inside:
            continue
        if name is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                fail(f"line {number + 1} starts no net entry: {line.strip()[:60]}")
            name = match.group(1)
            start = number
        if line.rstrip().endswith(";"):
            entries[name] = (start, number)
            name = None
    fail("no NETS section")


def pins(lines):
    return sorted(re.findall(r"\( (\S+ \S+) \)", " ".join(lines).split(" + ")[0]))


# Read both DEFs and the touched nets
patched = open(args.patched).read().splitlines(keepends=True)
scratch = open(args.scratch).read().splitlines(keepends=True)
touched = [name.strip() for name in open(args.touched) if name.strip()]
if not touched:
    fail("no touched nets")

patched_entries = net_entries(patched)
scratch_entries = net_entries(scratch)

# DEF escapes brackets in names; the list holds the names as the database gives them
def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


# Pair the entries of each touched net
replacements = {}
for name in touched:
    key = name if name in patched_entries else def_name(name)
    if key not in patched_entries:
        fail(f"touched net {name} is not in the patched DEF")
    if key not in scratch_entries:
        fail(f"touched net {name} is not among the scratch DEF's regular nets")
    start, end = patched_entries[key]
    new_start, new_end = scratch_entries[key]
    old_lines = patched[start:end + 1]
    new_lines = scratch[new_start:new_end + 1]
    if pins(old_lines) != pins(new_lines):
        fail(f"net {name} connects other pins in the scratch DEF")
    if any("ROUTED" in line for line in old_lines):
        fail(f"touched net {name} has wiring in the patched DEF")
    replacements[start] = (end, new_lines)

# Write the patched DEF with the routed entries, every other line as it is
out = []
number = 0
while number < len(patched):
    if number in replacements:
        end, new_lines = replacements[number]
        out.extend(new_lines)
        number = end + 1
    else:
        out.append(patched[number])
        number += 1
with open(args.output, "w") as handle:
    handle.writelines(out)
routed = sum(1 for end, new_lines in replacements.values() if any("ROUTED" in line for line in new_lines))
print(f"splice_def: {len(replacements)} nets spliced, {routed} of them with wiring, written to {args.output}")
