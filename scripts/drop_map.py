#!/usr/bin/env python3
"""Static drop map of one supply net"""

import argparse
import csv
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv of the sign-off command's drop analysis")
parser.add_argument("output", help="PNG file to write")
parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
parser.add_argument("--ground", action="store_true", help="the net is a ground net, whose drop is its rise")
parser.add_argument("--bin-um", type=float, default=2.0, help="edge of a map cell in um")
parser.add_argument("--scale-pct", type=float, default=2.0, help="drop shown at full colour, in % of the supply")
parser.add_argument("--width-um", type=float, required=True)
parser.add_argument("--height-um", type=float, required=True)
args = parser.parse_args()

# Read the worst drop of each map cell
columns = int(args.width_um / args.bin_um) + 1
rows = int(args.height_um / args.bin_um) + 1
worst = [[None] * columns for _ in range(rows)]
pins = 0
with open(args.voltages) as table:
    for record in csv.DictReader(table):
        volts = float(record["Voltage"])
        drop = volts if args.ground else args.supply - volts
        column = int(float(record["X location"]) / args.bin_um)
        row = int(float(record["Y location"]) / args.bin_um)
        if not (0 <= column < columns and 0 <= row < rows):
            raise SystemExit(f"drop_map: pin at {record['X location']}, {record['Y location']} lies outside the map")
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
        pins += 1
if not pins:
    raise SystemExit(f"drop_map: {args.voltages} holds no pin")


# Colour a drop from blue through green and yellow to red at the scale's end
def colour(drop):
    if drop is None:
        return (255, 255, 255)
    share = max(0.0, min(1.0, 100.0 * drop / args.supply / args.scale_pct))
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Write the map, north up, four pixels a cell
scale = 4
lines = []
for row in reversed(range(rows)):
    pixels = b"".join(bytes(colour(worst[row][column])) * scale for column in range(columns))
    lines.extend([b"\x00" + pixels] * scale)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.output, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    image.write(chunk(b"IEND", b""))

# Report the worst cells and the worst drop of each quarter of the die
cells = sorted(((drop, row, column) for row, line in enumerate(worst) for column, drop in enumerate(line)
                if drop is not None), reverse=True)
print(f"drop_map: {pins} pins in {len(cells)} cells of {args.bin_um:g} um, full colour at {args.scale_pct:g}%")
for drop, row, column in cells[:5]:
    print(f"  {100 * drop / args.supply:.3f}% ({1000 * drop:.2f} mV) at x {column * args.bin_um:.0f} to "
          f"{(column + 1) * args.bin_um:.0f} um, y {row * args.bin_um:.0f} to {(row + 1) * args.bin_um:.0f} um")
for name, x_range, y_range in (("north-west", (0, 0.5), (0.5, 1)), ("north-east", (0.5, 1), (0.5, 1)),
                               ("south-west", (0, 0.5), (0, 0.5)), ("south-east", (0.5, 1), (0, 0.5))):
    quarter = [drop for drop, row, column in cells
               if x_range[0] <= column / columns < x_range[1] and y_range[0] <= row / rows < y_range[1]]
    print(f"  {name:10} worst {100 * max(quarter) / args.supply:.3f}%, mean of cells "
          f"{100 * sum(quarter) / len(quarter) / args.supply:.3f}%")
print(f"drop_map: wrote {args.output}")
