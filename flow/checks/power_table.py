#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

from scan_flush import FLAVOUR, expand, read_modules

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("flip_flop", "clock_gate", "clock_tree", "hold", "macro", "logic")
KIND_TITLES = {"flip_flop": "flip-flops", "clock_gate": "clock gates", "clock_tree": "clock tree",
               "hold": "hold buffers", "macro": "macros", "logic": "logic"}
ENDPOINTS = ("scan link", "flip-flop data", "macro input", "output port", "other")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
HOLD = re.compile(r"^hold\d+$")
CLOCK_NAME = re.compile(r"^clkbuf_")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
PORT = 1 << 0
PARTITION = 1 << 1
UNIT_SHIFT = 2
TOLERANCE_MW = 0.001


class Fault(Exception):
    pass


def master(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def read_power(path):
    if not os.path.isfile(path):
        raise Fault("no power table %s" % path)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Fault("%s: no column %s" % (path, ", ".join(missing)))
        where = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != len(header):
                raise Fault("%s line %d: cannot parse %r" % (path, number, line[:80]))
            name, cell, *values = [fields[index] for index in where]
            try:
                internal, switching, leakage, total = (float(value) for value in values)
            except ValueError:
                raise Fault("%s line %d: cannot parse %r" % (path, number, line[:80]))
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Fault("%s line %d: total is not the sum of its parts" % (path, number))
            if name in rows:
                raise Fault("%s line %d: %s twice" % (path, number, name))
            rows[name] = (cell, total * 1e3)
    if not rows:
        raise Fault("%s holds no instance" % path)
    return rows


def read_config(path):
    if not os.path.isfile(path):
        raise Fault("no configuration %s" % path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    macro_mw = {}
    if "include" in config:
        macro_mw.update(read_config(config["include"]))
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    return macro_mw


def read_figure(path):
    if not os.path.isfile(path):
        raise Fault("no report %s" % path)
    with open(path) as handle:
        figure = json.load(handle).get("figures", {}).get("power_mw")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise Fault("%s gives no power_mw" % path)
    return figure


class Level:
    def __init__(self, name, top, netlist, models, macro_models, partition_models, power, macro_mw):
        self.name = name
        self.macro_models = macro_models
        self.partition_models = partition_models
        modules = read_modules([netlist], with_instances=True)
        if top not in modules:
            raise Fault("no module %s in %s" % (top, netlist))
        self.top = top
        self.module = modules[top]
        self.cells = read_modules(models, with_instances=False)
        self.power = power
        self.macro_mw = macro_mw
        self.partitions = set()
        self.connect()
        self.classify()

    def model(self, cell):
        found = self.cells.get(cell) or self.cells.get(FLAVOUR.sub("_ASAP7_75t_R", cell))
        if found is None:
            raise Fault("%s: no model of cell %s" % (self.name, cell))
        return found

    def canonical(self, net):
        seen = set()
        while net in self.module.assigns and net not in seen:
            seen.add(net)
            net = self.module.assigns[net]
        return net

    # nets, drivers and loads
    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(dict)
        for name, (cell, pins) in self.module.instances.items():
            model = self.model(cell)
            for pin, connection in pins.items():
                if pin not in model.ports:
                    raise Fault("%s: %s (%s) has no pin %s" % (self.name, name, cell, pin))
                for pin_bit, net in zip(model.bits(pin), expand(self.module, connection)):
                    net = self.canonical(net)
                    if net.startswith("1'b"):
                        continue
                    if model.ports[pin] == "output":
                        self.driver[net] = (name, pin_bit)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin_bit))
                        self.inputs[name][pin_bit] = net
        for port, direction in self.module.ports.items():
            for bit in self.module.bits(port):
                net = self.canonical(bit)
                if direction == "output":
                    self.loads[net].append(("port", bit))
                elif net not in self.driver:
                    self.driver[net] = ("port", bit)

    def classify(self):
        self.kind = {}
        self.physical = {}
        buffers = set()
        for name, (cell, _) in self.module.instances.items():
            base = master(cell)
            if PHYSICAL.match(base):
                continue
            model = self.model(cell)
            if cell in self.macro_models:
                self.kind[name] = "macro"
                if cell in self.partition_models:
                    if cell not in self.macro_mw:
                        raise Fault("%s: the configuration gives no power.macro_mw for the partition %s" % (self.name, cell))
                    self.partitions.add(name)
            elif FLOP.match(base):
                self.kind[name] = "flip_flop"
            elif GATE.match(base):
                self.kind[name] = "clock_gate"
            elif "CLK" in model.ports:
                raise Fault("%s: %s (%s) is clocked but neither a flip-flop nor a clock gate" % (self.name, name, cell))
            elif HOLD.match(name):
                if not BUFFER.match(base):
                    raise Fault("%s: %s is named as a hold buffer but is %s" % (self.name, name, cell))
                self.kind[name] = "hold"
            elif BUFFER.match(base):
                buffers.add(name)
            else:
                self.kind[name] = "logic"

        # buffers and inverters whose output reaches a clock pin through further ones
        clock = {}
        for start in buffers:
            stack = [start]
            entered = set()
            while stack:
                name = stack[-1]
                if name in clock:
                    stack.pop()
                    continue
                loads = [(load, pin_bit) for net in self.outputs[name] for load, pin_bit in self.loads[net]]
                pending = [load for load, _ in loads if load in buffers and load not in clock and load not in entered]
                if pending and name not in entered:
                    entered.add(name)
                    stack.extend(pending)
                    continue
                clock[name] = any(pin_bit in CLOCK_PINS or clock.get(load, False) for load, pin_bit in loads)
                stack.pop()
        for name in buffers:
            self.kind[name] = "clock_tree" if clock[name] else "logic"

        for name, (cell, _) in self.module.instances.items():
            if name not in self.kind:
                continue
            if name not in self.power:
                raise Fault("%s: %s (%s) is not in the power table" % (self.name, name, cell))
            if self.power[name][0] != cell:
                raise Fault("%s: %s is %s in the netlist and %s in the power table"
                            % (self.name, name, cell, self.power[name][0]))
        for name, (cell, power) in self.power.items():
            if PHYSICAL.match(master(cell)):
                self.physical[name] = power
            elif name not in self.module.instances:
                raise Fault("%s: %s (%s) of the power table is not in the netlist" % (self.name, name, cell))

    # units from names, then a forward trace to the first registers for the rest
    def assign_units(self):
        self.unit = {}
        for name, kind in self.kind.items():
            if "." in name:
                self.unit[name] = name.split(".")[0]
            elif kind in ("flip_flop", "clock_gate", "macro"):
                self.unit[name] = name if name in self.partitions else self.top
        names = sorted(set(self.unit.values()))
        self.unit_bit = {unit: 1 << (UNIT_SHIFT + index) for index, unit in enumerate(names)}
        self.unit_of_bit = {bit: unit for unit, bit in self.unit_bit.items()}

        endpoint = {name for name, kind in self.kind.items() if kind in ("flip_flop", "clock_gate", "macro")}
        reach = {}
        for start in self.kind:
            if start in endpoint or start in reach:
                continue
            stack = [start]
            entered = set()
            while stack:
                name = stack[-1]
                if name in reach:
                    stack.pop()
                    continue
                fanout = [load for net in self.outputs[name] for load, _ in self.loads[net]]
                pending = [load for load in fanout
                           if load != "port" and load not in endpoint and load not in reach and load not in entered]
                if pending and name not in entered:
                    entered.add(name)
                    stack.extend(pending)
                    continue
                mask = 0
                for load in fanout:
                    if load == "port":
                        mask |= PORT
                    elif load in self.partitions:
                        mask |= PARTITION
                    elif load in endpoint:
                        mask |= self.unit_bit[self.unit[load]]
                    else:
                        # a loop back to a cell on the stack adds nothing
                        mask |= reach.get(load, 0)
                reach[name] = mask
                stack.pop()

        self.spread = set()
        self.unassigned = {}
        for name, mask in reach.items():
            if name in self.unit:
                continue
            units = [unit for bit, unit in self.unit_of_bit.items() if mask & bit]
            if len(units) == 1:
                self.unit[name] = units[0]
            elif units:
                self.unit[name] = "shared"
                self.spread.add(name)
            else:
                reasons = [text for flag, text in ((PORT, "output ports"), (PARTITION, "partition inputs")) if mask & flag]
                self.unassigned[name] = " and ".join(reasons) or "no pin"
                self.unit[name] = "unassigned (%s)" % self.unassigned[name]

    def cell_power(self, name):
        cell = self.module.instances[name][0]
        return self.power[name][1] + self.macro_mw.get(cell, 0.0)

    # hold buffer chains, each by the pins it ends on
    def repeater(self, name):
        return self.kind.get(name) == "logic" and BUFFER.match(master(self.module.instances[name][0])) \
            and "A" in self.inputs[name]

    def upstream_hold(self, name):
        net = self.inputs[name].get("A")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net, ("port",))[0]
            if driver == "port":
                return False
            if self.kind[driver] == "hold":
                return True
            if not self.repeater(driver):
                return False
            net = self.inputs[driver]["A"]
        return False

    # hold buffer chains through repair buffers, each by the pins it ends on
    def hold_chains(self):
        chains = []
        holds = {name for name, kind in self.kind.items() if kind == "hold"}
        for start in sorted(holds):
            if "A" not in self.inputs[start]:
                raise Fault("%s: hold buffer %s has no input" % (self.name, start))
            if self.upstream_hold(start):
                continue
            members = []
            ends = []
            stack = [start]
            seen = set()
            while stack:
                name = stack.pop()
                if name in seen:
                    continue
                seen.add(name)
                if name in holds:
                    members.append(name)
                for net in self.outputs[name]:
                    for load, pin_bit in self.loads[net]:
                        if load in holds or load != "port" and self.repeater(load):
                            stack.append(load)
                        else:
                            ends.append((load, pin_bit))
            source = self.source(self.inputs[start]["A"])
            served = [self.endpoint(load, pin_bit, source) for load, pin_bit in ends]
            registers = [end for end in served if end[0] != "other"] or served
            kinds = {kind for kind, _ in registers}
            units = {unit for _, unit in registers}
            kind = kinds.pop() if len(kinds) == 1 else "other"
            unit = units.pop() if len(units) == 1 else "shared" if units else "none"
            chains.append({"first": start, "buffers": len(members), "source": source, "kind": kind, "unit": unit,
                           "ends": ", ".join("%s/%s" % end for end in ends) or "-"})
        counted = sum(chain["buffers"] for chain in chains)
        if counted != len(holds):
            raise Fault("%s: %d hold buffers, %d on traced chains" % (self.name, len(holds), counted))
        return chains

    def source(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return "undriven"
            name, pin_bit = driver
            if name == "port":
                return "input port"
            kind = self.kind[name]
            if kind in ("hold", "logic", "clock_tree") and BUFFER.match(master(self.module.instances[name][0])) \
                    and "A" in self.inputs[name]:
                net = self.inputs[name]["A"]
                continue
            if name in self.partitions:
                return "partition output %s/%s" % (name, pin_bit)
            if kind == "flip_flop":
                return "flip-flop %s" % pin_bit
            return KIND_TITLES[kind].rstrip("s") if kind != "logic" else "logic"
        return "buffer loop"

    def endpoint(self, load, pin_bit, source):
        if load == "port":
            return ("output port", self.top)
        kind = self.kind[load]
        unit = self.unit[load]
        if kind == "macro":
            return ("macro input", unit)
        if kind == "flip_flop" and pin_bit == "SI":
            if source == "flip-flop QN" or source.startswith("partition output"):
                return ("scan link", unit)
            return ("other", unit)
        if kind == "flip_flop" and pin_bit == "D":
            return ("flip-flop data", unit)
        return ("other", unit)


def power_rows(level):
    table = defaultdict(lambda: {"cells": 0, "flip_flops": 0, **{kind: 0.0 for kind in KINDS}})
    for name, kind in level.kind.items():
        row = table[level.unit[name]]
        row["cells"] += 1
        row[kind] += level.cell_power(name)
        if kind == "flip_flop":
            row["flip_flops"] += 1
    rows = []
    for unit in sorted(table, key=lambda unit: (unit == "shared", unit.startswith("unassigned"), unit)):
        row = table[unit]
        rows.append([level.name, unit, row["cells"], row["flip_flops"]] + [row[kind] for kind in KINDS]
                    + [sum(row[kind] for kind in KINDS)])
    total = [level.name, "total", sum(row[2] for row in rows), sum(row[3] for row in rows)]
    total += [sum(row[4 + index] for row in rows) for index in range(len(KINDS) + 1)]
    rows.append(total)
    rows.append([level.name, "fill, tap and decap", len(level.physical), 0] + [0.0] * len(KINDS)
                + [sum(level.physical.values())])
    return rows


def hold_rows(level, chains):
    groups = defaultdict(lambda: [0, 0])
    for chain in chains:
        source = chain["source"]
        origin = "partition output" if source.startswith("partition output") else source
        key = (chain["kind"], chain["unit"], origin)
        groups[key][0] += 1
        groups[key][1] += chain["buffers"]
    order = {kind: index for index, kind in enumerate(ENDPOINTS)}
    return [[level.name, kind, unit, origin, chains_count, buffers]
            for (kind, unit, origin), (chains_count, buffers) in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1:]))]


