#!/usr/bin/env python3
# Spare check case with a bit table

import argparse
import collections
import math
import re
import sys

parser = argparse.ArgumentParser(description="Bit table of one register bit taken by spare gates, with DEFs wired "
                                 "as it plans and miswired")
parser.add_argument("layout", help="DEF of a layout with free spare islands")
parser.add_argument("--register", default="trfc", help="register of the register block whose lowest reset-0 bit "
                    "takes the spare gates")
parser.add_argument("--wrong-net", default="hwrite", help="net that the miswired copy puts the NOR2's input B on")
parser.add_argument("--table", required=True, help="bit table to write")
parser.add_argument("--wired", required=True, help="DEF to write with the row wired as planned")
parser.add_argument("--miswired", required=True, help="DEF to write with the NOR2's input B on the wrong net")
args = parser.parse_args()


def fail(message):
    print(f"spare_table_case: FAIL {message}")
    sys.exit(1)


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def plain_name(name):
    return name.replace("\\", "")


# Read the components and the pins of every net
print(f"spare_table_case: reading {args.layout}", flush=True)
try:
    lines = open(args.layout).read().splitlines(keepends=True)
except OSError as error:
    fail(f"cannot read {args.layout}: {error}")
components = {}
nets = {}
entries = {}
section = None
name = None
in_pins = False
for number, line in enumerate(lines):
    if re.match(r"^(COMPONENTS|NETS) \d+ ;", line):
        section = line.split()[0]
        continue
    if section and line.startswith(f"END {section}"):
        section = None
        continue
    if section == "COMPONENTS":
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            components[plain_name(match[1])] = (match[2], int(match[3]), int(match[4]))
    elif section == "NETS":
        if name is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                fail(f"line {number + 1} starts no net entry")
            name = plain_name(match[1])
            entries[name] = [number, number]
            nets[name] = []
            in_pins = True
        if in_pins:
            head = re.split(r"(?:^|\s)\+\s", line)[0]
            nets[name] += [(plain_name(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            in_pins = head == line
        if line.rstrip().endswith(";"):
            entries[name][1] = number
            name = None
if not components or not nets:
    fail(f"{args.layout} has no COMPONENTS or NETS section")

pin_net = {}
for net, pins in nets.items():
    for pin in pins:
        pin_net[pin] = net


def driver(net):
    found = [(inst, pin) for inst, pin in nets.get(net, []) if pin in ("Y", "QN", "H", "L") and inst in components]
    return found[0] if len(found) == 1 else None


# Pick the register bit by rule
bits = []
for inst in components:
    match = re.fullmatch(rf"u_csr/{re.escape(args.register)}\[(\d+)\]\$_SDFF_PP0_", inst)
    if match:
        bits.append((int(match[1]), inst))
if not bits:
    fail(f"no flip-flop of a reset-0 bit of u_csr/{args.register}")
index, flop = min(bits)
leaves = pin_net.get((flop, "D"))
if leaves is None:
    fail(f"{flop}/D is on no net")
print(f"spare_table_case: {args.register}[{index}] is {flop}, D on {leaves}")

# Find the reset r, shared by the OR2 gates of the reset-1 bits, ahead of its buffers
shared = collections.Counter()
for inst, (master, _, _) in components.items():
    if not re.fullmatch(r"u_csr/\S+\$_SDFF_PP1_", inst):
        continue
    gate = driver(pin_net.get((inst, "D")))
    if gate and components[gate[0]][0].startswith("OR2"):
        shared.update({pin_net.get((gate[0], "A")), pin_net.get((gate[0], "B"))} - {None})
if not shared:
    fail("no OR2 gate of a reset-1 bit in the register block")
reset = shared.most_common(1)[0][0]
while driver(reset) and components[driver(reset)[0]][0].startswith("BUF"):
    reset = pin_net.get((driver(reset)[0], "A"))
if not driver(reset) or not components[driver(reset)[0]][0].startswith("INV"):
    fail(f"the reset r ({reset}) is not at an inverter's output")
print(f"spare_table_case: reset r is {reset}")


# Take the nearest island whose nor0 and inv0 are free
def free(island):
    nor, inv = f"{island}_nor0", f"{island}_inv0"
    return (nor in components and inv in components and
            pin_net.get((nor, "A")) == pin_net.get((nor, "B")) == f"{island}_high" and
            pin_net.get((inv, "A")) == f"{island}_low" and
            (nor, "Y") not in pin_net and (inv, "Y") not in pin_net)


_, flop_x, flop_y = components[flop]
islands = sorted({inst.rsplit("_", 1)[0] for inst in components if re.fullmatch(r"spare_\d{3}_nor0", inst)})
choices = [(math.hypot(components[f"{island}_nor0"][1] - flop_x, components[f"{island}_nor0"][2] - flop_y), island)
           for island in islands if free(island)]
if not choices:
    fail("no island has a free NOR2 and inverter")
_, island = min(choices)
nor, inv = f"{island}_nor0", f"{island}_inv0"
print(f"spare_table_case: {nor} and {inv} of {island} take {args.register}[{index}]")
if args.wrong_net not in nets:
    fail(f"no net {args.wrong_net} to miswire to")

# Write the table
with open(args.table, "w") as out:
    out.write(f"# Bit table of a spare check case, written by scripts/spare_table_case.py from {args.layout}\n")
    out.write(f"# reset r: {reset}\n")
    out.write("kind\tbit\tinstance\told\tnew\tleaves\ttakes\tvia\n")
    out.write(f"register\t{args.register}[{index}]\t{flop}\t0\t1\t{leaves}\tspare\t"
              f"NOR2 of {leaves} and {reset}, INV behind it\n")
print(f"spare_table_case: wrote {args.table}")


# Rewire a copy: pins to drop and add by net, and the two new nets
def rewired(path, input_b):
    drop = {leaves: [(flop, "D")], f"{island}_high": [(nor, "A"), (nor, "B")], f"{island}_low": [(inv, "A")]}
    add = collections.defaultdict(list)
    add[leaves].append((nor, "A"))
    add[input_b].append((nor, "B"))
    new_nets = [f"    - {island}_case_nor ( {nor} Y ) ( {inv} A ) + USE SIGNAL ;\n",
                f"    - {island}_case_d ( {inv} Y ) ( {def_name(flop)} D ) + USE SIGNAL ;\n"]
    out = list(lines)
    for net in set(drop) | set(add):
        start, end = entries[net]
        for number in range(start, end + 1):
            for inst, pin in drop.get(net, []):
                out[number], count = re.subn(rf" \( {re.escape(def_name(inst))} {pin} \)", "", out[number], count=1)
                if count:
                    drop[net] = [item for item in drop[net] if item != (inst, pin)]
        if drop.get(net):
            fail(f"{net} holds no pin {drop[net][0]}")
        pins = "".join(f" ( {def_name(inst)} {pin} )" for inst, pin in add.get(net, []))
        out[start] = re.sub(r"^(\s*- \S+)", lambda match: match[1] + pins, out[start], count=1)
    for number, line in enumerate(out):
        match = re.match(r"^NETS (\d+) ;", line)
        if match:
            out[number] = f"NETS {int(match[1]) + len(new_nets)} ;\n"
        elif line.startswith("END NETS"):
            out[number:number] = new_nets
            break
    with open(path, "w") as handle:
        handle.writelines(out)
    print(f"spare_table_case: wrote {path}, {nor} input B on {input_b}")


rewired(args.wired, reset)
rewired(args.miswired, args.wrong_net)
