#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
TOP_SIGNAL_LAYER = 7
MAX_ARM_CHANNEL = 12.0
CORNER_REACH = 10.0
MACRO_REACH = 125.0
EDGE_TOLERANCE = 0.5
SLVT_LIMIT = 35.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_COUNTED = re.compile(r"(FILLER|DECAP|TAPCELL)")
TOP_CHAINS = range(16, 20)

# orientation of each partition, and its quadrant; stacked pairs list the upper one first
PARTITIONS = {"u_bank0": ("FN", "north"), "u_bank1": ("S", "north"),
              "u_bank2": ("N", "east"), "u_bank3": ("FS", "east")}
PAIRS = {"north": ("u_bank0", "u_bank1"), "east": ("u_bank2", "u_bank3")}
TOP_MACROS = {"fakeram7_256x32": ("N", 8.36, 42.0), "fakeregfile_128x64": ("N", 8.36, 33.6)}

# pin groups: (pattern, side); sides are west, south, north_notch (the north arm's notch edge)
# and east_notch (the east arm's notch edge)
PIN_SIDES = [(r"att_", "west"), (r"fill_", "south"), (r"scan_", "south"),
             (r"pkt_in_", "north_notch"), (r"pkt_out_", "east_notch"),
             (r"(clk|rst_n)$", "corner")]
PIN_LAYERS = {"west": {"M4", "M6"}, "south": {"M5", "M7"}, "north_notch": {"M4", "M6"},
              "east_notch": {"M5", "M7"}, "corner": {"M4", "M5", "M6", "M7"}}


