#!/usr/bin/env python3
"""Overflow of a global route's congestion report, by band of y and by column of x.

Reads the report that global_route writes with -congestion_report_file and adds up the overflow of its
congested gcells, horizontal and vertical apart, in each band and in columns of equal width.

    congestion_bands.py REPORT --band south:0:11.968 --band south_row:11.968:136.708 [--column 57]
"""
import argparse
import collections
import re
import sys

KIND = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
COMMENT = re.compile(r"^\tcomment: capacity:\d+ usage:\d+ overflow:(\d+)$")
BOX = re.compile(r"^\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer .*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--band", action="append", required=True, help="NAME:Y0:Y1 in um")
    parser.add_argument("--column", type=float, default=57.0, help="column width, um")
    args = parser.parse_args()

    bands = []
    for text in args.band:
        name, y0, y1 = text.split(":")
        bands.append((name, float(y0), float(y1)))

    cells = collections.defaultdict(int)
    columns = 0
    kind = overflow = None
    entries = 0
    with open(args.report) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = KIND.match(line)
            if match:
                kind, overflow = match.group(1)[0], None
                continue
            if line.startswith("\tsrcs: "):
                continue
            match = COMMENT.match(line)
            if match and kind:
                overflow = int(match.group(1))
                continue
            match = BOX.match(line)
            if match and kind and overflow is not None:
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                band = [name for name, y0, y1 in bands if y0 <= y < y1]
                if len(band) != 1:
                    sys.exit(f"{args.report}:{number}: y = {y} lies in {len(band)} bands")
                column = int(x // args.column)
                columns = max(columns, column + 1)
                cells[kind, band[0], column] += overflow
                entries += 1
                kind = overflow = None
                continue
            sys.exit(f"{args.report}:{number}: unparsed line: {line[:80]}")
    if kind is not None or entries == 0:
        sys.exit(f"{args.report}: no complete congestion entries")

    header = " ".join(f"{index * args.column:>7.0f}" for index in range(columns))
    for kind, title in (("H", "horizontal"), ("V", "vertical")):
        print(f"{title} overflow by band, and by column from x (um) = {header}")
        for name, _, _ in bands:
            row = [cells[kind, name, index] for index in range(columns)]
            print(f"  {name:<12} {sum(row):8d}  " + " ".join(f"{value:7d}" for value in row))


if __name__ == "__main__":
    main()
