#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys
import threading
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DRIVE = re.compile(r"^(?P<family>.+?)(?:x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_\w+$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
CONST = {"1'b0": "<0>", "1'b1": "<1>"}
WIDTH = 4096
PROOF_VARS = 22
TRIVIAL = 16


class EcoError(Exception):
    pass


def family(master):
    match = DRIVE.match(master)
    return match.group("family") if match else master


# liberty: directions, functions, clock pins and which cells hold state
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.buses = set()
        self.state = False
        self.flop = False


def read_liberty(paths):
    cells = {}
    header = re.compile(r"\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\"()]*?)\"?\s*\)\s*\{")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = pin = None
            pin_depth = 0
            for line in handle:
                match = header.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin, pin_depth = name, depth
                        if kind == "bus":
                            cell.buses.add(name)
                    elif cell is not None:
                        cell.state = True
                        cell.flop = cell.flop or kind == "ff"
                elif cell is not None:
                    found = attribute.match(line)
                    if found:
                        key, value = found.group(1), found.group(2).strip()
                        if key == "clock_gating_integrated_cell":
                            cell.state = True
                        elif pin is not None and key == "direction":
                            cell.directions.setdefault(pin, value)
                        elif pin is not None and key == "function":
                            cell.functions.setdefault(pin, value)
                        elif pin is not None and key == "clock" and value == "true":
                            cell.clocks.add(pin)
                bare = re.sub(r'"[^"]*"', "", line)
                depth += bare.count("{") - bare.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= 1:
                    cell = None
    return cells


def direction(cell, pin):
    return cell.directions.get(pin) or cell.directions.get(re.sub(r"\[\d+\]$", "", pin))


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(m ^ {parse_unary()})"
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "m"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(m ^ {value})"
        return value

    code = parse_or()
    if position != len(tokens):
        raise EcoError(f"cannot read function '{text}'")
    return eval(f"lambda v, m: {code}")


# gate-level verilog: one flat module, every bus pin split into bits
class Netlist:
    def __init__(self, path, cells, data=None):
        self.path = path
        self.cells = cells
        self.insts = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        if data is None:
            self._read(Path(path).read_text())
        else:
            self.insts, self.ports, self.port_net = data
        for name, (master, pins) in self.insts.items():
            cell = self.cell(master)
            for pin, net in pins.items():
                if net is None or net in CONST.values():
                    continue
                kind = direction(cell, pin) if cell else None
                if kind == "output":
                    self.driver[net] = (name, pin)
                elif kind == "input":
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("<port>", port)
            elif kind == "output":
                self.loads[self.port_net.get(port, port)].append(("<port>", port))

    def cell(self, master):
        return self.cells.get(master)

    def _read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        ranges = {}
        statement = []
        modules = 0
        for token in tokens:
            if token != ";":
                statement.append(token)
                continue
            while statement and statement[0] == "endmodule":
                statement.pop(0)
            if statement:
                if statement[0] == "module":
                    modules += 1
                    if modules > 1:
                        raise EcoError(f"{self.path}: more than one module")
                else:
                    self._statement(statement, ranges)
            statement = []

    def _name(self, token):
        return token[1:] if token.startswith("\\") else token

    def _expression(self, tokens, ranges):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if token in CONST:
                bits.append(CONST[token])
                position += 1
                continue
            if re.match(r"\d+'[bB]", token):
                bits.extend("<1>" if bit == "1" else "<0>" for bit in token.split("'")[1][1:].replace("_", ""))
                position += 1
                continue
            name = self._name(token)
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                close = tokens.index("]", position)
                select = tokens[position + 1:close]
                position = close + 1
                if ":" in select:
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                else:
                    bits.append(f"{name}[{select[0]}]")
            elif name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(name)
        return bits

    def _statement(self, tokens, ranges):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = self._name(token)
                if width:
                    ranges[name] = width
                if head != "wire":
                    if width:
                        high, low = width
                        step = -1 if high >= low else 1
                        for index in range(high, low + step, step):
                            self.ports[f"{name}[{index}]"] = head
                    else:
                        self.ports[name] = head
            return
        if head == "assign":
            equals = tokens.index("=")
            left = self._expression(tokens[1:equals], ranges)
            right = self._expression(tokens[equals + 1:], ranges)
            for target, source in zip(left, right):
                self.port_net[target] = source
            return
        master, name = tokens[0], self._name(tokens[1])
        pins = {}
        position = tokens.index("(", 2) + 1
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth, start = 0, position + 2
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self._expression(tokens[start + 1:end], ranges)
            cell = self.cell(master)
            if cell is not None and pin in cell.buses:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = bits[0] if bits else None
            position = end + 1
        self.insts[name] = (master, pins)

    def boundary(self, name):
        cell = self.cell(self.insts[name][0])
        return cell is None or cell.state or not cell.functions

    def inputs(self, name):
        master, pins = self.insts[name]
        cell = self.cell(master)
        return sorted(pin for pin in pins if direction(cell, pin) == "input")

    def outputs(self, name):
        master, pins = self.insts[name]
        cell = self.cell(master)
        return sorted(pin for pin in pins if direction(cell, pin) == "output")


# what a net computes: a structural key, a signature over random values of the boundary, and its support
class Cones:
    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.mask = (1 << WIDTH) - 1
        self.keys = {}
        self.signatures = {}
        self.supports = {}
        self.functions = {}

    def variable(self, net):
        if net in CONST.values():
            return None
        source = self.netlist.driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == "<port>":
            return f"P:{pin}"
        if self.netlist.boundary(name):
            return f"Q:{name}/{pin}"
        return ""

    def gate(self, net):
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.insts[name]
        return name, pin, master, pins

    def key(self, net):
        if net in self.keys:
            return self.keys[net]
        if net in CONST.values():
            return net
        variable = self.variable(net)
        if variable is None:
            result = "<0>"
        elif variable:
            result = variable
        else:
            name, pin, master, pins = self.gate(net)
            kind = family(master)
            inputs = [self.key(pins.get(input_pin) or "<0>") for input_pin in self.netlist.inputs(name)]
            if kind == "BUF":
                result = inputs[0]
            else:
                if SYMMETRIC.match(kind):
                    inputs.sort()
                text = f"{kind}.{pin}({','.join(inputs)})"
                result = "H:" + hashlib.sha1(text.encode()).hexdigest()[:20]
        self.keys[net] = result
        return result

    def random_value(self, variable):
        return random.Random(f"{self.seed}:{variable}").getrandbits(WIDTH)

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        if net == "<1>":
            return self.mask
        variable = self.variable(net)
        if variable is None:
            result = 0
        elif variable:
            result = self.random_value(variable)
        else:
            result = self.evaluate(net, self.signature, self.mask)
        self.signatures[net] = result
        return result

    def evaluate(self, net, value_of, mask):
        name, pin, master, pins = self.gate(net)
        cell = self.netlist.cell(master)
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(cell.functions[pin])
        values = {input_pin: value_of(pins.get(input_pin) or "<0>") for input_pin in self.netlist.inputs(name)}
        return self.functions[key](values, mask)

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        variable = self.variable(net)
        if variable is None:
            result = frozenset()
        elif variable:
            result = frozenset([variable])
        else:
            name, pin, master, pins = self.gate(net)
            result = frozenset()
            for input_pin in self.netlist.inputs(name):
                part = self.support(pins.get(input_pin) or "<0>")
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > PROOF_VARS:
                    result = None
                    break
        self.supports[net] = result
        return result

    def exhaustive(self, net, patterns, mask):
        memo = {}

        def value_of(item):
            if item in memo:
                return memo[item]
            if item == "<1>":
                return mask
            variable = self.variable(item)
            if variable is None:
                result = 0
            elif variable:
                result = patterns[variable]
            else:
                result = self.evaluate(item, value_of, mask)
            memo[item] = result
            return result

        return value_of(net)


def trivial(signature):
    ones = bin(signature).count("1")
    return ones < TRIVIAL or WIDTH - ones < TRIVIAL


def prove(left_cones, left_net, right_cones, right_net):
    """True or False when the two nets were compared over every value of their joint support, else None."""
    left = left_cones.support(left_net)
    right = right_cones.support(right_net)
    if left is None or right is None or len(left | right) > PROOF_VARS:
        return None
    variables = sorted(left | right)
    size = 1 << len(variables)
    mask = (1 << size) - 1
    patterns = {}
    for index, variable in enumerate(variables):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        width = block * 2
        while width < size:
            pattern |= pattern << width
            width *= 2
        patterns[variable] = pattern & mask
    return left_cones.exhaustive(left_net, patterns, mask) == right_cones.exhaustive(right_net, patterns, mask)


def endpoints(netlist):
    result = {}
    for name in netlist.insts:
        if netlist.boundary(name):
            pins = netlist.insts[name][1]
            for pin in netlist.inputs(name):
                result[(name, pin)] = pins.get(pin)
    for port, kind in netlist.ports.items():
        if kind == "output":
            result[("<port>", port)] = netlist.port_net.get(port, port)
    return result


def same_function(frozen_cones, frozen_net, patched_cones, patched_net):
    """Whether two endpoints compute the same, and how that was found."""
    if frozen_net is None or patched_net is None:
        return frozen_net == patched_net, "open"
    if frozen_cones.key(frozen_net) == patched_cones.key(patched_net):
        return True, "structure"
    if frozen_cones.signature(frozen_net) != patched_cones.signature(patched_net):
        return False, "simulation"
    proof = prove(frozen_cones, frozen_net, patched_cones, patched_net)
    if proof is not None:
        return proof, "proof"
    if trivial(patched_cones.signature(patched_net)):
        return False, "rare values"
    return True, "simulation"


# the patch on the routed netlist
class Patch:
    def __init__(self, frozen, patched, routed, seed):
        self.frozen = frozen
        self.patched = patched
        self.routed = routed
        self.frozen_cones = Cones(frozen, seed)
        self.patched_cones = Cones(patched, seed)
        self.routed_cones = Cones(routed, seed)
        self.cells = []
        self.nets = []
        self.connects = []
        self.rewired = []
        self.removed = set()
        self.registers = []
        self.clock_groups = {}
        self.resolved = {}
        self.names = set(routed.insts)
        self.by_key = defaultdict(list)
        self.by_signature = defaultdict(list)
        self.matched = defaultdict(int)
        self.ties = {}
        self.dirty = set()
        self.alias = {}
        self.substitutions = []

    def unique(self, base):
        name = re.sub(r"[^A-Za-z0-9_]", "_", base).strip("_")
        name = f"eco_{name}"
        candidate, count = name, 1
        while candidate in self.names:
            candidate = f"{name}_{count}"
            count += 1
        self.names.add(candidate)
        return candidate

    def compare(self):
        old = endpoints(self.frozen)
        new = endpoints(self.patched)
        self.changed = []
        self.restructured = defaultdict(list)
        self.added = [name for name in self.patched.insts
                      if self.patched.boundary(name) and name not in self.frozen.insts]
        self.dropped = [name for name in self.frozen.insts
                        if self.frozen.boundary(name) and name not in self.patched.insts]
        for name in self.added + self.dropped:
            if name in self.added and name in self.routed.insts:
                raise EcoError(f"{name} is new to synthesis but stands in the layout")
        for endpoint, net in sorted(new.items()):
            name, pin = endpoint
            if name in self.added:
                continue
            if endpoint not in old:
                raise EcoError(f"{name}/{pin} has no counterpart in the frozen netlist")
            if name != "<port>" and family(self.frozen.insts[name][0]) != family(self.patched.insts[name][0]):
                raise EcoError(f"{name} changes from {self.frozen.insts[name][0]} to {self.patched.insts[name][0]}")
            equal, how = same_function(self.frozen_cones, old[endpoint], self.patched_cones, net)
            if equal:
                if how != "structure":
                    self.restructured[how].append(endpoint)
                continue
            cell = self.patched.cell(self.patched.insts[name][0]) if name != "<port>" else None
            if cell is not None and pin in cell.clocks:
                raise EcoError(f"the clock of {name} changes; a change to the clock tree is not made here")
            self.changed.append((endpoint, how))

    def index_routed(self):
        clock = self.clock_network()
        for net, (name, pin) in self.routed.driver.items():
            if name in clock or name == "<port>":
                continue
            self.by_key[self.routed_cones.key(net)].append(net)
            signature = self.routed_cones.signature(net)
            if not trivial(signature):
                self.by_signature[signature].append(net)

    # substitution: a routed net whose loads, given a net of the patched netlist, mend changed endpoints
    # and leave every other one as it was; the rest of the routed logic stays
    def levels(self):
        routed = self.routed
        level = {}

        def gate_level(name):
            if name in level:
                return level[name]
            level[name] = 0
            pins = routed.insts[name][1]
            inputs = [net_level(pins.get(pin)) for pin in routed.inputs(name) if pins.get(pin)]
            level[name] = 1 + max(inputs or [0])
            return level[name]

        def net_level(net):
            source = routed.driver.get(net)
            if not source or source[0] == "<port>" or routed.boundary(source[0]):
                return 0
            return gate_level(source[0])

        for name in routed.insts:
            if not routed.boundary(name):
                gate_level(name)
        return level

    def routed_value(self, net):
        if net in self.alias:
            return self.patched_cones.signature(self.alias[net])
        return self.routed_cones.signature(net)

    def fanout(self, net):
        routed = self.routed
        gates, ends, nets = set(), set(), set()
        stack = [net]
        while stack:
            item = stack.pop()
            for name, pin in routed.loads.get(item, []):
                if name == "<port>":
                    ends.add(("<port>", pin))
                elif routed.boundary(name):
                    ends.add((name, pin))
                elif name not in gates:
                    gates.add(name)
                    for output in routed.outputs(name):
                        output_net = routed.insts[name][1].get(output)
                        if output_net and output_net not in nets:
                            nets.add(output_net)
                            stack.append(output_net)
        return gates, ends, nets

    def end_net(self, end):
        name, pin = end
        if name == "<port>":
            return self.routed.port_net.get(pin, pin)
        return self.routed.insts[name][1].get(pin)

    def try_substitution(self, net, value, cone, level, targets):
        gates, ends, nets = cone
        values = {net: value}

        def value_of(item):
            if item in values:
                return values[item]
            return self.routed_value(item)

        for name in sorted(gates, key=lambda gate: level.get(gate, 0)):
            pins = self.routed.insts[name][1]
            for output in self.routed.outputs(name):
                output_net = pins.get(output)
                if output_net:
                    values[output_net] = self.routed_cones.evaluate(output_net, value_of, self.routed_cones.mask)
        fixed = []
        for end in ends:
            end_net = self.end_net(end)
            if end_net is None:
                continue
            result = values.get(end_net, value) if end_net != net else value
            if end in targets:
                if result == targets[end]:
                    fixed.append(end)
            elif result != self.routed_value(end_net):
                return None, values
        return fixed, values

    def rectify(self):
        routed = self.routed
        clock = self.clock_network()
        targets = {}
        for (name, pin), how in self.changed:
            end = (name, pin)
            targets[end] = self.patched_cones.signature(self._endpoint_net(name, pin))
        level = self.levels()
        cones = {}
        while targets:
            difference = 0
            for end, target in targets.items():
                difference |= self.routed_value(self.end_net(end)) ^ target
            care = self.routed_cones.mask ^ difference
            index = defaultdict(list)
            for net in self.patched.driver:
                index[self.patched_cones.signature(net) & care].append(net)
            candidates = set()
            stack = [self.end_net(end) for end in targets]
            while stack:
                net = stack.pop()
                if not net or net in candidates:
                    continue
                source = routed.driver.get(net)
                if not source or source[0] == "<port>" or routed.boundary(source[0]) or source[0] in clock:
                    continue
                candidates.add(net)
                pins = routed.insts[source[0]][1]
                stack.extend(pins.get(pin) for pin in routed.inputs(source[0]))
            best = None
            for net in sorted(candidates):
                current = self.routed_value(net)
                options = [option for option in index.get(current & care, [])
                           if self.patched_cones.signature(option) != current]
                if not options:
                    continue
                if net not in cones:
                    cones[net] = self.fanout(net)
                for option in options:
                    fixed, values = self.try_substitution(net, self.patched_cones.signature(option), cones[net],
                                                          level, targets)
                    if not fixed:
                        continue
                    score = (len(fixed), -self.cost(option), -level.get(routed.driver[net][0], 0))
                    if best is None or score > best[0]:
                        best = (score, net, option, fixed, values)
            if best is None:
                break
            _, net, option, fixed, values = best
            self.substitutions.append((net, option))
            self.alias[net] = option
            self.dirty |= cones[net][2]
            for item, value in values.items():
                if item != net:
                    self.routed_cones.signatures[item] = value
            for end in fixed:
                del targets[end]
            cones = {}
        self.changed = [(end, how) for end, how in self.changed if end in targets]

    def cost(self, net, seen=None):
        """Cells that building the patched net would take, roughly."""
        seen = set() if seen is None else seen
        if net in seen or net is None:
            return 0
        seen.add(net)
        source = self.patched.driver.get(net)
        if not source or source[0] == "<port>" or self.patched.boundary(source[0]):
            return 0
        signature = self.patched_cones.signature(net)
        if any(candidate not in self.dirty for candidate in self.by_signature.get(signature, [])):
            return 0
        name = source[0]
        pins = self.patched.insts[name][1]
        own = 0 if family(self.patched.insts[name][0]) == "BUF" else 1
        return own + sum(self.cost(pins.get(pin), seen) for pin in self.patched.inputs(name))

    def routed_ref(self, net):
        """A reference to a routed net by its driver, or None where the driver goes."""
        name, pin = self.routed.driver[net]
        if name in self.removed:
            return None
        return ("pin", name, pin)

    def port_ref(self, port):
        net = self.routed.port_net.get(port, port)
        buffers = [(name, pin) for name, pin in self.routed.loads.get(net, [])
                   if name != "<port>" and family(self.routed.insts[name][0]) == "BUF"]
        if buffers:
            return ("pin", buffers[0][0], "Y")
        if self.routed.loads.get(net):
            return ("port", port)
        # an unread port gets its input buffer, as the layout gave the others
        if ("input", port) not in self.resolved:
            name = self.unique(f"input_{port}")
            output = self.unique(f"input_{port}_net")
            self.cells.append((name, "BUFx2_ASAP7_75t_R"))
            self.nets.append(output)
            self.connects.append((name, "A", ("port", port)))
            self.connects.append((name, "Y", ("net", output)))
            self.resolved[("input", port)] = ("net", output)
        return self.resolved[("input", port)]

    def tie(self, constant):
        if constant not in self.ties:
            master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if constant == "<1>" else ("TIELOx1_ASAP7_75t_R", "L")
            name = self.unique("tie_hi" if constant == "<1>" else "tie_lo")
            net = self.unique(f"{name}_net")
            self.cells.append((name, master))
            self.nets.append(net)
            self.connects.append((name, pin, ("net", net)))
            self.ties[constant] = ("net", net)
        return self.ties[constant]

    def reuse(self, net):
        """A routed net that computes what the patched netlist's net does, or None."""
        for candidate in self.by_key.get(self.patched_cones.key(net), []):
            if candidate in self.dirty:
                continue
            ref = self.routed_ref(candidate)
            if ref:
                self.matched["structure"] += 1
                return ref
        signature = self.patched_cones.signature(net)
        if trivial(signature):
            return None
        for candidate in self.by_signature.get(signature, []):
            if candidate in self.dirty:
                continue
            proof = prove(self.routed_cones, candidate, self.patched_cones, net)
            if proof is False:
                continue
            ref = self.routed_ref(candidate)
            if ref:
                self.matched["proof" if proof else "simulation"] += 1
                return ref
        return None

    def resolve(self, net):
        if net is None:
            return self.tie("<0>")
        if net in self.resolved:
            return self.resolved[net]
        if net in CONST.values():
            return self.tie(net)
        source = self.patched.driver.get(net)
        if source is None:
            return self.tie("<0>")
        name, pin = source
        if name == "<port>":
            ref = self.port_ref(pin)
        elif self.patched.boundary(name):
            if name in self.added:
                ref = ("net", self.register_nets[(name, pin)])
            elif name in self.routed.insts:
                ref = ("pin", name, pin)
            else:
                raise EcoError(f"{name} drives {net} but is not in the layout")
        elif family(self.patched.insts[name][0]) == "BUF":
            ref = self.resolve(self.patched.insts[name][1].get("A"))
        else:
            ref = self.reuse(net)
            if ref is None:
                ref = self.copy(name, net)
        self.resolved[net] = ref
        return ref

    def copy(self, name, net):
        master, pins = self.patched.insts[name]
        copy_name = self.unique(name)
        self.cells.append((copy_name, master))
        result = None
        for pin in self.patched.outputs(name):
            output = pins.get(pin)
            if output is None:
                continue
            ref = ("net", self.unique(f"{copy_name}_{pin}"))
            self.nets.append(ref[1])
            self.connects.append((copy_name, pin, ref))
            self.resolved[output] = ref
            if output == net:
                result = ref
        for pin in self.patched.inputs(name):
            self.connects.append((copy_name, pin, self.resolve(pins.get(pin))))
        return result

    def build(self):
        self.register_nets = {}
        for name in self.added:
            master, pins = self.patched.insts[name]
            self.names.add(name)
            self.cells.append((name, master))
            for pin in self.patched.outputs(name):
                if pins.get(pin):
                    net = self.unique(f"{name}_{pin}")
                    self.nets.append(net)
                    self.register_nets[(name, pin)] = net
                    self.connects.append((name, pin, ("net", net)))
        for name in self.dropped:
            self.removed.add(name)
        for net, option in self.substitutions:
            ref = self.resolve(option)
            for name, pin in self.routed.loads.get(net, []):
                self.rewired.append((name, pin, ref))
        for (name, pin), how in self.changed:
            ref = self.resolve(self._endpoint_net(name, pin))
            self.rewired.append(self.routed_endpoint(name, pin) + (ref,))
        for name in self.added:
            master, pins = self.patched.insts[name]
            cell = self.patched.cell(master)
            for pin in self.patched.inputs(name):
                if pin in cell.clocks:
                    group = self.clock_group(pins.get(pin))
                    self.registers.append((name, pin, group))
                else:
                    self.connects.append((name, pin, self.resolve(pins.get(pin))))

    def _endpoint_net(self, name, pin):
        if name == "<port>":
            return self.patched.port_net.get(pin, pin)
        return self.patched.insts[name][1].get(pin)

    def routed_endpoint(self, name, pin):
        if name != "<port>":
            return (name, pin)
        net = self.routed.port_net.get(pin, pin)
        source = self.routed.driver.get(net)
        if source and source[0] != "<port>" and family(self.routed.insts[source[0]][0]) == "BUF" \
                and len(self.routed.loads[net]) == 1:
            return (source[0], "A")
        return ("<port>", pin)

    def clock_group(self, net):
        peers = sorted(name for name, pin in self.patched.loads.get(net, [])
                       if name in self.routed.insts and name not in self.added
                       and self.patched.cell(self.patched.insts[name][0]).flop)
        if not peers:
            raise EcoError(f"no register of the layout shares the clock net {net}")
        group = f"clock{len(self.clock_groups)}"
        self.clock_groups[group] = peers
        return group

    def clock_network(self):
        routed = self.routed
        stack = []
        for master, pins in routed.insts.values():
            cell = routed.cell(master)
            if cell is not None:
                stack.extend(pins.get(pin) for pin in cell.clocks)
        marked, seen = set(), set()
        while stack:
            net = stack.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            source = routed.driver.get(net)
            if not source or source[0] == "<port>":
                continue
            name = source[0]
            cell = routed.cell(routed.insts[name][0])
            if cell is None or cell.state and not cell.clocks:
                continue
            marked.add(name)
            pins = routed.insts[name][1]
            stack.extend(pins.get(pin) for pin in routed.inputs(name) if not cell.state or pin in cell.clocks)
        return marked

    def edited(self):
        """The routed netlist with the edits applied."""
        routed = self.routed
        insts = {name: (master, dict(pins)) for name, (master, pins) in routed.insts.items() if name not in self.removed}
        port_net = dict(routed.port_net)

        def net_of(ref):
            if ref[0] == "net":
                return ref[1]
            if ref[0] == "port":
                return port_net.get(ref[1], ref[1])
            pins = insts[ref[1]][1]
            if pins.get(ref[2]) is None:
                pins[ref[2]] = f"<{ref[1]}/{ref[2]}>"
            return pins[ref[2]]

        for name, master in self.cells:
            insts[name] = (master, {})
        for name, pin, ref in self.connects + self.rewired:
            if name == "<port>":
                port_net[pin] = net_of(ref)
            elif name in insts:
                insts[name][1][pin] = net_of(ref)
        return Netlist("edited layout", routed.cells, (insts, dict(routed.ports), port_net))

    def sweep(self):
        # a removed flip-flop's chain closes over it
        routed = self.routed
        for name in self.dropped:
            pins = routed.insts[name][1]
            for load, load_pin in routed.loads.get(pins.get("QN"), []):
                if load_pin == "SI" and load not in self.dropped and pins.get("SI"):
                    # the chain closes over a run of removed flip-flops to the first one kept
                    source = routed.driver.get(pins["SI"])
                    while source[0] in self.dropped and routed.insts[source[0]][1].get("SI"):
                        source = routed.driver.get(routed.insts[source[0]][1]["SI"])
                    ref = ("port", source[1]) if source[0] == "<port>" else ("pin",) + source
                    self.connects.append((load, "SI", ref))

        # gates that the edits leave without loads go, new ones too
        edited = self.edited()
        clock = self.clock_network()
        new = {name for name, _ in self.cells}
        loads = {net: len(items) for net, items in edited.loads.items()}

        def dead(name):
            if name in clock or name in gone or edited.boundary(name):
                return False
            pins = edited.insts[name][1]
            outputs = [pins.get(pin) for pin in edited.outputs(name) if pins.get(pin)]
            if any(loads.get(net, 0) > 0 for net in outputs):
                return False
            return name in new or any(routed.loads.get(net) for net in outputs)

        gone = set()
        stack = [name for name in edited.insts if name in new or name in routed.insts]
        while stack:
            name = stack.pop()
            if not dead(name):
                continue
            gone.add(name)
            pins = edited.insts[name][1]
            for pin in edited.inputs(name):
                net = pins.get(pin)
                if net:
                    loads[net] = loads.get(net, 0) - 1
                    source = edited.driver.get(net)
                    if source and source[0] != "<port>":
                        stack.append(source[0])
        self.removed |= gone - new
        self.cells = [(name, master) for name, master in self.cells if name not in gone]
        kept = {name for name, _ in self.cells}
        self.connects = [item for item in self.connects if item[0] in kept or item[0] in routed.insts and item[0] not in gone]
        self.rewired = [item for item in self.rewired if item[0] == "<port>" or item[0] not in gone]
        used = {ref[1] for _, _, ref in self.connects + self.rewired if ref[0] == "net"}
        self.nets = [net for net in self.nets if net in used]

    def verify(self, seed):
        """The routed netlist with the edits, against the patched netlist at every endpoint."""
        edited = self.edited()
        edited_cones = Cones(edited, seed)
        patched_cones = Cones(self.patched, seed)
        frozen_cones = Cones(self.frozen, seed)
        routed_cones = Cones(self.routed, seed)
        frozen_ends = endpoints(self.frozen)
        misses = []
        self.inserted = []
        for (name, pin), net in endpoints(self.patched).items():
            cell = self.patched.cell(self.patched.insts[name][0]) if name != "<port>" else None
            if cell is not None and pin in cell.clocks:
                continue
            # outputs that the layout drives on its own, such as the scan outputs, are not the patch's to match
            if name == "<port>" and (name, pin) in frozen_ends:
                routed_net = self.end_net((name, pin))
                frozen_net = frozen_ends[(name, pin)]
                before = routed_cones.signature(routed_net) if routed_net else 0
                if before != (frozen_cones.signature(frozen_net) if frozen_net else 0):
                    self.inserted.append(f"{name}/{pin}")
                    continue
            if name == "<port>":
                edited_net = edited.port_net.get(pin, pin)
            else:
                edited_net = edited.insts[name][1].get(pin)
            left = edited_cones.signature(edited_net) if edited_net else 0
            right = patched_cones.signature(net) if net else 0
            if left != right:
                misses.append(f"{name}/{pin}")
        if misses:
            raise EcoError(f"the edited layout differs from the patched netlist at {len(misses)} endpoints: "
                           + ", ".join(misses[:5]))

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)

        def tcl(item):
            if isinstance(item, (list, tuple)):
                return "{" + " ".join(tcl(part) for part in item) + "}"
            text = str(item)
            return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) or not text else text

        lines = [
            f"set eco_cells {tcl(self.cells)}",
            f"set eco_nets {tcl(self.nets)}",
            f"set eco_connects {tcl(self.connects)}",
            f"set eco_rewired {tcl(self.rewired)}",
            f"set eco_removed {tcl(sorted(self.removed))}",
            f"set eco_registers {tcl(self.registers)}",
            f"set eco_clock_groups {tcl(sorted(self.clock_groups.items()))}",
        ]
        (folder / "changes.tcl").write_text("\n".join(lines) + "\n")

        counts = defaultdict(int)
        for _, master in self.cells:
            counts[master] += 1
        summary = [
            f"endpoints changed: {len(self.changed)}",
            *(f"  {name}/{pin} ({how})" for (name, pin), how in self.changed),
            f"nets given new logic in place: {len(self.substitutions)}",
            *(f"  {net}" for net, _ in self.substitutions),
            f"outputs that the layout drives on its own, not compared: {len(self.inserted)}",
            f"registers added: {len(self.added)}",
            *(f"  {name}" for name in self.added),
            f"registers removed: {len(self.dropped)}",
            *(f"  {name}" for name in self.dropped),
            "endpoints restructured by synthesis, kept: "
            + (", ".join(f"{len(items)} by {how}" for how, items in sorted(self.restructured.items())) or "0"),
            "nets of the layout reused: "
            + (", ".join(f"{count} by {how}" for how, count in sorted(self.matched.items())) or "0"),
            f"cells added: {len(self.cells)}",
            *(f"  {master} {count}" for master, count in sorted(counts.items())),
            f"cells removed: {len(self.removed)}",
            *(f"  {name} {self.routed.insts[name][0]}" for name in sorted(self.removed)),
        ]
        (folder / "summary.txt").write_text("\n".join(summary) + "\n")
        (folder / "frozen_except.txt").write_text("".join(f"{name}\n" for name in sorted(self.removed) + self.added))
        (folder / "restructured.txt").write_text(
            "".join(f"{name}/{pin} {how}\n" for how, items in sorted(self.restructured.items()) for name, pin in items))
        return summary


