#!/usr/bin/env python3
"""Write the inputs of the drop estimate before routing as Tcl.

Reads the bump sites of each rail and the power per macro from the sign-off configuration's files and writes a Tcl
file for flow/estimate_drop.tcl: the dict sources (rail to a list of {layer x y} in um) and macro_mw pairs. It fails on
a missing file, a rail without sources or a configuration without a power per macro.
"""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", required=True, help="configuration include with [power] sources")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.sources, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
        with open(args.limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"estimate_inputs: {error}")
    sources = power.get("sources", {})
    lines = ["# Written by scripts/estimate_inputs.py from %s and %s" % (args.sources, args.limits), "set sources {}"]
    for rail in args.rails:
        points = sources.get(rail)
        if not points:
            sys.exit(f"estimate_inputs: no sources of {rail} in {args.sources}")
        for point in points:
            if len(point) != 3:
                sys.exit(f"estimate_inputs: source {point} of {rail} is not layer, x, y")
            layer, x, y = point
            lines.append(f"dict lappend sources {rail} [list {layer} {float(x)} {float(y)}]")
    if not macro_mw:
        sys.exit(f"estimate_inputs: no power.macro_mw in {args.limits}")
    lines.append("set macro_mw [list %s]" % " ".join(f"{name} {float(mw)}" for name, mw in sorted(macro_mw.items())))
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
