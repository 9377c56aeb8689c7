#!/usr/bin/env python3
# Static drop peaks and tile map

import argparse
import bisect
import collections
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("voltages", nargs="+", help="NET.voltage.csv of the sign-off command's drop analysis, one a rail")
parser.add_argument("--name", required=True, help="configuration, for the output names")
parser.add_argument("--output-dir", required=True)
parser.add_argument("--instances", help="power/instances.tsv of the same run")
parser.add_argument("--def", dest="layout", help="DEF that the drop analysis read")
parser.add_argument("--lef", action="append", default=[], help="LEF with sizes of masters in the DEF, once a file")
parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
parser.add_argument("--ground", default="VSS", help="ground nets, comma-separated, whose drop is their rise above 0 V")
parser.add_argument("--peaks", type=int, default=10, help="peaks listed per rail")
parser.add_argument("--separation", type=float, default=6.0, help="least distance between two peaks in um")
parser.add_argument("--radius", type=float, default=3.0, help="reach of the instance list around a peak in um")
parser.add_argument("--listed", type=int, default=12, help="instances listed per peak")
parser.add_argument("--tile", type=float, default=8.0, help="edge of a map tile in um")
args = parser.parse_args()

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PHYSICAL = re.compile(r"(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit(f"drop_peaks: {message}")


if bool(args.instances) != bool(args.layout) or bool(args.layout) != bool(args.lef):
    fail("--instances, --def and --lef go together")


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(text, path, line_number, column):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {line_number}: {column} '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path} line {line_number}: {column} {text} is not a number")
    return value


# Read the pin voltages of one rail
def read_rail(path):
    print(f"drop_peaks: reading {path}", flush=True)
    pins = []
    nets = set()
    with open_input(path) as table:
        header = table.readline().rstrip("\n").split(",")
        if header != HEADER:
            fail(f"{path} line 1: header {','.join(header)}, expected {','.join(HEADER)}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != len(HEADER):
                fail(f"{path} line {line_number}: {len(fields)} columns, {len(HEADER)} expected")
            x = number(fields[3], path, line_number, "X location")
            y = number(fields[4], path, line_number, "Y location")
            volts = number(fields[5], path, line_number, "Voltage")
            nets.add(fields[1])
            pins.append((fields[0].replace("\\", ""), x, y, volts))
    if not pins:
        fail(f"{path} holds no pin")
    if len(nets) != 1:
        fail(f"{path} holds pins of {len(nets)} nets ({', '.join(sorted(nets))}), one expected")
    net = nets.pop()
    ground = net in args.ground.split(",")
    rail = [(volts if ground else args.supply - volts, x, y, name) for name, x, y, volts in pins]
    worst = max(rail)
    if worst[0] > args.supply or min(rail)[0] < -0.1 * args.supply:
        fail(f"{path}: drops from {1e3 * min(rail)[0]:.1f} to {1e3 * worst[0]:.1f} mV do not fit a "
             f"{'ground' if ground else f'{args.supply:g} V supply'} net")
    print(f"drop_peaks: {net}, {len(rail)} pins, worst {1e3 * worst[0]:.2f} mV", flush=True)
    return net, path, rail


# Read the power of each instance
def read_power(path):
    print(f"drop_peaks: reading {path}", flush=True)
    power = {}
    with open_input(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path} line 1: header {' '.join(header)} has no instance, cell and total_w")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {line_number}: {len(fields)} columns, {len(header)} expected")
            power[fields[0]] = number(fields[-1], path, line_number, "total_w")
    if not power:
        fail(f"{path} holds no instance")
    print(f"drop_peaks: {len(power)} instances with power", flush=True)
    return power


# Read the masters' sizes
def read_sizes(paths):
    sizes = {}
    for path in paths:
        print(f"drop_peaks: reading {path}", flush=True)
        master = None
        with open_input(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    if not sizes:
        fail(f"no MACRO with a SIZE in {' '.join(paths)}")
    return sizes


# Read the die, the rows and the placed instances of the DEF
def read_layout(path, sizes):
    print(f"drop_peaks: reading {path}", flush=True)
    units = None
    die = None
    rows = collections.defaultdict(list)
    cells = []
    placement = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    halo = re.compile(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)")
    with open_input(path) as layout:
        inside = False
        statement = ""
        for line in layout:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"] and units:
                    die = (float(words[6]) / units, float(words[7]) / units)
                elif words[:1] == ["ROW"] and units:
                    start = float(words[3]) / units
                    end = start + int(words[7]) * float(words[11]) / units
                    rows[round(float(words[4]) / units, 3)].append((start, end))
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            found = placement.match(statement.strip())
            statement = ""
            if not found:
                continue
            name, master, x, y, orient = found.groups()
            if master not in sizes:
                fail(f"{path}: no LEF gives the size of {master} ({name})")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            margin = halo.search(found.string)
            cells.append((y0, x0, x0 + width, y0 + height, name.replace("\\", ""), master,
                          float(margin.group(1)) / units if margin else 0.0))
    if not units or not die or not rows:
        fail(f"{path} has no UNITS, DIEAREA or ROW")
    if not cells:
        fail(f"{path} places no instance")
    cells.sort()
    print(f"drop_peaks: {len(cells)} placed instances, {len(rows)} rows", flush=True)
    return die, rows, cells


rails = [read_rail(path) for path in args.voltages]
if len({net for net, _, _ in rails}) != len(rails):
    fail("two voltage files hold the same net")
power = read_power(args.instances) if args.instances else None
sizes = read_sizes(args.lef) if args.lef else None
layout = read_layout(args.layout, sizes) if args.layout else None

# Check that the inputs describe the same layout
if layout:
    die, rows, cells = layout
    placed = {cell[4]: cell for cell in cells}
    # Keep the macros apart, so that the search by row height can pass over them
    blocks = [cell for cell in cells if cell[3] - cell[0] > 2.0]
    standard = [cell for cell in cells if cell[3] - cell[0] <= 2.0]
    tall = max(cell[3] - cell[0] for cell in standard)
    origins = [cell[0] for cell in standard]
    only_layout = placed.keys() - power.keys()
    only_power = power.keys() - placed.keys()
    if only_layout or only_power:
        fail(f"{args.layout} and {args.instances} list different instances: {len(only_layout)} only in the DEF, "
             f"{len(only_power)} only in the power table (first {sorted(only_layout or only_power)[0]})")
    for net, path, rail in rails:
        missing = [name for _, _, _, name in rail if name not in placed]
        if missing:
            fail(f"{path}: {len(missing)} pins of instances that {args.layout} does not place (first {missing[0]})")
else:
    die = (max(pin[1] for _, _, rail in rails for pin in rail), max(pin[2] for _, _, rail in rails for pin in rail))


# Give a drop in mV and in % of the supply
def mv(drop):
    return 1e3 * drop


def pct(drop):
    return 100 * drop / args.supply


# List the instances whose box lies within the radius of a point
def nearby(x, y):
    found = []
    low = bisect.bisect_left(origins, y - args.radius - tall)
    high = bisect.bisect_right(origins, y + args.radius)
    for cell in standard[low:high] + blocks:
        y0, x0, x1, y1 = cell[:4]
        distance = math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))
        if distance <= args.radius:
            found.append((distance, cell))
    return found