def format_cell(value):
    return "%.3f" % value if isinstance(value, float) else str(value)


def write_tables(out, stem, title, header, rows, rst=True):
    with open(os.path.join(out, stem + ".tsv"), "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(format_cell(value) for value in row) + "\n")
    if not rst:
        return
    with open(os.path.join(out, stem + ".rst"), "w") as handle:
        handle.write(".. list-table:: %s\n   :header-rows: 1\n\n" % title)
        for row in [header] + rows:
            handle.write("\n".join(("   * - " if index == 0 else "     - ") + format_cell(value)
                                   for index, value in enumerate(row)) + "\n")


def main():
    parser = argparse.ArgumentParser(description="power and hold buffers of the top and the partition by unit and kind")
    for level in ("top", "bank"):
        parser.add_argument("--%s-power" % level, required=True, help="per-instance power table")
        parser.add_argument("--%s-report" % level, required=True, help="report.json of the same power run")
        parser.add_argument("--%s-netlist" % level, required=True, help="routed netlist with the hold buffers")
        parser.add_argument("--%s-config" % level, required=True, help="sign-off configuration of the run")
    parser.add_argument("--top", default="kvc_top")
    parser.add_argument("--bank", default="kvc_bank")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    stdcells = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    macros = sorted(glob.glob(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "models", "fake*.v")))
    if not stdcells or not macros:
        raise Fault("no cell models under %s or rtl/models" % platform)

    power_table = []
    hold_table = []
    chain_table = []
    unassigned_table = []
    summary = []
    for name, top, partition_netlists in (("partition", args.bank, []), ("top", args.top, [args.bank_netlist])):
        prefix = "top" if name == "top" else "bank"
        netlist = getattr(args, prefix + "_netlist")
        if not os.path.isfile(netlist):
            raise Fault("no netlist %s" % netlist)
        macro_mw = read_config(getattr(args, prefix + "_config"))
        figure = read_figure(getattr(args, prefix + "_report"))
        power = read_power(getattr(args, prefix + "_power"))
        macro_models = set(read_modules(macros + partition_netlists, with_instances=False))
        partition_models = {args.bank} if partition_netlists else set()
        level = Level(name, top, netlist, stdcells + macros + partition_netlists, macro_models, partition_models,
                      power, macro_mw)
        level.assign_units()

        rows = power_rows(level)
        total = rows[-2][-1] + rows[-1][-1]
        if abs(total - figure) > TOLERANCE_MW:
            raise Fault("%s: the table and the macros' configured power add up to %.4f mW, the report says %.4f mW"
                        % (name, total, figure))
        chains = level.hold_chains()
        power_table += rows
        hold_table += hold_rows(level, chains)
        chain_table += [[name, chain["first"], chain["buffers"], chain["kind"], chain["unit"], chain["source"],
                         chain["ends"]] for chain in chains]
        unassigned_table += [[name, cell, level.module.instances[cell][0], level.kind[cell], level.cell_power(cell),
                              reason] for cell, reason in sorted(level.unassigned.items())]

        by_kind = rows[-2]
        own = [row for row in rows[:-2] if row[1] not in level.partitions]
        own_kind = [sum(row[4 + index] for row in own) for index in range(len(KINDS) + 1)]
        summary.append("%s %s: %.3f mW (report %.3f mW), %d flip-flops" % (name, top, total, figure, by_kind[3]))
        summary.append("  own: " + ", ".join("%s %.3f" % (KIND_TITLES[kind], own_kind[index])
                                             for index, kind in enumerate(KINDS)) + ", total %.3f mW" % own_kind[-1])
        if level.partitions:
            cells = sorted(level.partitions)
            each = level.macro_mw.get(args.bank, 0.0)
            summary.append("  partitions: %d x %.3f mW = %.3f mW" % (len(cells), each,
                                                                     sum(level.cell_power(cell) for cell in cells)))
        for row in rows[:-2]:
            if row[1] in level.partitions:
                continue
            summary.append("  %-34s %6d flip-flops %9.3f mW" % (row[1], row[3], row[-1]))
        summary.append("  fill, tap and decap: %d cells, %.3f mW" % (rows[-1][2], rows[-1][-1]))
        summary.append("  assigned by trace: %d cells, %d of them reach registers of several units (shared, %.3f mW), "
                       "%d unassigned (%.3f mW)" % (sum(1 for cell in level.unit if "." not in cell
                                                        and level.kind[cell] not in ("flip_flop", "clock_gate", "macro")),
                                                    len(level.spread), sum(level.cell_power(cell) for cell in level.spread),
                                                    len(level.unassigned),
                                                    sum(level.cell_power(cell) for cell in level.unassigned)))
        tree = {cell for cell, kind in level.kind.items() if kind == "clock_tree"}
        named = {cell for cell in level.kind if CLOCK_NAME.match(cell)}
        summary.append("  clock tree: %d buffers and inverters on clock nets, %d of them not named as the tree's, "
                       "%d so named off clock nets" % (len(tree), len(tree - named), len(named - tree)))
        kinds = Counter()
        buffers = Counter()
        for chain in chains:
            kinds[chain["kind"]] += 1
            buffers[chain["kind"]] += chain["buffers"]
        summary.append("  hold buffers: %d in %d chains; " % (sum(buffers.values()), len(chains))
                       + ", ".join("%s %d (%d buffers)" % (kind, kinds[kind], buffers[kind]) for kind in ENDPOINTS))

    os.makedirs(args.out, exist_ok=True)
    write_tables(args.out, "power", "Power by unit and kind of cell (mW)",
                 ["level", "unit", "cells", "flip-flops"] + ["%s mW" % KIND_TITLES[kind] for kind in KINDS] + ["total mW"],
                 power_table)
    write_tables(args.out, "hold", "Hold buffer chains by endpoint",
                 ["level", "endpoint", "unit", "source", "chains", "buffers"], hold_table)
    write_tables(args.out, "hold_chains", "Hold buffer chains",
                 ["level", "first buffer", "buffers", "endpoint", "unit", "source", "ends"], chain_table, rst=False)
    write_tables(args.out, "unassigned", "Cells that reach no register",
                 ["level", "instance", "cell", "kind", "mW", "reaches"], unassigned_table, rst=False)
    print("\n".join(summary))
    print("tables in %s" % args.out)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print("power table: %s; FAIL" % fault)
        sys.exit(1)
