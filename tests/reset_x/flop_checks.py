#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
MACRO = "fakeregfile_128x64"


def read_allowed(path):
    allowed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                sys.exit(f"{path}:{number}: a pattern needs its reason")
            regex = re.compile("^" + ".*".join(re.escape(part) for part in fields[0].split("*")) + "$")
            allowed.append({"pattern": fields[0], "regex": regex, "reason": fields[1], "bits": 0})
    return allowed


def escaped(name):
    return "\\" + name + " "


def ranges(indices):
    indices = sorted(indices)
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            yield start, previous
            start = index
        previous = index
    yield start, previous


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("allowed")
    parser.add_argument("output")
    parser.add_argument("--top", default="balaka_sfm")
    args = parser.parse_args()

    module = json.load(open(args.netlist_json))["modules"][args.top]
    allowed = read_allowed(args.allowed)

    # every public name of each bit, with its index in that wire
    names_of_bit = defaultdict(list)
    width_of = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        width = len(net["bits"])
        width_of[name] = width
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if net.get("upto", 0) else position)
                names_of_bit[bit].append((name, index))

    # A flop is named by its deepest alias, which is the register itself rather than a port it drives.
    # An exemption may name any alias, since a register that drives a port of a deeper unit takes
    # that unit's name.
    flop_indices = defaultdict(set)
    exempt_indices = defaultdict(dict)
    flop_bits = 0
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        for bit in cell["connections"]["Q"]:
            if not names_of_bit[bit]:
                sys.exit(f"flop {cell_name} drives a bit without a public name")
            name, index = min(names_of_bit[bit], key=lambda item: (-item[0].count("."), len(item[0]), item[0]))
            flop_indices[name].add(index)
            flop_bits += 1
            for entry in allowed:
                if any(entry["regex"].match(alias) for alias, _ in names_of_bit[bit]):
                    entry["bits"] += 1
                    exempt_indices[name][index] = entry
                    break

    checked = []
    exempt = []
    for name in sorted(flop_indices):
        exempt_set = set(exempt_indices[name])
        for group, indices in ((exempt, exempt_set), (checked, flop_indices[name] - exempt_set)):
            if not indices:
                continue
            for low, high in ranges(indices):
                if width_of[name] == 1:
                    reference, label = escaped(name), name
                elif low == high:
                    reference, label = f"{escaped(name)}[{low}]", f"{name}[{low}]"
                else:
                    reference, label = f"{escaped(name)}[{high}:{low}]", f"{name}[{high}:{low}]"
                group.append((reference, label))

    stale = [entry["pattern"] for entry in allowed if entry["bits"] == 0]
    if stale:
        sys.exit("no flop matches " + ", ".join(stale))

    macros = sorted(name for name, cell in module["cells"].items() if cell["type"] == MACRO)

    lines = []
    lines.append(f"localparam FLOP_BITS = {flop_bits};")
    lines.append(f"localparam CHECKED_GROUPS = {len(checked)};")
    lines.append(f"localparam EXEMPT_GROUPS = {len(exempt)};")
    lines.append(f"localparam MACROS = {len(macros)};")
    lines.append("")
    lines.append("task clear_macros;")
    lines.append("  integer word;")
    lines.append("  begin")
    lines.append("    for (word = 0; word < 128; word = word + 1) begin")
    for name in macros:
        lines.append(f"      dut.{escaped(name)}.memory[word] = 64'bx;")
    lines.append("    end")
    for name in macros:
        lines.append(f"    dut.{escaped(name)}.rdata_out = 64'bx;")
    lines.append("  end")
    lines.append("endtask")
    lines.append("")
    lines.append("task count_macro_words;")
    lines.append("  integer word;")
    lines.append("  begin")
    lines.append("    macro_words_unknown = 0;")
    lines.append("    for (word = 0; word < 128; word = word + 1) begin")
    for name in macros:
        lines.append(f"      if (^dut.{escaped(name)}.memory[word] === 1'bx) macro_words_unknown = macro_words_unknown + 1;")
    lines.append("    end")
    lines.append("  end")
    lines.append("endtask")
    lines.append("")
    lines.append("task check_flops;")
    lines.append("  begin")
    for reference, label in checked:
        lines.append(f"    if (^(dut.{reference}) === 1'bx) flop_unknown(\"{label}\");")
    for reference, label in exempt:
        lines.append(f"    if (^(dut.{reference}) === 1'bx) exempt_unknown = exempt_unknown + 1;")
    lines.append("  end")
    lines.append("endtask")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{flop_bits} flop bits in {len(checked)} checked groups and {len(exempt)} exempt groups, "
          f"{len(macros)} macros")
    for entry in allowed:
        print(f"  exempt {entry['bits']:6d} bits  {entry['pattern']}")


if __name__ == "__main__":
    main()