def keep_register_names(frozen, patched):
    """A register that synthesis names after another inferred type (the part from '$_') takes its
    frozen name, so that it is compared with its old self and not moved."""
    def base(name):
        return name.split("$_")[0]

    missing = defaultdict(list)
    for name in frozen.insts:
        if frozen.boundary(name) and name not in patched.insts:
            missing[base(name)].append(name)
    renames = {}
    for name in patched.insts:
        if patched.boundary(name) and name not in frozen.insts and len(missing.get(base(name), [])) == 1:
            renames[name] = missing[base(name)][0]
    if not renames:
        return patched, renames
    insts = {renames.get(name, name): value for name, value in patched.insts.items()}
    return Netlist(patched.path, patched.cells, (insts, dict(patched.ports), dict(patched.port_net))), renames


def main():
    parser = argparse.ArgumentParser(description="changed cones between two synthesized netlists, as edits of the routed netlist")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        frozen = Netlist(args.frozen, cells)
        patched = Netlist(args.patched, cells)
        routed = Netlist(args.routed, cells)
        for netlist in (frozen, patched):
            missing = sorted({master for master, _ in netlist.insts.values() if master not in cells})
            if missing:
                raise EcoError(f"{netlist.path}: no Liberty for {', '.join(missing)}")
        patched, renames = keep_register_names(frozen, patched)
        for name in sorted(renames):
            print(f"register {name} compared as {renames[name]}")
        patch = Patch(frozen, patched, routed, args.seed)
        patch.compare()
        if not patch.changed and not patch.added and not patch.dropped:
            raise EcoError("the patched netlist computes what the frozen one does; there is nothing to change")
        patch.index_routed()
        patch.rectify()
        patch.build()
        patch.sweep()
        patch.verify(args.seed + 1)
        summary = patch.write(Path(args.out))
    except EcoError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print("\n".join(line for line in summary if not line.startswith("    ")))
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
