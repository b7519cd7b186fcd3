#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(CK)?INV")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)$")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bit_name(name, index=None):
    return name if index is None else "%s[%d]" % (name, index)


def read_range(words, position):
    """[msb:lsb] or [index] at position; returns the bounds and the next position."""
    close = words.index("]", position)
    inside = words[position + 1:close]
    if ":" in inside:
        colon = inside.index(":")
        return (int(inside[0]), int(inside[colon + 1])), close + 1
    return (int(inside[0]), int(inside[0])), close + 1


def span(bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, name):
        bounds = self.widths.get(name)
        return [bit_name(name)] if bounds is None else [bit_name(name, i) for i in span(bounds)]


def read_modules(paths, with_instances):
    """Port directions of every module in the files, and with_instances also the cells and assigns."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = tokens(handle.read())
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            module = Module(words[position + 1])
            end = words.index("endmodule", position)
            parse_module(module, words[position + 2:end], with_instances)
            modules[module.name] = module
            position = end + 1
    return modules


def parse_module(module, words, with_instances):
    position = 0
    direction = None
    bounds = None
    in_header = True
    depth = 0
    while position < len(words):
        word = words[position]
        if in_header:
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif word == ";" and depth == 0:
                in_header = False
                direction = None
        if word in DIRECTIONS or word in ("wire", "reg", "logic", "tri") and direction is None:
            if word in DIRECTIONS:
                direction = word
            bounds = None
            declared = word
            position += 1
            while position < len(words) and words[position] not in (";", ")"):
                item = words[position]
                if item in DIRECTIONS:
                    break
                if item == "[":
                    bounds, position = read_range(words, position)
                    continue
                if item not in (",", "reg", "wire", "logic", "signed", "tri"):
                    name = item.lstrip("\\")
                    if direction and declared in DIRECTIONS:
                        module.ports[name] = direction
                    if bounds is not None:
                        module.widths[name] = bounds
                position += 1
            if position < len(words) and words[position] == ";":
                direction = None
            continue
        if with_instances and not in_header:
            if word == "assign":
                statement_end = words.index(";", position)
                equals = words.index("=", position)
                left = expand(module, words[position + 1:equals])
                right = expand(module, words[equals + 1:statement_end])
                for target, source in zip(left, right):
                    module.assigns[target] = source
                position = statement_end + 1
                continue
            if re.match(r"[A-Za-z_\\]", word) and position + 2 < len(words) and words[position + 2] == "(":
                position = parse_instance(module, words, position)
                continue
        position += 1


def parse_instance(module, words, position):
    cell = words[position]
    name = words[position + 1].lstrip("\\")
    position += 3
    pins = {}
    while words[position] != ";":
        if words[position] == ".":
            pin = words[position + 1].lstrip("\\")
            depth = 0
            start = position + 3
            position += 2
            while True:
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            pins[pin] = words[start:position]
        position += 1
    module.instances[name] = (cell, pins)
    return position + 1


def expand(module, words):
    """Bits of a connection, most significant first; constants as '1'b0' and '1'b1'."""
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
            continue
        if "'" in word:
            size, value = word.split("'")
            radix = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            number = int(digits.replace("x", "0").replace("z", "0"), {"b": 2, "o": 8, "d": 10, "h": 16}[radix])
            width = int(size) if size else 32
            bits += ["1'b%d" % ((number >> i) & 1) for i in reversed(range(width))]
            position += 1
            continue
        name = word.lstrip("\\")
        position += 1
        if position < len(words) and words[position] == "[":
            bounds, position = read_range(words, position)
            bits += [bit_name(name, i) for i in span(bounds)]
        else:
            bits += module.bits(name)
    return bits


class Design:
    def __init__(self, netlists, libraries):
        self.cells = read_modules(libraries, with_instances=False)
        self.modules = read_modules(netlists, with_instances=True)
        self.drivers = {name: self.index(module) for name, module in self.modules.items()}

    def cell(self, name):
        found = self.modules.get(name) or self.cells.get(name) or self.cells.get(FLAVOUR.sub("_ASAP7_75t_R", name))
        if found is None:
            raise SystemExit("no model or netlist for cell %s" % name)
        return found

    def pin_bits(self, cell, pin, connection, module):
        model = self.cell(cell)
        bits = expand(module, connection)
        return list(zip(model.bits(pin), bits))

    def index(self, module):
        drivers = {}
        for name, (cell, pins) in module.instances.items():
            model = self.cell(cell)
            for pin, connection in pins.items():
                if model.ports.get(pin) != "output":
                    continue
                for pin_bit, net in self.pin_bits(cell, pin, connection, module):
                    drivers[net] = (name, pin_bit)
        for net, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(net):
                    drivers[bit] = ("port", bit)
        return drivers

    def input_net(self, module, instance, pin_bit):
        cell, pins = module.instances[instance]
        pin = re.sub(r"\[\d+\]$", "", pin_bit)
        for candidate, net in self.pin_bits(cell, pin, pins.get(pin, []), module):
            if candidate == pin_bit:
                return net
        return None

    def trace(self, module_name, port_bit, prefix=""):
        """Walk back from an output port bit to an input port bit; the flops come out input side first."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        flops = []
        inverted = False
        net = port_bit
        seen = set()
        while True:
            if net in seen:
                return flops, inverted, None, "loop at %s%s" % (prefix, net)
            seen.add(net)
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net.startswith("1'b"):
                return flops, inverted, None, "tied to %s in %s" % (net, module_name)
            driver = drivers.get(net)
            if driver is None:
                return flops, inverted, None, "net %s%s has no driver" % (prefix, net)
            instance, pin_bit = driver
            if instance == "port":
                return flops, inverted, pin_bit, None
            cell, pins = module.instances[instance]
            model = self.cell(cell)
            if cell in self.modules:
                inner, inner_inverted, inner_port, fault = self.trace(cell, pin_bit, prefix + instance + ".")
                flops = inner + flops
                inverted ^= inner_inverted
                if fault:
                    return flops, inverted, None, fault
                net = self.input_net(module, instance, inner_port)
                if net is None:
                    return flops, inverted, None, "%s%s pin %s is open" % (prefix, instance, inner_port)
                continue
            if "SI" in model.ports and "SE" in model.ports:
                flops.insert(0, prefix + instance)
                inverted ^= pin_bit == "QN"
                net = self.input_net(module, instance, "SI")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.input_net(module, instance, "A")
            else:
                return flops, inverted, None, "%s%s (%s) drives the chain" % (prefix, instance, cell)
            if net is None:
                return flops, inverted, None, "%s%s has an open input" % (prefix, instance)


