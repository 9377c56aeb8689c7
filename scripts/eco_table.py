#!/usr/bin/env python3
"""Bit table of a metal-only change"""

# The D pin of a configuration register takes an AND2 of the hclk reset and its hwdata bit (reset value 0) or an OR2
# of that bit and the active-high reset r (reset value 1). A flip moves the pin to the other gate's net of the same
# hwdata bit. Where the netlist has no such net, the row names spare gates: a NOR2 of the old D net and r, and an
# inverter behind it. Each revision bit's row names the tie that its loads move to.

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="final netlist of the base layout")
parser.add_argument("output", help="table to write (tab-separated)")
parser.add_argument("--field", action="append", required=True, metavar="NAME:WIDTH:OLD:NEW",
                    help="register of the register block, its width and its old and new reset value")
parser.add_argument("--revision", required=True, metavar="OLD:NEW", help="revision byte, old and new, in hex")
parser.add_argument("--source", required=True, help="what made the netlist, for the table's header")
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco_table: {message}")


# Instances with their masters and pin nets
text = open(args.netlist).read()
insts = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
    insts[name.strip().lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in pins.items()})
if not insts:
    fail(f"no instances read from {args.netlist}")

OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
driver = {}
loads = collections.defaultdict(list)
for name, (cell, pins) in insts.items():
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = (name, cell, pin)
        else:
            loads[net].append((name, pin))


def gate(net, strict=True):
    """Kind (AND or OR) and input nets of the two-input gate that drives a D net."""
    if net not in driver:
        fail(f"net {net} has no driver")
    name, cell, _ = driver[net]
    kind = "AND" if cell.startswith("AND2") else "OR" if cell.startswith("OR2") else None
    if kind is None:
        if strict:
            fail(f"D net {net} is driven by {name} ({cell}), not by an AND2 or OR2")
        return None
    return kind, name, cell, {insts[name][1]["A"], insts[name][1]["B"]}


# Flip-flops of the register block by register and bit
flops = {}
for name, (cell, pins) in insts.items():
    match = re.fullmatch(r"u_csr/(\w+)\[(\d+)\]\$_SDFF_PP([01])_", name)
    if match:
        flops[(match.group(1), int(match.group(2)))] = (name, cell, pins["D"], int(match.group(3)))

# Gates that drive D nets of the register block, by kind
d_gates = collections.defaultdict(dict)
for (register, bit), (name, cell, d_net, value) in flops.items():
    found = gate(d_net, strict=False)
    if found is None:
        continue
    kind, gate_name, gate_cell, inputs = found
    if (kind == "OR") != (value == 1):
        fail(f"{name} resets to {value} but its D net {d_net} comes from an {kind}2")
    d_gates[kind][d_net] = inputs

# The active-high reset r: the input that every OR2 of a reset value 1 shares, at the output of the reset's
# inverter ahead of its buffers
shared = collections.Counter(net for inputs in d_gates["OR"].values() for net in inputs)
r_net = shared.most_common(1)[0][0]
while driver.get(r_net, ("", "", ""))[1].startswith("BUF"):
    r_net = [net for pin, net in insts[driver[r_net][0]][1].items() if pin == "A"][0]
if not driver[r_net][1].startswith("INV"):
    fail(f"the reset r ({r_net}) is not at an inverter's output")

rows = []
for field in args.field:
    try:
        register, width, old, new = field.split(":")
        width, old, new = int(width), int(old), int(new)
    except ValueError:
        fail(f"field {field} is not NAME:WIDTH:OLD:NEW")
    for bit in range(width):
        was, becomes = (old >> bit) & 1, (new >> bit) & 1
        if (register, bit) not in flops:
            fail(f"no flip-flop for {register}[{bit}]")
        name, cell, d_net, value = flops[(register, bit)]
        if value != was:
            fail(f"{name} resets to {value}, the table says {was}")
        if was == becomes:
            continue
        kind, gate_name, gate_cell, inputs = gate(d_net)
        other = "OR" if kind == "AND" else "AND"
        takes = [net for net, other_inputs in d_gates[other].items() if len(inputs & other_inputs) == 1]
        if takes:
            take = sorted(takes, key=lambda net: (-len(loads[net]), net))[0]
            rows.append(("register", f"{register}[{bit}]", name, was, becomes, d_net, take,
                         f"{driver[take][0]} ({driver[take][1]})"))
        elif becomes == 1:
            rows.append(("register", f"{register}[{bit}]", name, was, becomes, d_net, "spare",
                         f"NOR2 of {d_net} and {r_net}, INV behind it"))
        else:
            fail(f"{register}[{bit}] has no net of reset value 0 to take")

old_rev, new_rev = (int(value, 16) for value in args.revision.split(":"))
for bit in range(8):
    was, becomes = (old_rev >> bit) & 1, (new_rev >> bit) & 1
    if was == becomes:
        continue
    ties = {}
    for side, pin in (("high", "H"), ("low", "L")):
        tie = f"u_csr/u_revision_{bit}/u_tie_{side}"
        if tie not in insts:
            fail(f"no tie {tie}")
        ties[side] = insts[tie][1][pin]
    leaves, take = (ties["high"], ties["low"]) if was else (ties["low"], ties["high"])
    if not loads[leaves] or loads[take]:
        fail(f"revision bit {bit} is not strapped to its {'high' if was else 'low'} tie alone")
    rows.append(("strap", f"revision[{bit}]", f"u_csr/u_revision_{bit}", was, becomes, leaves, take,
                 f"u_csr/u_revision_{bit}/u_tie_{'low' if was else 'high'}"))

with open(args.output, "w") as out:
    out.write(f"# Bit table of the metal-only change, written by scripts/eco_table.py from {args.source}\n")
    out.write(f"# reset r: {r_net}\n")
    out.write("kind\tbit\tinstance\told\tnew\tleaves\ttakes\tvia\n")
    for row in rows:
        out.write("\t".join(str(item) for item in row) + "\n")
print(f"eco_table: {len(rows)} rows, reset r {r_net}, written to {args.output}")
