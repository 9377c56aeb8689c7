#!/usr/bin/env python3
# Power by cell class and unit

import argparse
import collections
import json
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("inputs", nargs="+", metavar="INPUT",
                    help="sign-off configuration folder (power/instances.tsv and report.json) or an instances.tsv")
parser.add_argument("--output-dir", required=True)
parser.add_argument("--macro", action="append", help="macro master, once a master")
args = parser.parse_args()
macros = args.macro or ["fakeram7_128x64", "fakeram7_64x28"]

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VT = r"_ASAP7_75t_(R|L|SL)"
CLASSES = ["macros", "flip-flops", "clock tree buffers", "clock gates", "hold buffers", "other logic", "spares",
           "fill, tap and tie"]
REQUIRED = ["macros", "flip-flops", "clock tree buffers", "clock gates"]
TOP = "(top)"

# Class rules, first match wins
# Spares come first, so that the flops of the spare islands are not counted with the design's flip-flops.
name_rules = [
    ("spares", re.compile(r"spare_\d+_\w+$"), "top-level instance spare_NNN_* (spare islands)"),
]
master_rules = [
    ("fill, tap and tie", re.compile(r"(FILLER|FILLERxp5|TAPCELL|TIEHIx1|TIELOx1|DECAPx\d+)" + VT + "$"),
     "masters FILLER, FILLERxp5, TAPCELL, TIEHIx1, TIELOx1, DECAPx*"),
    ("macros", re.compile("(" + "|".join(re.escape(macro) for macro in macros) + ")$"),
     "masters " + ", ".join(macros)),
    ("flip-flops", re.compile(r"(SDFHx[1-4]|SDFLx[1-4]|DFFHQNx[1-3]|DFFLQNx[1-3]|DFFHQx4|DFFLQx4|DFFASRHQNx1|"
                              r"ASYNC_DFFHx2)" + VT + "$"),
     "masters SDFHx1-4, SDFLx1-4, DFFHQNx1-3, DFFLQNx1-3, DFFHQx4, DFFLQx4, DFFASRHQNx1, ASYNC_DFFHx2"),
    ("clock gates", re.compile(r"ICGx\d+(DC)?" + VT + "$"), "masters ICGx*, ICGx*DC"),
]
leaf_rules = [
    ("clock tree buffers", re.compile(r"clkbuf_\w+$"), "instance clkbuf_* of the tree builder"),
    ("hold buffers", re.compile(r"hold\d+$"), "instance holdN of the hold repair, at any level"),
]

# Clock cells that fall under other logic, shown on their own for the clock gating work
clock_extras = [
    ("macro clock buffers", re.compile(r"_clock_buffer$")),
    ("clock balance buffers", re.compile(r"^[a-z_]+_delay\d*$")),
    ("test clock muxes", re.compile(r"^u_\w+_clock_mux[/.]")),
]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


# Sort an instance into its class
def classify(name, master):
    for label, pattern, _ in name_rules:
        if pattern.match(name):
            return label
    for label, pattern, _ in master_rules:
        if pattern.match(master):
            return label
    leaf = name.rsplit("/", 1)[-1]
    for label, pattern, _ in leaf_rules:
        if pattern.match(leaf):
            return label
    return "other logic"


# Parse a power figure of the table
# Internal power may be slightly negative, as a cell's tables give it for an input that switches without its
# output, so only the other columns must not be.
def number(text, path, line_number, column):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {line_number}: {column} '{text}' is not a number")
    if not math.isfinite(value) or (value < 0 and column != "internal_w"):
        fail(f"{path} line {line_number}: {column} {text} is not a power")
    return value


# Read one instance table
def read_table(path):
    print(f"power_breakdown: reading {path}", flush=True)
    try:
        table = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = []
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} line 1: header {' '.join(header)}, expected {' '.join(COLUMNS)}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {line_number}: {len(fields)} columns, {len(COLUMNS)} expected")
            internal, switching, leakage, total = (number(fields[index], path, line_number, COLUMNS[index])
                                                   for index in range(2, 6))
            # Check the total against its parts, to catch a table of another format
            if abs(total - internal - switching - leakage) > 1e-6 * total + 1e-15:
                fail(f"{path} line {line_number}: total_w {fields[5]} is not the sum of its parts")
            rows.append((fields[0], fields[1], total))
    if not rows:
        fail(f"{path} holds no instance")
    print(f"power_breakdown: {len(rows)} instances", flush=True)
    return rows


