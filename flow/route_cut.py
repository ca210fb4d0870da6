#!/usr/bin/env python3
"""Nets whose global-route guides cross a vertical cut, by band of y and by layer.

Reads the router's guide file (route.guide of a flow variant) and counts, for each band of y, the
nets that have a guide on a horizontal layer spanning the cut at x. With --nets it writes the names of
the crossing nets of each band, one file a band, for flow/route_cut.tcl to trace.

    route_cut.py GUIDE --x 170 --band south:0:12.5 --band lanes:12.5:136.7 [--nets DIR]
"""
import argparse
import collections
import os
import sys

HORIZONTAL = {"M2", "M4", "M6", "M8"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("--x", type=float, required=True, help="cut, um")
    parser.add_argument("--band", action="append", required=True, help="NAME:Y0:Y1 in um")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
    parser.add_argument("--nets", help="folder for the net lists of the bands")
    args = parser.parse_args()

    bands = []
    for text in args.band:
        name, y0, y1 = text.split(":")
        bands.append((name, round(float(y0) * args.dbu), round(float(y1) * args.dbu)))
    cut = round(args.x * args.dbu)

    crossing = {name: collections.defaultdict(set) for name, _, _ in bands}
    net = None
    lines = 0
    with open(args.guide) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5:
                lines += 1
                if fields[4] not in HORIZONTAL:
                    continue
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                if not x0 < cut < x1:
                    continue
                for name, band_y0, band_y1 in bands:
                    if band_y0 <= y0 and y1 <= band_y1:
                        crossing[name][fields[4]].add(net)
            elif len(fields) not in (0, 1):
                sys.exit(f"route_cut: unreadable line: {line.strip()}")
    if lines == 0:
        sys.exit(f"route_cut: no guides in {args.guide}")

    layers = sorted({layer for name in crossing for layer in crossing[name]})
    print(f"cut at x = {args.x} um: nets with a horizontal guide across it")
    print(f"{'band':<10}" + "".join(f"{layer:>8}" for layer in layers) + f"{'nets':>8}")
    for name, _, _ in bands:
        nets = set().union(*crossing[name].values()) if crossing[name] else set()
        print(f"{name:<10}" + "".join(f"{len(crossing[name][layer]):>8}" for layer in layers) + f"{len(nets):>8}")
        if args.nets:
            os.makedirs(args.nets, exist_ok=True)
            with open(os.path.join(args.nets, f"{name}.txt"), "w") as out:
                out.write("".join(f"{item}\n" for item in sorted(nets)))


if __name__ == "__main__":
    main()
