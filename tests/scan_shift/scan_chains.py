#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def fail(message):
    sys.exit(f"scan_chains: {message}")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def bits_of_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.range:
            return [(name, index) for index in bits_of_range(*self.range[name])]
        return [(name, None)]


def parse_netlist(path, modules):
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    position = 0

    def statement():
        nonlocal position
        start = position
        depth = 0
        while True:
            token = tokens[position]
            position += 1
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth == 0:
                return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        header = statement()
        module = Module(name_of(header[1]))
        modules[module.name] = module
        module.ports = [name_of(token) for token in header[3:-1] if token != ","]
        while tokens[position] != "endmodule":
            words = statement()
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                index = 1
                declared = None
                if words[1] == "[":
                    declared = (int(words[2]), int(words[4]))
                    index = 6
                for token in words[index:]:
                    if token == ",":
                        continue
                    if declared:
                        module.range[name_of(token)] = declared
                    if keyword != "wire":
                        module.direction[name_of(token)] = keyword
            elif keyword == "assign":
                split = words.index("=")
                module.assigns.append((words[1:split], words[split + 1:]))
            else:
                if words[1] == "#":
                    fail(f"parameters on the instance of {words[0]} in {module.name}")
                cell, instance = words[0], name_of(words[1])
                connections = {}
                index = 3
                while index < len(words) - 1:
                    if words[index] == ".":
                        pin = words[index + 1]
                        depth = 0
                        end = index + 2
                        while True:
                            if words[end] == "(":
                                depth += 1
                            elif words[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        connections[pin] = words[index + 3:end]
                        index = end + 1
                    else:
                        index += 1
                module.instances.append((cell, instance, connections))
        position += 1


# bits of a connection or an assign, most significant first
def expand(module, expression):
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in expression[1:-1]:
            if token == "," and depth == 0:
                bits += expand(module, part)
                part = []
                continue
            depth += token in "({"
            depth -= token in ")}"
            part.append(token)
        return bits + expand(module, part)
    token = expression[0]
    constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", token)
    if constant:
        value = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
        return [("constant", digit) for digit in value]
    name = name_of(token)
    if len(expression) == 1:
        return module.bits(name)
    if expression[1] == "[" and expression[3] == "]":
        return [(name, int(expression[2]))]
    if expression[1] == "[" and expression[3] == ":":
        return [(name, index) for index in bits_of_range(int(expression[2]), int(expression[4]))]
    fail(f"cannot read the expression {' '.join(expression)} in {module.name}")


def read_directions(paths):
    directions = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)", match.group(2)):
                names = re.sub(r"\b(logic|wire|reg|signed)\b|\[[^\]]*\]", " ", declaration.group(2))
                for name in re.split(r"[\s,]+", names.strip()):
                    if re.match(r"^[A-Za-z_]\w*$", name):
                        pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.chains = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        generic = SUFFIX.sub("_ASAP7_75t_R", cell)
        pins = self.directions.get(cell) or self.directions.get(generic)
        if pins is None:
            fail(f"no model for the cell {cell}")
        return pins.get(pin)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for name, direction in module.direction.items():
            if direction == "input":
                for bit in module.bits(name):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                drivers[target] = ("assign", source)
        for cell, instance, connections in module.instances:
            for pin, expression in connections.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                bits = expand(module, expression)
                for position, bit in enumerate(bits):
                    drivers[bit] = ("cell", cell, instance, pin, len(bits) - 1 - position, connections)
        self.drivers[module.name] = drivers
        return drivers

    def input_bit(self, module, cell, connections, pin, position):
        bits = expand(module, connections[pin])
        return bits[len(bits) - 1 - position]

    # from an output bit back to the input port bit that feeds it, through buffers, inverters, scan
    # flops and the chains of instantiated partitions
    def walk(self, module_name, start):
        key = (module_name, start)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        bit = start
        flops = []
        inversions = 0
        visited = set()
        while True:
            if bit in visited:
                fail(f"{module_name}: the chain to {bit_name(start)} loops")
            visited.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                fail(f"{module_name}: {bit_name(bit)} has no driver on the chain to {bit_name(start)}")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, cell, instance, pin, position, connections = driver
            if cell in self.modules:
                inner = self.modules[cell]
                inner_port, inner_flops, inner_inversions = self.walk(cell, inner.bits(pin)[len(inner.bits(pin)) - 1 - position])
                flops += [f"{instance}/{flop}" for flop in inner_flops]
                inversions += inner_inversions
                port_bits = inner.bits(inner_port[0])
                bit = self.input_bit(module, cell, connections, inner_port[0], len(port_bits) - 1 - port_bits.index(inner_port))
            elif re.match(r"(BUF|HB|CKBUF)", cell):
                bit = self.input_bit(module, cell, connections, "A", 0)
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                bit = self.input_bit(module, cell, connections, "A", 0)
            elif cell.startswith("SDFH") and pin == "QN":
                flops.append(instance)
                inversions += 1
                bit = self.input_bit(module, cell, connections, "SI", 0)
            else:
                fail(f"{module_name}: the chain to {bit_name(start)} passes through {cell} {instance} pin {pin}")
        result = (bit, flops, inversions)
        self.chains[key] = result
        return result

    def scan_flops(self, module_name):
        count = 0
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                count += self.scan_flops(cell)
            elif cell.startswith("SDFH"):
                count += 1
        return count