def read_lef_size(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"{path}: no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


class Def:
    def __init__(self, path, corner=None):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = self.box(*die)
        notch = (corner[0] * self.dbu, corner[1] * self.dbu, die[2], die[3]) if corner else None
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, columns, rows, step_x, step_y = match.groups()
            self.rows.append((site, self.um(x), self.um(y), int(columns) * self.um(step_x), max(int(rows), 1)))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section):
            name, master, status, x, y, orient = match.groups()
            self.components[name.replace("\\", "")] = (master, status, self.um(x), self.um(y), orient)
        self.pins = {}
        section = self.section(text, "PINS")
        for block in re.split(r"\n\s*-\s+", section)[1:]:
            name = block.split()[0].replace("\\", "")
            layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block)
            if layer and place:
                x0, y0, x1, y1 = (self.um(value) for value in layer.groups()[1:])
                px, py = self.um(place.group(2)), self.um(place.group(3))
                self.pins[name] = (layer.group(1), self.box(px + x0, py + y0, px + x1, py + y1, scaled=True))
        self.layer_blockages = {}
        self.placement_blockages = []
        section = self.section(text, "BLOCKAGES")
        for match in re.finditer(r"-\s+(LAYER\s+(\S+)|PLACEMENT)([^;]*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
            rect = self.box(*match.groups()[3:])
            if match.group(2):
                self.layer_blockages.setdefault(match.group(2), []).append(rect)
            elif "SOFT" not in match.group(3) and "COMPONENT" not in match.group(3):
                self.placement_blockages.append(rect)
        self.supply_wires = []
        section = self.section(text, "SPECIALNETS")
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+[^()]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", section):
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            xs = sorted((int(x0), int(x1)))
            ys = sorted((int(y0), int(y1)))
            box = self.box(xs[0] - half if ys[0] != ys[1] or xs[0] == xs[1] else xs[0],
                           ys[0] - half if xs[0] != xs[1] or ys[0] == ys[1] else ys[0],
                           xs[1] + half if ys[0] != ys[1] or xs[0] == xs[1] else xs[1],
                           ys[1] + half if xs[0] != xs[1] or ys[0] == ys[1] else ys[1])
            self.supply_wires.append((layer, box))
        # layers of each net, its vias' included; connections come before the first option
        self.vias = {}
        for match in re.finditer(r"-\s+(\S+)([^;]*);", self.section(text, "VIAS")):
            self.vias[match.group(1)] = set(re.findall(r"\b(M\d)\b", match.group(2)))
        self.unknown_vias = set()
        self.nets = {}
        self.net_layers = {}
        self.notch_nets = []
        for statement in self.section(text, "\nNETS").split(";")[1:]:
            if not statement.strip().startswith("-"):
                continue
            cut = re.search(r"\s\+\s", statement)
            connections, routing = (statement[:cut.start()], statement[cut.start():]) if cut else (statement, "")
            name = connections.split()[1]
            self.nets[name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                               for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            self.net_layers[name] = self.layers_of(routing)
            if notch and routing and self.enters(routing, notch):
                self.notch_nets.append(name)
        self.special_nets = {}
        for statement in self.section(text, "SPECIALNETS").split(";")[1:]:
            if statement.strip().startswith("-"):
                use = re.search(r"\+\s+USE\s+(\S+)", statement)
                self.special_nets[statement.split()[1]] = (use.group(1) if use else "", self.layers_of(statement))
        self.signal_layers = set().union(*self.net_layers.values())

    def layers_of(self, routing):
        found = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)", routing))
        for via in re.findall(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z]\w*)", routing):
            tech = re.match(r"VIA(\d)(\d)$", via)
            if via in self.vias:
                found |= self.vias[via]
            elif tech:
                found |= {"M" + tech.group(1), "M" + tech.group(2)}
            elif via not in ("NEW", "RECT", "MASK"):
                self.unknown_vias.add(via)
        return found

    @staticmethod
    def enters(routing, area):
        """Whether a wire or via of the routing reaches inside the area, in DEF units."""
        for element in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
            x = y = None
            points = []
            for px, py in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", element):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            if points and min(xs) < area[2] and max(xs) > area[0] and min(ys) < area[3] and max(ys) > area[1]:
                return True
        return False

    @staticmethod
    def section(text, name):
        start = text.find(f"{name} ")
        if start < 0:
            return ""
        end = text.find(f"END {name.strip()}", start)
        return text[start:end]

    def um(self, value):
        return int(value) / self.dbu

    def box(self, x0, y0, x1, y1, scaled=False):
        values = [float(v) if scaled else int(float(v)) / self.dbu for v in (x0, y0, x1, y1)]
        return (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(boxes, target):
    """Whether the union of boxes covers the target box, on a grid of their edges."""
    xs = sorted({target[0], target[2], *[value for box in boxes for value in (box[0], box[2]) if target[0] < value < target[2]]})
    ys = sorted({target[1], target[3], *[value for box in boxes for value in (box[1], box[3]) if target[1] < value < target[3]]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(box[0] <= cx <= box[2] and box[1] <= cy <= box[3] for box in boxes):
                return False
    return True


def check(layout, bank_size, corner, congestion=None, guides=None, routed=False):
    failures = []
    notes = []
    corner_x, corner_y = corner
    die = layout.die
    notch = (corner_x, corner_y, die[2], die[3])
    width, height = die[2] - die[0], die[3] - die[1]
    notes.append(f"bounding box {width:.2f} x {height:.2f} um, inner corner ({corner_x:.2f}, {corner_y:.2f})")
    notes.append(f"elbow {corner_x:.2f} x {corner_y:.2f}, north arm {corner_x:.2f} x {die[3] - corner_y:.2f}, "
                 f"east arm {die[2] - corner_x:.2f} x {corner_y:.2f}, notch {die[2] - corner_x:.2f} x {die[3] - corner_y:.2f} um")
    if not (die[0] < corner_x < die[2] and die[1] < corner_y < die[3]):
        failures.append("inner corner lies outside the die")
        return failures, notes

    # notch: blockages on every layer, no rows, no supply wires
    if not covers(layout.placement_blockages, notch):
        failures.append("notch: placement blockage missing")
    # the stock final report writes the routed layout without routing blockages, so there the
    # wiring itself must stay out of the notch
    for layer in ROUTING_LAYERS:
        if not routed and not covers(layout.layer_blockages.get(layer, []), notch):
            failures.append(f"notch: routing blockage missing on {layer}")
    if routed and layout.notch_nets:
        failures.append(f"notch: {len(layout.notch_nets)} signal nets routed into it, e.g. {layout.notch_nets[:3]}")
    for site, x, y, length, count in layout.rows:
        row = (x, y, x + length, y + 0.27 * count)
        if overlaps(row, notch):
            failures.append(f"notch: row at ({x:.3f}, {y:.3f}) reaches into it")
            break
    for layer, box in layout.supply_wires:
        if overlaps(box, notch):
            failures.append(f"notch: supply wire on {layer} at ({box[0]:.2f}, {box[1]:.2f})")
            break

    # partitions
    bank_width, bank_height = bank_size
    boxes = {}
    for name, (orient, arm) in PARTITIONS.items():
        if name not in layout.components:
            failures.append(f"{name}: missing")
            continue
        master, status, x, y, placed = layout.components[name]
        box = (x, y, x + bank_width, y + bank_height)
        boxes[name] = box
        if master != "kvc_bank":
            failures.append(f"{name}: is {master}, not kvc_bank")
        if status not in ("FIXED", "FIRM", "PLACED"):
            failures.append(f"{name}: not placed")
        if placed != orient:
            failures.append(f"{name}: orientation {placed}, planned {orient}")
        if arm == "north" and not (box[0] >= die[0] - 1e-6 and box[2] <= corner_x + 1e-6 and box[1] >= corner_y - 1e-6 and box[3] <= die[3] + 1e-6):
            failures.append(f"{name}: outside the north arm")
        if arm == "east" and not (box[0] >= corner_x - 1e-6 and box[2] <= die[2] + 1e-6 and box[1] >= die[1] - 1e-6 and box[3] <= corner_y + 1e-6):
            failures.append(f"{name}: outside the east arm")
    for arm, (upper, lower) in PAIRS.items():
        if upper not in boxes or lower not in boxes:
            continue
        channel = boxes[upper][1] - boxes[lower][3]
        notes.append(f"{arm} arm: channel between {lower} and {upper} {channel:.3f} um")
        if channel < 0:
            failures.append(f"{arm} arm: {upper} and {lower} overlap or are out of order")
        elif channel > MAX_ARM_CHANNEL:
            failures.append(f"{arm} arm: channel {channel:.3f} um is wider than {MAX_ARM_CHANNEL} um")
        if abs(boxes[upper][0] - boxes[lower][0]) > EDGE_TOLERANCE:
            failures.append(f"{arm} arm: {upper} and {lower} are not stacked")
    if "u_bank2" in boxes and "u_bank3" in boxes:
        gap = min(boxes["u_bank2"][0], boxes["u_bank3"][0]) - corner_x
        notes.append(f"east arm: fronts {gap:.3f} um east of the elbow edge")
    if "u_bank0" in boxes and "u_bank1" in boxes:
        north_channel = corner_x - max(boxes["u_bank0"][2], boxes["u_bank1"][2])
        notes.append(f"north arm: channel from the partition fronts to the notch edge {north_channel:.3f} um")
        if north_channel <= 0:
            failures.append("north arm: partitions reach the notch edge, no channel")

    # top macros: orientation, in the elbow, near the inner corner
    for master, (orient, macro_width, macro_height) in TOP_MACROS.items():
        found = [(name, value) for name, value in layout.components.items() if value[0] == master]
        if len(found) != 1:
            failures.append(f"{master}: {len(found)} instances, expected 1")
            continue
        name, (_, status, x, y, placed) = found[0]
        if placed != orient:
            failures.append(f"{name} ({master}): orientation {placed}, planned {orient}")
        reach = max(corner_x - x - macro_width, 0.0) + max(corner_y - y - macro_height, 0.0)
        notes.append(f"{name} ({master}) at ({x:.2f}, {y:.2f}), {reach:.1f} um from the inner corner")
        if x >= corner_x or y >= corner_y:
            failures.append(f"{name} ({master}): not in the elbow")
        elif reach > MACRO_REACH:
            failures.append(f"{name} ({master}): {reach:.1f} um from the inner corner")

    # pins by side and layer
    for name, (layer, box) in sorted(layout.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if side is None:
            failures.append(f"pin {name}: no side planned")
            continue
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        on_side = {
            "west": box[0] <= die[0] + EDGE_TOLERANCE and cy < corner_y,
            "south": box[1] <= die[1] + EDGE_TOLERANCE and cx < corner_x,
            "north_notch": abs(box[2] - corner_x) <= EDGE_TOLERANCE and cy > corner_y,
            "east_notch": abs(box[3] - corner_y) <= EDGE_TOLERANCE and cx > corner_x,
            "corner": (abs(box[2] - corner_x) <= EDGE_TOLERANCE or abs(box[3] - corner_y) <= EDGE_TOLERANCE)
                      and abs(cx - corner_x) + abs(cy - corner_y) <= CORNER_REACH,
        }[side]
        if not on_side:
            failures.append(f"pin {name}: not on its side ({side}) at ({cx:.2f}, {cy:.2f})")
        if layer not in PIN_LAYERS[side]:
            failures.append(f"pin {name}: on {layer}")

    # layers: signals up to M7, the mesh on M8 and M9 only for supplies
    for layer in sorted(layout.signal_layers):
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            failures.append(f"signal wiring on {layer}")
    for layer in ("M8", "M9"):
        if not any(wire_layer == layer for wire_layer, _ in layout.supply_wires):
            failures.append(f"no supply mesh on {layer}")

    if congestion:
        notes += measure_congestion(congestion, notch, boxes)
    if guides:
        notes += measure_channel(guides, boxes, corner_x, corner_y)
    return failures, notes


def north_channel_box(boxes, corner_x, corner_y, top):
    front = max(boxes[name][2] for name in PAIRS["north"])
    return (front, corner_y, corner_x, top)


def measure_congestion(path, notch, boxes):
    regions = {}
    if all(name in boxes for name in PAIRS["north"]):
        regions["north arm channel"] = (max(boxes[name][2] for name in PAIRS["north"]), notch[1], notch[0], notch[3])
    regions["elbow"] = (0.0, 0.0, notch[0], notch[1])
    counts = {region: 0 for region in regions}
    total = 0
    for match in re.finditer(r"capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                             Path(path).read_text()):
        capacity, usage, over, *corners = match.groups()
        box = tuple(float(value) for value in corners)
        total += 1
        for region, area in regions.items():
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if area[0] <= cx <= area[2] and area[1] <= cy <= area[3]:
                counts[region] += 1
    return [f"global route overflow: {total} gcells in all, "
            + ", ".join(f"{count} in the {region}" for region, count in counts.items())]


def measure_channel(path, boxes, corner_x, corner_y):
    """Nets that cross the north arm channel at the level of each partition's middle, against its tracks."""
    if not all(name in boxes for name in PAIRS["north"]):
        return []
    front = max(boxes[name][2] for name in PAIRS["north"])
    pitches = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
    cuts = {name: (boxes[name][1] + boxes[name][3]) / 2 for name in PAIRS["north"]}
    crossings = {name: {} for name in cuts}
    text = Path(path).read_text()
    for block in re.finditer(r"^(\S+)\n\(\n(.*?)^\)", text, re.M | re.S):
        layers_hit = {name: set() for name in cuts}
        for line in block.group(2).splitlines():
            fields = line.split()
            if len(fields) != 5:
                continue
            x0, y0, x1, y1 = (int(value) / 1000 for value in fields[:4])
            layer = fields[4]
            for name, cut in cuts.items():
                if y0 < cut < y1 and front - 0.5 < (x0 + x1) / 2 < corner_x + 0.5:
                    layers_hit[name].add(layer)
        for name, layers in layers_hit.items():
            for layer in layers:
                crossings[name][layer] = crossings[name].get(layer, 0) + 1
    notes = []
    for name, layers in crossings.items():
        width = corner_x - front
        parts = []
        for layer in sorted(pitches):
            tracks = int(width / pitches[layer])
            parts.append(f"{layer} {layers.get(layer, 0)}/{tracks}")
        other = sum(count for layer, count in layers.items() if layer not in pitches)
        notes.append(f"north arm channel beside {name}: nets crossing / tracks {', '.join(parts)}"
                     + (f", {other} on other layers" if other else ""))
    return notes


def count_cells(layout):
    cells = [value[0] for value in layout.components.values()
             if STANDARD_CELL.search(value[0]) and not NOT_COUNTED.match(value[0])]
    return sum(master.endswith("_SL") for master in cells), len(cells)


def check_chains(layout):
    """Chains 0 to 15 pass through their partition's ports, 16 to 19 through the top's own flip-flops."""
    masters = {name: value[0] for name, value in layout.components.items()}
    net_of = {}
    loads = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    # repair puts buffers and inverter pairs on chain nets
    def successors(net):
        found, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = masters.get(inst, "")
                if (inst == "PIN" and pin.startswith("scan_out") or master.startswith("SDFH") and pin == "SI"
                        or master == "kvc_bank" and pin.startswith("scan_in")):
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    todo.append(net_of.get((inst, "Y")))
        return found

    problems = []
    linked = 0
    for index in range(16):
        bank, port = f"u_bank{index // 4}", index % 4
        into = successors(net_of.get(("PIN", f"scan_in[{index}]"))) == [(bank, f"scan_in[{port}]")]
        out = successors(net_of.get((bank, f"scan_out[{port}]"))) == [("PIN", f"scan_out[{index}]")]
        if not into:
            problems.append(f"scan_in[{index}] does not reach {bank} scan_in[{port}] alone")
        if not out:
            problems.append(f"{bank} scan_out[{port}] does not reach scan_out[{index}] alone")
        linked += into and out
    lengths = []
    chained = set()
    for index in TOP_CHAINS:
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        while True:
            following = successors(net)
            if len(following) != 1:
                problems.append(f"scan_in[{index}]: {len(following)} successors after {length} flip-flops")
                break
            inst, pin = following[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"scan_in[{index}] ends at {pin}")
                break
            if inst in chained or masters[inst] == "kvc_bank":
                problems.append(f"scan_in[{index}] runs into {inst}")
                break
            chained.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        lengths.append(length)
    scan = {name for name, master in masters.items() if master.startswith("SDFH")}
    return linked, lengths, len(scan - chained), problems


def check_routed(layout, bank_size, bank_layout, failures):
    """One line for each target: ok, label, figure and limit."""
    lines = []
    channels = {}
    for arm, (upper, lower) in PAIRS.items():
        if upper in layout.components and lower in layout.components:
            channels[arm] = layout.components[upper][3] - layout.components[lower][3] - bank_size[1]
    lines.append((len(channels) == 2 and all(0 <= channel <= MAX_ARM_CHANNEL for channel in channels.values()),
                  "channels", ", ".join(f"{arm} arm {channel:.3f} um" for arm, channel in channels.items())
                  or "no stacked pair", f"at most {MAX_ARM_CHANNEL} um"))

    top_slvt, top_cells = count_cells(layout)
    bank_slvt, bank_cells = count_cells(bank_layout)
    total_slvt, total_cells = top_slvt + 4 * bank_slvt, top_cells + 4 * bank_cells
    shares = [100.0 * slvt / cells if cells else 100.0
              for slvt, cells in ((top_slvt, top_cells), (bank_slvt, bank_cells), (total_slvt, total_cells))]
    lines.append((max(shares) <= SLVT_LIMIT, "slvt",
                  f"top {top_slvt} of {top_cells} ({shares[0]:.1f}%), partition {bank_slvt} of {bank_cells} "
                  f"({shares[1]:.1f}%), total {total_slvt} of {total_cells} ({shares[2]:.1f}%), "
                  "standard cells without fill, decap and taps", f"at most {SLVT_LIMIT:.0f}% at each level and in all"))

    signal = [name for name in layout.pins if name not in ("VDD", "VSS")]
    misplaced = {failure.split(":")[0] for failure in failures if failure.startswith("pin ")}
    lines.append((not misplaced, "pins", f"{len(signal) - len(misplaced)} of {len(signal)} signal pins on their planned "
                  "edges and layers", "att_ west, fill_ and scan_ south, pkt_ on the notch edges, clk and rst_n at the corner"))

    placed = [f"{name} {layout.components[name][4]}" for name in PARTITIONS if name in layout.components]
    placed += [f"{value[0]} {value[4]}" for value in layout.components.values() if value[0] in TOP_MACROS]
    planned = [f"{name} {orient}" for name, (orient, _) in PARTITIONS.items()]
    planned += [f"{master} {orient}" for master, (orient, _, _) in TOP_MACROS.items()]
    lines.append((sorted(placed) == sorted(planned), "orientation", ", ".join(placed), ", ".join(planned)))

    linked, lengths, missing, problems = check_chains(layout)
    lines.append((not problems and not missing and min(lengths) > 0, "chains",
                  f"{linked} of 16 partition chains through their ports, top chains {lengths}, "
                  f"{missing} scan flip-flops off them"
                  + (f"; {problems[:3]}" if problems else ""),
                  "scan_in[k] to scan_out[k], 4 a partition and 4 at the top, every scan flip-flop on one"))

    routed = [layers for layers in layout.net_layers.values() if layers]
    allowed = {f"M{index}" for index in range(1, TOP_SIGNAL_LAYER + 1)}
    stray = sorted(net for net, layers in layout.net_layers.items() if layers - allowed)
    top_users = sorted(net for net, (use, layers) in layout.special_nets.items()
                       if layers & {"M8", "M9"} and use not in ("POWER", "GROUND"))
    figure = f"{len(routed)} routed nets on {', '.join(sorted(layout.signal_layers))}"
    if stray:
        figure += f"; off the range: {stray[:3]}"
    if top_users:
        figure += f"; M8/M9 used by {top_users[:3]}"
    if layout.unknown_vias:
        figure += f"; unknown vias {sorted(layout.unknown_vias)[:3]}"
    lines.append((routed and not stray and not top_users and not layout.unknown_vias, "layers", figure,
                  f"signals on M1 to M{TOP_SIGNAL_LAYER}, M8 and M9 for supplies only"))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, help="abstract of kvc_bank")
    parser.add_argument("--corner", required=True, help="inner corner 'x y' in um")
    parser.add_argument("--congestion", help="global route congestion report")
    parser.add_argument("--guides", help="global route guides")
    parser.add_argument("--routed", action="store_true", help="the targets of the routed database too")
    parser.add_argument("--bank-def", help="the routed partition, for the cell count in all")
    args = parser.parse_args()
    if args.routed and not args.bank_def:
        parser.error("--routed needs --bank-def")

    corner = tuple(float(value) for value in args.corner.split())
    layout = Def(args.layout, corner)
    bank_size = read_lef_size(args.lef, "kvc_bank")
    failures, notes = check(layout, bank_size, corner, args.congestion, args.guides, args.routed)
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    if args.routed:
        for ok, label, figure, limit in check_routed(layout, bank_size, Def(args.bank_def), failures):
            print(f"{label:12} {figure}; limit {limit}; {'PASS' if ok else 'FAIL'}")
            if not ok:
                failures.append(label)
    print(f"top floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