# Find the peaks of one rail, one rail line each
# A rail line is a y where the rail's pins sit, shared by the rows on either side of it.
def peaks_of(rail):
    lines = collections.defaultdict(list)
    for drop, x, y, name in rail:
        lines[round(y, 4)].append((x, drop, name))
    for pins in lines.values():
        pins.sort()
    heights = sorted(lines)
    steps = collections.Counter(round(high - low, 4) for low, high in zip(heights, heights[1:]))
    pitch = steps.most_common(1)[0][0] if steps else None
    # Take the pin of the most power among equal drops, because the pins of one rail node share a voltage
    weight = (lambda pin: (pin[1], power[pin[2]])) if power else (lambda pin: (pin[1], -pin[0]))
    worst = sorted(((max(pins, key=weight), y) for y, pins in lines.items()), key=lambda item: -item[0][1])
    peaks = []
    for (x, drop, name), y in worst:
        if any(math.hypot(x - peak["x"], y - peak["y"]) < args.separation for peak in peaks):
            continue
        neighbours = []
        for other in ((round(y + pitch, 4), round(y - pitch, 4)) if pitch else ()):
            if other not in lines:
                neighbours.append(None)
                continue
            pins = lines[other]
            start = bisect.bisect_left(pins, (x - args.radius,))
            near = [pin[1] for pin in pins[start:] if pin[0] <= x + args.radius]
            neighbours.append((other, max(near)) if near else None)
        above, below = neighbours or (None, None)
        peaks.append({"x": x, "y": y, "drop": drop, "name": name, "above": above, "below": below})
        if len(peaks) == args.peaks:
            break
    return peaks


# Give the y of the row that holds an instance, or - for a macro
def row_of(name):
    if not layout or round(placed[name][0], 3) not in rows:
        return "-"
    return f"{placed[name][0]:.3f}"


# Name the row piece under an instance, whose ends show where a macro halo or the core edge cuts the row
def piece_of(name):
    y0, x0, x1 = placed[name][:3]
    for start, end in rows.get(round(y0, 3), []):
        if start <= x0 and x1 <= end:
            return f", in the row at y {y0:.3f} from x {start:.3f} to {end:.3f}"
    return ""


# Write the peaks
os.makedirs(args.output_dir, exist_ok=True)
report_path = os.path.join(args.output_dir, f"drop_peaks_{args.name}.txt")
sources = ", ".join(path for _, path, _ in rails)
lines = [f"# Written by scripts/drop_peaks.py from {sources}"
         + (f", {args.instances}, {args.layout}" if layout else ""), ""]