def used_cells(modules, top):
    cells = set()
    seen = set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                visit(cell)
            else:
                cells.add(cell)

    visit(top)
    return cells


# Verilator evaluates the platform's flop primitive like logic, so a bit can race through several flops
# on one clock edge. Each flop primitive is replaced by an edge-triggered register on the same nets.
FLOP_PRIMITIVE = re.compile(r"altos_dff\s*\(\s*(\w+)\s*,\s*\w+\s*,\s*(\w+)\s*,\s*(\w+)\s*,\s*\w+\s*\)\s*;")
FLOP_CHECK = re.compile(r"altos_dff_err\s*\([^;]*\)\s*;")


def edge_triggered(cell, body):
    body = FLOP_CHECK.sub("", body)
    body = FLOP_PRIMITIVE.sub(r"reg \1_state;\n\talways @(posedge \2) \1_state <= \3;\n\tassign \1 = \1_state;", body)
    if "altos_" in body:
        fail(f"the model of {cell} uses a primitive that cannot be replaced")
    return body


def write_cells(path, cells, library_files, provided):
    text = "\n".join(strip_comments(open(file).read()) for file in library_files)
    bodies = {match.group(1): match.group(0)
              for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", text, re.S)}
    lines = ["`timescale 1ns/10ps"]
    for cell in sorted(cells - provided):
        generic = SUFFIX.sub("_ASAP7_75t_R", cell)
        if generic not in bodies:
            fail(f"no model for the cell {cell} in {' '.join(library_files)}")
        body = re.sub(r"\b" + re.escape(generic) + r"\b", cell, bodies[generic], count=1)
        lines.append(edge_triggered(cell, body))
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")


def write_wrapper(path, module, args, chains):
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = len(module.bits(port))
        if port in args.clock:
            value = "clock"
        elif port == args.scan_enable:
            value = "scan_enable"
        elif port == args.test_mode:
            value = "test_enable"
        elif port == args.scan_in:
            value = "chain_in"
        elif port == args.scan_out:
            value = "chain_out"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    with open(path, "w") as handle:
        handle.write(f"""module scan_shift_dut (
  input  logic clock,
  input  logic scan_enable,
  input  logic test_enable,
  input  logic [{chains - 1}:0] chain_in,
  output logic [{chains - 1}:0] chain_out
);

  {module.name} u_top (
{(","+chr(10)).join(connections)}
  );

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--library", required=True, help="directory of the platform's cell models")
    parser.add_argument("--model", action="append", default=[], help="model that replaces a library cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        parse_netlist(path, modules)
    if args.top not in modules:
        fail(f"{args.top} is not in {' '.join(args.netlist)}")
    top = modules[args.top]
    for port in args.clock + [args.scan_in, args.scan_out, args.scan_enable, args.test_mode]:
        if port not in top.direction:
            fail(f"{args.top} has no port {port}")

    # the platform's sequential cells share one file with their primitives, and dff.v and empty.v redefine cells
    library = sorted(path for path in glob.glob(os.path.join(args.library, "*.v"))
                     if os.path.basename(path) not in ("dff.v", "empty.v"))
    if not library:
        fail(f"no cell models in {args.library}")
    directions = read_directions(library + args.model)
    design = Design(modules, directions)

    inputs = top.bits(args.scan_in)[::-1]
    outputs = top.bits(args.scan_out)[::-1]
    if len(inputs) != len(outputs):
        fail(f"{args.scan_in} and {args.scan_out} differ in width")

    lengths = []
    inversions = []
    seen = set()
    for chain, output in enumerate(outputs):
        source, flops, inverted = design.walk(args.top, output)
        if source != inputs[chain]:
            fail(f"chain {chain} ends at {bit_name(output)} but starts at {bit_name(source)}, not {bit_name(inputs[chain])}")
        repeated = seen.intersection(flops)
        if repeated:
            fail(f"chain {chain} shares {len(repeated)} flops with another chain, {sorted(repeated)[0]} first")
        seen.update(flops)
        lengths.append(len(flops))
        inversions.append(inverted % 2)
        print(f"chain {chain}: {len(flops)} flops, {inverted} inversions, {bit_name(source)} to {bit_name(output)}")

    total = design.scan_flops(args.top)
    if len(seen) != total:
        fail(f"the chains hold {len(seen)} of the {total} scan flops")
    print(f"{len(lengths)} chains hold all {total} scan flops")

    os.makedirs(args.out, exist_ok=True)
    cells = used_cells(modules, args.top)
    provided = set(read_directions(args.model))
    write_cells(os.path.join(args.out, "cells.v"), cells, library, provided)
    write_wrapper(os.path.join(args.out, "scan_shift_dut.sv"), top, args, len(lengths))
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")


if __name__ == "__main__":
    main()
