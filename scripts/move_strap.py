#!/usr/bin/env python3
"""Move a revision strap to its other tie"""

import argparse
import os
import re
import sys

CELLS = {"high": ("TIEHI", "H"), "low": ("TIELO", "L")}


def fail(message):
    print(f"move_strap: FAIL {message}")
    sys.exit(1)


def instance_pattern(bit, side):
    # Match a tie as the layout tool writes it, with its escaped name and the net on its one pin
    master, pin = CELLS[side]
    name = re.escape(f"\\u_csr/u_revision_{bit}/u_tie_{side}")
    return re.compile(
        rf"(?P<head>\b{master}x\w*_ASAP7_75t_\w+\s+{name}\s+\(\s*\.{pin}\s*\(\s*)"
        rf"(?P<net>\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
        rf"(?P<tail>\s*\)\s*\)\s*;)")


def loads(text, net):
    # Count the pins and assignments that name a net, leaving its declaration out
    name = net.strip()
    pattern = re.compile(r"(?<![\w\\/$])" + re.escape(name) + (r"(?=\s)" if name.startswith("\\") else r"(?![\w$])"))
    count = 0
    for line in text.splitlines():
        if re.match(r"\s*(wire|input|output|inout)\b", line):
            continue
        count += len(pattern.findall(line))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist written by the layout tool")
    parser.add_argument("output", help="copy with the strap moved")
    parser.add_argument("--bit", type=int, required=True, help="revision bit, 0 to 7")
    parser.add_argument("--to", choices=sorted(CELLS), required=True, help="tie that the bit's net must end on")
    args = parser.parse_args()

    if not 0 <= args.bit <= 7:
        fail(f"bit {args.bit} is not a revision bit (0 to 7)")
    if os.path.realpath(args.netlist) == os.path.realpath(args.output):
        fail(f"the copy {args.output} would overwrite the netlist")
    print(f"move_strap: reading {args.netlist}")
    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")

    # Find the bit's pair of ties
    found = {}
    for side in CELLS:
        matches = list(instance_pattern(args.bit, side).finditer(text))
        if len(matches) != 1:
            fail(f"{len(matches)} instances of u_csr/u_revision_{args.bit}/u_tie_{side} with a net on its pin in "
                 f"{args.netlist}, expected 1")
        found[side] = matches[0]
        print(f"move_strap: u_csr/u_revision_{args.bit}/u_tie_{side} drives {matches[0]['net'].strip()}")

    # Tell the strapped net, which has readers, from the spare one, which has the tie alone
    counts = {side: loads(text, found[side]["net"]) for side in CELLS}
    strapped = [side for side in CELLS if counts[side] > 1]
    spare = [side for side in CELLS if counts[side] == 1]
    if len(strapped) != 1 or len(spare) != 1:
        fail(f"bit {args.bit}: cannot tell the strap from the spare net (pins on the high net {counts['high']}, "
             f"on the low net {counts['low']})")
    source, target = strapped[0], spare[0]
    bit_net = found[source]["net"]
    spare_net = found[target]["net"]
    if source == args.to:
        fail(f"bit {args.bit} net {bit_net.strip()} is already on u_tie_{args.to}")
    print(f"move_strap: moving bit {args.bit} net {bit_net.strip()} from u_tie_{source} to u_tie_{target}")

    # Swap the two nets, so that the bit's net hangs on the other tie and the spare net on the first
    edits = sorted([(found[source], spare_net), (found[target], bit_net)], key=lambda edit: edit[0].start(), reverse=True)
    moved = text
    for match, net in edits:
        moved = moved[:match.start("net")] + net + moved[match.end("net"):]
    if moved == text:
        fail("the copy is the same as the netlist")

    # Check the copy
    for side, net in ((target, bit_net), (source, spare_net)):
        matches = list(instance_pattern(args.bit, side).finditer(moved))
        if len(matches) != 1 or matches[0]["net"].strip() != net.strip():
            fail(f"the copy does not have {net.strip()} on u_csr/u_revision_{args.bit}/u_tie_{side}")

    try:
        with open(args.output, "w") as out:
            out.write(moved)
    except OSError as error:
        fail(f"cannot write {args.output}: {error.strerror}")
    value = 1 if target == "high" else 0
    print(f"move_strap: bit {args.bit} now reads {value}, wrote {args.output}")


if __name__ == "__main__":
    main()