# Take the unit from the hierarchy prefix, or from the clock net in a tree buffer's name
# Synthesis flattened the small top-level units, whose cells keep the unit as a dotted prefix (u_hreset_sync.u_first).
def unit_finder(rows):
    prefix = re.compile(r"(u_\w+?)[/.]")
    units = sorted({found.group(1) for found in (prefix.match(name) for name, _, _ in rows) if found})
    tree_net = re.compile(r"clkbuf_(?:leaf_)?\d+_(.+)$")

    def unit_of(name):
        found = prefix.match(name)
        if found:
            return found.group(1)
        found = tree_net.match(name)
        if found:
            for unit in units:
                if found.group(1).startswith(unit + "__"):
                    return unit
        return TOP
    return units + [TOP], unit_of


# Name the grade from the dfi_clk period
# DFI runs at 1:4 to the DRAM clock, so a dfi_clk cycle carries eight transfers.
def grade_of(report):
    period = report.get("figures", {}).get("period_dfi_clk_ns")
    return f"DDR5-{round(8000 / period / 100) * 100}" if period else None


# Read the sign-off's figures of the same run
def read_report(path):
    print(f"power_breakdown: reading {path}", flush=True)
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    missing = [key for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                               "macro_power_mw") if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return report


# Sum one configuration
def breakdown(path):
    if os.path.isdir(path):
        name = os.path.basename(os.path.normpath(path))
        table_path = os.path.join(path, "power", "instances.tsv")
        report_path = os.path.join(path, "report.json")
    else:
        name = os.path.basename(path).split(".")[0]
        table_path = path
        report_path = None
    rows = read_table(table_path)
    report = read_report(report_path) if report_path else None
    units, unit_of = unit_finder(rows)

    cells = collections.defaultdict(lambda: [0, 0.0])
    masters = collections.defaultdict(lambda: [0, 0.0])
    extras = collections.defaultdict(lambda: [0, 0.0])
    for instance, master, watts in rows:
        label = classify(instance, master)
        for key in ((label, unit_of(instance)), (label, "all"), ("all", unit_of(instance)), ("all", "all")):
            cells[key][0] += 1
            cells[key][1] += watts * 1e3
        masters[label, master][0] += 1
        masters[label, master][1] += watts * 1e3
        if label == "other logic":
            for extra, pattern in clock_extras:
                if pattern.search(instance):
                    extras[extra, master][0] += 1
                    extras[extra, master][1] += watts * 1e3
                    break

    empty = [label for label in REQUIRED if (label, "all") not in cells]
    if empty:
        fail(f"{table_path}: no instance of class {', '.join(empty)}")
    total = cells["all", "all"][1]
    if total <= 0:
        fail(f"{table_path}: total power is zero")

    # Check the table against the sign-off's own sum of its parts
    if report:
        figures = report["figures"]
        parts = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
        if abs(parts - total) > 1e-3 * parts:
            fail(f"{table_path} sums to {total:.3f} mW, {report_path} to {parts:.3f} mW: not the same run")
    print(f"power_breakdown: {name} {total:.3f} mW in {len(CLASSES)} classes and {len(units)} units", flush=True)
    return {"name": name, "table": table_path, "report": report, "units": units,
            "cells": cells, "masters": masters, "extras": extras, "total": total,
            "grade": grade_of(report) if report else None}


results = [breakdown(path) for path in args.inputs]
names = [result["name"] for result in results]
if len(set(names)) != len(names):
    fail(f"two inputs share the name {', '.join(sorted({n for n in names if names.count(n) > 1}))}")
os.makedirs(args.output_dir, exist_ok=True)


def title(result):
    return f"{result['name']} ({result['grade']})" if result["grade"] else result["name"]


def share(milliwatts, total):
    return 100 * milliwatts / total


# Write one table per configuration
for result in results:
    path = os.path.join(args.output_dir, f"power_{result['name']}.tsv")
    cells, total = result["cells"], result["total"]
    with open(path, "w") as out:
        out.write(f"# Written by scripts/power_breakdown.py from {result['table']}\n")
        out.write("class\tunit\tcount\tmw\tshare_pct\n")
        for label in CLASSES + ["all"]:
            for unit in ["all"] + result["units"]:
                if (label, unit) in cells:
                    count, milliwatts = cells[label, unit]
                    out.write(f"{label}\t{unit}\t{count}\t{milliwatts:.4f}\t{share(milliwatts, total):.2f}\n")
    print(f"power_breakdown: wrote {path}", flush=True)

# Write the combined report
lines = [f"# Written by scripts/power_breakdown.py from {', '.join(result['table'] for result in results)}", ""]