def scan_flops(design, module_name):
    module = design.modules[module_name]
    found = set()
    for name, (cell, _) in module.instances.items():
        model = design.cell(cell)
        if "SI" in model.ports and "SE" in model.ports:
            found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the top or of a partition")
    parser.add_argument("--top", default="kvc_top")
    parser.add_argument("--chains", type=int, default=20)
    parser.add_argument("--cells", action="append", help="cell models, default the platform's")
    parser.add_argument("--sync-stage", default=r"(^|\.)u_reset_sync\.meta\b",
                        help="name of a synchronizer's first stage, which may neither start nor end a chain")
    parser.add_argument("--table", help="chain table for the shift simulation")
    args = parser.parse_args()
    for path in args.netlist:
        if not os.path.isfile(path):
            raise SystemExit("no netlist %s" % path)

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    cells = args.cells or sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    models = sorted(glob.glob(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "models", "*.v")))
    design = Design(args.netlist, cells + models)
    if args.top not in design.modules:
        raise SystemExit("no module %s in the netlists" % args.top)

    sync_stage = re.compile(args.sync_stage)
    top = design.modules[args.top]
    blocks = [name for name, (cell, _) in top.instances.items() if cell in design.modules]
    chains = []
    faults = 0
    on_chain = {}
    print("%-6s %7s %9s  %-10s %s" % ("chain", "length", "inverted", "partition", "first / last"))
    for index in range(args.chains):
        flops, inverted, start, fault = design.trace(args.top, "scan_out[%d]" % index)
        expected = "scan_in[%d]" % index
        if fault is None and start != expected:
            fault = "starts at %s" % start
        if fault is None and not flops:
            fault = "holds no flip-flop"
        ends = [flops[0], flops[-1]] if flops else []
        synchronized = [name for name in ends if sync_stage.search(name)]
        if fault is None and synchronized:
            fault = "%s is a synchronizer's first stage" % synchronized[0]
        partition = ",".join(sorted({block for block in blocks for name in flops if name.startswith(block + ".")}))
        partition = partition or args.top
        for name in flops:
            on_chain[name] = on_chain.get(name, 0) + 1
        line = "%-6d %7d %9d  %-10s %s / %s" % (index, len(flops), inverted, partition,
                                                 ends[0] if ends else "-", ends[-1] if ends else "-")
        if fault:
            faults += 1
            print("%s  FAIL %s" % (line, fault))
        else:
            print(line)
        chains.append({"index": index, "length": len(flops), "inverted": int(inverted), "partition": partition,
                       "fault": fault})

    # every scan flop of every instance on exactly one chain
    expected = scan_flops(design, args.top)
    for block in blocks:
        expected |= {block + "." + flop for flop in scan_flops(design, top.instances[block][0])}
    missing = sorted(expected - set(on_chain))
    twice = sorted(name for name, count in on_chain.items() if count > 1)
    print("scan flip-flops %d, on chains %d" % (len(expected), len(set(on_chain) & expected)))
    if missing:
        faults += 1
        print("FAIL %d scan flip-flops on no chain, first %s" % (len(missing), missing[0]))
    if twice:
        faults += 1
        print("FAIL %d scan flip-flops on more than one chain, first %s" % (len(twice), twice[0]))

    if args.table:
        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        with open(args.table, "w") as handle:
            json.dump({"chains": chains}, handle, indent=1)

    print("scan chains %s" % ("broken" if faults else "traced"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
