#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import eco_cones

ENTRIES = 24
BANKS = 4
PREFIX = "eco11_"
INFLIGHT = "u_move_gen.u_inflight."


class EditError(Exception):
    pass


# the change as cells and pins: a net is ("net", name) for one that exists, ("pin", instance, pin) for
# the net on a pin, ("new", name) for one of the change's own cells, or ("tie", value)
class Change:
    def __init__(self, graph):
        self.graph = graph
        self.cells = []
        self.rewired = {}
        self.count = 0

    def register(self, base):
        """The instance of a register bit, whatever type synthesis gave it."""
        names = [name for name in self.graph.insts if name.split("$")[0] == base]
        if len(names) != 1:
            raise EditError(f"{len(names)} registers named {base}")
        return names[0]

    def net_of(self, inst, pin):
        net = self.graph.insts[inst][1].get(pin)
        if net is None:
            raise EditError(f"{inst} has no net on {pin}")
        return net

    def gate(self, master, **pins):
        self.count += 1
        output = ("new", f"{PREFIX}n{self.count}")
        self.cells.append((f"{PREFIX}{self.count}", master, dict(pins, Y=output)))
        return output

    def inv(self, net):
        return self.gate("INVx1_ASAP7_75t_R", A=net)

    def flop(self, base):
        return ("pin", self.register(base), "QN")

    def rewire(self, inst, pin, net):
        if (inst, pin) in self.rewired:
            raise EditError(f"{inst}/{pin} is changed twice")
        self.rewired[(inst, pin)] = net


def endpoints(graph, inst):
    """The registers, macros and ports that a gate's output reaches."""
    reached, seen = set(), set()
    stack = [inst]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        for output in graph.outputs(name):
            for load, _ in graph.loads.get(graph.insts[name][1].get(output), []):
                if load == "<port>" or graph.boundary(load):
                    reached.add(load)
                else:
                    stack.append(load)
    return reached


def logic_loads(graph, net, inverted=False):
    """The loads of a net past its buffers and inverters, each with whether it sees the net inverted."""
    for inst, pin in graph.loads.get(net, []):
        master = graph.insts[inst][0] if inst != "<port>" else ""
        family = eco_cones.family(master)
        if family in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            yield from logic_loads(graph, graph.insts[inst][1]["Y"], inverted)
        elif family == "INV":
            yield from logic_loads(graph, graph.insts[inst][1]["Y"], not inverted)
        else:
            yield inst, pin, inverted


def plan(graph):
    change = Change(graph)

    # no beat is chosen for the cycle of a re-issue, which would drop it: a live, uncancelled command at
    # stage 2 that its bank refuses now is re-issued in the next cycle. The refusal pins come late, so they
    # enter two gates before the registers, and the last gate is doubled for the 24 registers.
    armed = []
    refuse = []
    for bank in range(BANKS):
        live = change.inv(change.flop(f"{INFLIGHT}live[{2 * BANKS + bank}]"))
        kept = change.flop(f"{INFLIGHT}cancelled[{BANKS + bank}]")
        armed.append(change.gate("AND2x2_ASAP7_75t_R", A=live, B=kept))
        # the refusal as the register of the refusal takes it, beside the move generator; its reset
        # term changes nothing, because the chosen registers are cleared by reset too
        refused = change.register(f"{INFLIGHT}refuse_q[{bank}]")
        change.net_of(refused, "D")
        refuse.append(("pin", refused, "D"))
    low = change.gate("AO22x2_ASAP7_75t_R", A1=refuse[0], A2=armed[0], B1=refuse[1], B2=armed[1])
    high = change.gate("AO22x2_ASAP7_75t_R", A1=refuse[2], A2=armed[2], B1=refuse[3], B2=armed[3])
    quiet = [change.gate("NOR2x2_ASAP7_75t_R", A=low, B=high) for _ in range(2)]
    for entry in range(ENTRIES):
        chosen = change.register(f"u_move_gen.u_sched.chosen_q[{entry}]")
        change.rewire(chosen, "D", change.gate("AND2x2_ASAP7_75t_R", A=("pin", chosen, "D"), B=quiet[entry % 2]))

    for bank in range(BANKS):
        # the successor two cycles behind a refused beat is kept: the stage 2 cancel register takes the
        # stage 1 one alone, through a copy of the gate by which stage 3 takes stage 2 with the reset
        later = change.register(f"{INFLIGHT}cancelled[{2 * BANKS + bank}]")
        stage2 = change.register(f"{INFLIGHT}cancelled[{BANKS + bank}]")
        earlier = change.net_of(stage2, "QN")
        first = change.flop(f"{INFLIGHT}cancelled[{bank}]")
        source = graph.driver.get(change.net_of(later, "D"))
        while source and source[0] != "<port>" and eco_cones.family(graph.insts[source[0]][0]) == "BUF":
            source = graph.driver.get(graph.insts[source[0]][1]["A"])
        if not source or source[0] == "<port>" or graph.boundary(source[0]):
            raise EditError(f"{later} has no gate at its D pin")
        master, pins = graph.insts[source[0]]
        copy = {}
        for pin in graph.inputs(source[0]):
            net = pins[pin]
            driver = graph.driver.get(net)
            if net == earlier:
                copy[pin] = first
            elif driver and driver[0] != "<port>" and eco_cones.family(graph.insts[driver[0]][0]) == "INV" \
                    and graph.insts[driver[0]][1].get("A") == earlier:
                copy[pin] = change.inv(first)
            else:
                copy[pin] = ("net", net)
        if len(copy) != 2 or sum(1 for item in copy.values() if item[0] == "net") != 1:
            raise EditError(f"{source[0]} ({master}) is not a gate of {stage2} and one other net")
        change.rewire(stage2, "D", change.gate(master, **copy))

        # the cancel of a successor four cycles behind looks at an earlier cancel only: the loads of
        # the refusal register that feed only the cancel registers take it as 0
        refused = change.net_of(change.register(f"{INFLIGHT}refused4[{bank}]"), "QN")
        tied = 0
        for inst, pin, inverted in logic_loads(graph, refused):
            if inst == "<port>" or graph.boundary(inst):
                continue
            reached = endpoints(graph, inst)
            cancels = {name for name in reached if name.startswith(f"{INFLIGHT}cancelled[")}
            if cancels and cancels == reached:
                change.rewire(inst, pin, ("tie", 0 if inverted else 1))
                tied += 1
            elif cancels:
                raise EditError(f"{inst} takes refused4[{bank}] to the cancels and to {sorted(reached - cancels)[:3]}")
        if not tied:
            raise EditError(f"refused4[{bank}] reaches no cancel register")
    return change