for net, path, rail in rails:
    print(f"drop_peaks: finding the peaks of {net}", flush=True)
    peaks = peaks_of(rail)
    mean = sum(pin[0] for pin in rail) / len(rail)
    kind = "rise above 0 V" if net in args.ground.split(",") else f"drop below {args.supply:g} V"
    lines += [f"{net}: {kind}, worst {mv(peaks[0]['drop']):.2f} mV ({pct(peaks[0]['drop']):.3f}%), mean of pins "
              f"{mv(mean):.2f} mV, {len(rail)} pins", "",
              f"Peaks at least {args.separation:g} um apart, worst pin of each rail line; above and below give the "
              f"worst pin within {args.radius:g} um in x on the rail lines of {net} one pitch away", ""]
    lines.append(f"{'peak':>4} {'mV':>6} {'%':>6} {'x um':>8} {'y um':>8}  {'row y um':>9} {'above mV':>9} "
                 f"{'below mV':>9}  instance at the worst pin")
    for rank, peak in enumerate(peaks, 1):
        above = f"{mv(peak['above'][1]):.2f}" if peak["above"] else "-"
        below = f"{mv(peak['below'][1]):.2f}" if peak["below"] else "-"
        master = f" ({placed[peak['name']][5]})" if layout else ""
        lines.append(f"{rank:4d} {mv(peak['drop']):6.2f} {pct(peak['drop']):6.3f} {peak['x']:8.3f} {peak['y']:8.3f}  "
                     f"{row_of(peak['name']):>9} {above:>9} {below:>9}  {peak['name']}{master}")
    if layout:
        lines += ["", f"Instances within {args.radius:g} um of each {net} peak, by power"]
        for rank, peak in enumerate(peaks, 1):
            found = nearby(peak["x"], peak["y"])
            macros = [item for item in found if item[1][3] - item[1][0] > 2.0]
            active = sorted((item for item in found if item not in macros and not PHYSICAL.match(item[1][5])),
                            key=lambda item: (-power[item[1][4]], item[0]))
            total = sum(power[cell[4]] for _, cell in active)
            physical = len(found) - len(active) - len(macros)
            lines += ["", f"  peak {rank} at ({peak['x']:.3f}, {peak['y']:.3f}), {peak['name']}"
                          f"{piece_of(peak['name'])}",
                      f"  {len(active)} cells with {1e6 * total:.1f} uW, {physical} fill and tap cells"]
            for distance, cell in macros:
                y0, x0, x1, y1, name, master, margin = cell
                halo = f", halo {margin:g} um" if margin else ""
                lines.append(f"    macro {distance:5.2f} um  {master:24} {name} "
                             f"(box {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}{halo}, {1e6 * power[name]:.1f} uW)")
            for distance, cell in active[:args.listed]:
                y0, x0, x1, y1, name, master, _ = cell
                lines.append(f"    {1e6 * power[name]:9.2f} uW {distance:5.2f} um  {master:24} {name} "
                             f"(box {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f})")
            if len(active) > args.listed:
                rest = sum(power[cell[4]] for _, cell in active[args.listed:])
                lines.append(f"    {1e6 * rest:9.2f} uW in {len(active) - args.listed} more")
    lines.append("")
    print(f"drop_peaks: {net} peaks " + ", ".join(f"{mv(peak['drop']):.2f} mV at ({peak['x']:.2f}, {peak['y']:.2f})"
                                                  for peak in peaks[:3]), flush=True)

    # Write the tile map of the rail
    columns = math.ceil(die[0] / args.tile)
    tile_rows = math.ceil(die[1] / args.tile)
    tiles = {}
    for drop, x, y, _ in rail:
        key = (min(int(x // args.tile), columns - 1), min(int(y // args.tile), tile_rows - 1))
        if key not in tiles or drop > tiles[key]:
            tiles[key] = drop
    tile_path = os.path.join(args.output_dir, f"drop_tiles_{args.name}_{net}.tsv")
    with open(tile_path, "w") as out:
        out.write(f"# Written by scripts/drop_peaks.py from {path}\n")
        out.write(f"# Worst {net} drop in mV of each {args.tile:g} um tile, north up; a row starts with the tile's "
                  f"y origin, the header gives the x origins, - marks a tile without pins\n")
        out.write("y\\x\t" + "\t".join(f"{column * args.tile:g}" for column in range(columns)) + "\n")
        for row in reversed(range(tile_rows)):
            text = (f"{mv(tiles[column, row]):.2f}" if (column, row) in tiles else "-" for column in range(columns))
            out.write(f"{row * args.tile:g}\t" + "\t".join(text) + "\n")
    print(f"drop_peaks: wrote {tile_path}", flush=True)

with open(report_path, "w") as out:
    out.write("\n".join(lines))
print(f"drop_peaks: wrote {report_path}")