lines += ["Power by cell class (mW, share of the instance table, instances)", ""]
lines.append(f"{'class':20}" + "".join(f"{title(result):>32}" for result in results))
lines.append(f"{'':20}" + f"{'mW':>12}{'share':>10}{'count':>10}" * len(results))
for label in CLASSES + ["all"]:
    row = f"{'total' if label == 'all' else label:20}"
    for result in results:
        count, milliwatts = result["cells"].get((label, "all"), (0, 0.0))
        row += f"{milliwatts:12.3f}{share(milliwatts, result['total']):9.1f}%{count:10d}"
    lines.append(row)

reported = [result for result in results if result["report"]]
if reported:
    lines += ["", "Sign-off figures (report.json, mW)", ""]
    lines.append(f"{'figure':32}" + "".join(f"{title(result):>22}" for result in reported))
    for key in ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw"):
        lines.append(f"{key:32}" + "".join(f"{result['report']['figures'].get(key, float('nan')):22.3f}"
                                           for result in reported))
    lines.append(f"{'total above the table':32}" + "".join(
        f"{result['report']['figures']['power_mw'] - result['total']:22.3f}" for result in reported))
    lines.append(f"{'macros above the table':32}" + "".join(
        f"{result['report']['figures']['macro_power_mw'] - result['cells']['macros', 'all'][1]:22.3f}"
        for result in reported))
    if all(abs(result["report"]["figures"]["power_mw"] - result["report"]["figures"]["macro_power_mw"]
               - result["total"] + result["cells"]["macros", "all"][1]) < 0.01 for result in reported):
        lines += ["", "The sign-off total adds the power per macro of the sign-off configuration (power.macro_mw) to",
                  "the macros' Liberty power, and instances.tsv holds the Liberty power alone. The whole",
                  "difference lies in the macros."]
    else:
        lines += ["", "The sign-off total and the table differ outside the macros as well."]

for result in results:
    units = result["units"]
    lines += ["", f"Power by unit and class, {title(result)} (mW)", ""]
    short = ["macros", "flops", "tree", "gates", "hold", "other", "spares", "fill"]
    lines.append(f"{'unit':18}" + "".join(f"{label:>9}" for label in short) + f"{'total':>10}{'share':>8}{'count':>8}")
    for unit in units:
        row = f"{unit:18}"
        for label in CLASSES:
            row += f"{result['cells'].get((label, unit), (0, 0.0))[1]:9.3f}"
        count, milliwatts = result["cells"]["all", unit]
        lines.append(row + f"{milliwatts:10.3f}{share(milliwatts, result['total']):7.1f}%{count:8d}")

lines += ["", "Class rules, in order; an instance that no rule names is other logic", ""]
for label, _, text in name_rules + master_rules + leaf_rules:
    lines.append(f"  {label:20}{text}")
lines += ["", "Units are the hierarchy prefix of the instance name. A tree buffer at the top level takes the unit",
          f"whose clock net its name carries (clkbuf_leaf_2_u_subch_b__07674_); other top-level cells are {TOP}."]

lines += ["", "Masters of each class but other logic (instances, mW)", ""]
for label in CLASSES:
    if label == "other logic":
        continue
    lines.append(f"  {label}")
    found = sorted({master for result in results for (kind, master) in result["masters"] if kind == label})
    for master in found:
        row = f"    {master:28}"
        for result in results:
            count, milliwatts = result["masters"].get((label, master), (0, 0.0))
            row += f"{count:8d}{milliwatts:11.4f}"
        lines.append(row)

lines += ["", "Other logic by master (instances, mW), largest first", ""]
found = {master for result in results for (kind, master) in result["masters"] if kind == "other logic"}
first = results[0]["masters"]
for master in sorted(found, key=lambda master: -first.get(("other logic", master), (0, 0.0))[1]):
    row = f"  {master:28}"
    for result in results:
        count, milliwatts = result["masters"].get(("other logic", master), (0, 0.0))
        row += f"{count:8d}{milliwatts:11.4f}"
    lines.append(row)

lines += ["", "Clock cells within other logic (instances, mW)", ""]
for extra, pattern in clock_extras:
    masters = sorted({master for result in results for (kind, master) in result["extras"] if kind == extra})
    for master in masters:
        row = f"  {extra:24}{master:24}"
        for result in results:
            count, milliwatts = result["extras"].get((extra, master), (0, 0.0))
            row += f"{count:8d}{milliwatts:11.4f}"
        lines.append(row)

path = os.path.join(args.output_dir, "power_breakdown.txt")
with open(path, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"power_breakdown: wrote {path}")