# the edited netlist, for the sign-off's proof against the changed RTL
def write_netlist(change, text):
    blocks = {}
    for match in re.finditer(r"^  (\S+) (\\\S+ |\S+) \((.*?)^  \);\n", text, re.S | re.M):
        name = match.group(2).strip()
        blocks[name[1:] if name.startswith("\\") else name] = match

    def name_of(net):
        if net[0] == "net":
            return net[1]
        if net[0] == "pin":
            found = re.search(r"\." + re.escape(net[2]) + r"\(([^()]*)\)", blocks[net[1]].group(3))
            name = found.group(1).strip()
            # an escaped name ends at a space
            return name + " " if name.startswith("\\") else name
        if net[0] == "tie":
            return f"1'b{net[1]}"
        return net[1]

    bodies = {}
    for (inst, pin), net in change.rewired.items():
        body = bodies.get(inst, blocks[inst].group(3))
        bodies[inst] = re.sub(r"\." + re.escape(pin) + r"\([^()]*\)", lambda _: f".{pin}({name_of(net)})", body, count=1)
    edits = [(blocks[inst].start(3), blocks[inst].end(3), body) for inst, body in bodies.items()]
    cells = "".join(f"  {master} {name} (\n" + ",\n".join(f"    .{pin}({name_of(net)})" for pin, net in pins.items())
                    + "\n  );\n" for name, master, pins in change.cells)
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    wires = "".join(f"  wire {pins['Y'][1]};\n" for _, _, pins in change.cells)
    head = text.index(";", text.index("module")) + 2
    tail = text.rindex("endmodule")
    return text[:head] + wires + text[head:tail] + cells + text[tail:]


# the same change for the ECO stage on the routed database, in the cone compare's form
def write_changes(change):
    def tcl(item):
        if isinstance(item, (list, tuple)):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        text = str(item)
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) or not text else text

    cells = [(name, master) for name, master, _ in change.cells]
    nets = [pins["Y"][1] for _, _, pins in change.cells]
    ties = {}

    def ref(net):
        if net[0] == "tie":
            if net[1] not in ties:
                name = f"{PREFIX}tie{net[1]}"
                cells.append((name, "TIEHIx1_ASAP7_75t_R" if net[1] else "TIELOx1_ASAP7_75t_R"))
                nets.append(f"{name}_net")
                connects.append((name, "H" if net[1] else "L", ("net", f"{name}_net")))
                ties[net[1]] = ("net", f"{name}_net")
            return ties[net[1]]
        if net[0] == "new":
            return ("net", net[1])
        return net

    connects = []
    for name, _, pins in change.cells:
        for pin, net in pins.items():
            connects.append((name, pin, ref(net)))
    rewired = [(inst, pin, ref(net)) for (inst, pin), net in change.rewired.items()]
    lines = [
        f"set eco_cells {tcl(cells)}",
        f"set eco_nets {tcl(nets)}",
        f"set eco_connects {tcl(connects)}",
        f"set eco_rewired {tcl(rewired)}",
        "set eco_removed {}",
        "set eco_registers {}",
        "set eco_clock_groups {}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="release 1.1's change to the top, on a netlist of the frozen top")
    parser.add_argument("--netlist", required=True, help="the frozen top's synthesized or routed netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", help="the netlist with the change")
    parser.add_argument("--changes", help="the change for the ECO stage on the routed database")
    args = parser.parse_args()

    try:
        graph = eco_cones.Netlist(args.netlist, eco_cones.read_liberty(args.liberty))
        change = plan(graph)
    except (EditError, eco_cones.EcoError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(write_netlist(change, Path(args.netlist).read_text()))
    if args.changes:
        Path(args.changes).parent.mkdir(parents=True, exist_ok=True)
        Path(args.changes).write_text(write_changes(change))
    ties = sum(1 for net in change.rewired.values() if net[0] == "tie")
    print(f"cells added {len(change.cells)}, pins rewired {len(change.rewired) - ties}, pins tied {ties}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
