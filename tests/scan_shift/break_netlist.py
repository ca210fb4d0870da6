#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\(.*?\);", re.S | re.M)


def pin(statement, name):
    match = re.search(r"\." + name + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
    if not match:
        sys.exit(f"break_netlist: no pin {name} in {statement[:80]}")
    return match


def replace_pin(statement, name, value):
    match = pin(statement, name)
    return statement[:match.start(1)] + value + statement[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["swap-si", "tie-se"])
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = list(FLOP.finditer(text))
    if len(flops) < 2:
        sys.exit(f"break_netlist: fewer than two scan flops in {args.netlist}")

    # the first and the last flop of the file, which the stitching puts far apart
    first, last = flops[0], flops[-1]
    if args.fault == "swap-si":
        first_si = pin(first.group(0), "SI").group(1).strip() + " "
        last_si = pin(last.group(0), "SI").group(1).strip() + " "
        edits = [(last, replace_pin(last.group(0), "SI", first_si)),
                 (first, replace_pin(first.group(0), "SI", last_si))]
    else:
        edits = [(first, replace_pin(first.group(0), "SE", "1'b0"))]

    for match, statement in sorted(edits, key=lambda edit: -edit[0].start()):
        text = text[:match.start()] + statement + text[match.end():]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"break_netlist: {args.fault} on {', '.join(match.group(1) for match, _ in edits)}")


if __name__ == "__main__":
    main()
