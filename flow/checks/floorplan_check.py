#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

MACRO = "fakeram_256x128"
GROUPS = ["scan_", "req_", "rsp_", "mv_", "mvo_", "wr_", "err_"]
PIN_LAYERS = {"M4", "M6"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_LAYER = "M6"
CHAINS = 4
SLVT_LIMIT = 35.0
UTILIZATION_UNDER = 2.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_COUNTED = re.compile(r"(FILLER|DECAP|TAPCELL)")
ORIENT_FLIPS_X = {"N": False, "FN": True, "S": True, "FS": False}


def platform_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [os.path.join(platform, name) for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]


def read_lef(paths):
    """Size, class and pins (direction, use, x extent of their shapes) of each macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "xs": []}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1].rstrip(";")
                elif pin and words[0] == "RECT":
                    masters[name]["pins"][pin]["xs"] += [float(words[1]), float(words[3])]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def statements(text):
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * max(step_x, 1), count_y))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in statements(section("COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        design["components"][words[1].replace("\\", "")] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) for value in halo.groups()] if halo else None,
        }
    for statement in statements(section("PINS")):
        words = statement.split()
        name = words[1]
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        boxes = []
        for (layer, x1, y1, x2, y2), (px, py, _orient) in zip(shapes, places or [(0, 0, "N")] * len(shapes)):
            boxes.append((layer, int(px) + int(x1), int(py) + int(y1), int(px) + int(x2), int(py) + int(y2)))
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "boxes": boxes,
                                "placed": bool(places)}
    # layers of each net, its vias' included
    vias = {}
    for statement in statements(section("VIAS")):
        vias[statement.split()[1]] = set(re.findall(r"\b(M\d)\b", statement))
    design["unknown_vias"] = set()

    def layers_of(routing):
        found = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (M\d+)", routing))
        for via in re.findall(r"\) (?:MASK \d+ )?([A-Za-z]\w*)", routing):
            tech = re.match(r"VIA(\d)(\d)$", via)
            if via in vias:
                found |= vias[via]
            elif tech:
                found |= {"M" + tech.group(1), "M" + tech.group(2)}
            elif via not in ("NEW", "RECT", "MASK"):
                design["unknown_vias"].add(via)
        return found

    # connections come before the first option, the wiring after it
    design["net_layers"] = {}
    for statement in statements(section("NETS")):
        words = statement.split()
        connections, _, routing = statement.partition(" + ")
        pins = re.findall(r"\( (\S+) (\S+) \)", connections)
        design["nets"][words[1]] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pins]
        design["net_layers"][words[1]] = layers_of(routing)
    design["special_nets"] = {}
    for statement in statements(section("SPECIALNETS")):
        use = re.search(r"\+ USE (\S+)", statement)
        design["special_nets"][statement.split()[1]] = (use.group(1) if use else "", layers_of(statement))
    design["layers"] = set().union(*design["net_layers"].values(), *(layers for _, layers in design["special_nets"].values()))
    return design


class Report:
    def __init__(self):
        self.failures = []
        self.figures = {}

    def check(self, ok, label, detail):
        print("%-4s %-12s %s" % ("ok" if ok else "FAIL", label, detail))
        if not ok:
            self.failures.append(label)

    def target(self, ok, label, figure, limit):
        print("%-12s %s; limit %s; %s" % (label, figure, limit, "PASS" if ok else "FAIL"))
        if not ok:
            self.failures.append(label)

    def passed(self, *labels):
        return not set(labels) & set(self.failures)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def group_of(name):
    best = None
    for prefix in GROUPS:
        if name.startswith(prefix) and (best is None or len(prefix) > len(best)):
            best = prefix
    return best or name


def check_floorplan(design, masters, settings, report, target):
    dbu = design["dbu"]
    die = design["die"]
    components = design["components"]

    # core and utilization
    if design["rows"]:
        row_height = int(round(masters.get("TAPCELL_ASAP7_75t_R", {"size": (0, 0.27)})["size"][1] * dbu))
        core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height]
    else:
        core = list(die)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    used = 0.0
    unknown = set()
    for component in components.values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if master["class"].startswith("CORE SPACER") or "FILL" in component["master"]:
            continue
        used += master["size"][0] * master["size"][1]
    report.check(not unknown, "masters", "all in the LEF" if not unknown else "unknown: %s" % sorted(unknown))
    utilization = 100.0 * used / core_area if core_area else 100.0
    report.figures["utilization"] = (utilization, core_area)

    # the target holds to the whole percent, and placement may lie up to 2 points under it, which
    # covers the growth from placement to the routed database that the floorplan budgets
    report.check(target - UTILIZATION_UNDER <= utilization < target + 0.5, "utilization",
                 "%.1f%% of %.0f um2 core (target %.0f%% at the routed database)" % (utilization, core_area, target))

    # macros: inside the core, placed fixed, no overlaps, two facing pairs at the back
    macros = {name: c for name, c in components.items() if c["master"] == MACRO}
    report.check(len(macros) == 4, "macros", "%d %s found" % (len(macros), MACRO))
    width, height = (int(round(v * dbu)) for v in masters[MACRO]["size"])
    pin_xs = [x for pin in masters[MACRO]["pins"].values() if pin["use"] == "SIGNAL" for x in pin["xs"]]
    pins_west_in_n = max(pin_xs) < width / dbu / 2
    boxes = {}
    for name, macro in macros.items():
        if macro["at"] is None:
            report.check(False, "macro", "%s is not placed" % name)
            continue
        x, y = macro["at"]
        boxes[name] = (x, y, x + width, y + height)
        inside = core[0] <= x and core[1] <= y and x + width <= core[2] and y + height <= core[3]
        report.check(inside and macro["status"] in ("FIXED", "FIRM"), "macro",
                     "%s %s at (%.3f, %.3f) %s" % (name, macro["orient"], x / dbu, y / dbu,
                                                   macro["status"] if inside else "outside the core"))
        report.check(macro["orient"] in ("N", "FN"), "orientation",
                     "%s %s, upright with its pins on a vertical edge" % (name, macro["orient"]))
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            report.check(not overlap(boxes[first], boxes[second]), "overlap", "%s and %s" % (first, second))

    def pin_edge(name):
        flipped = ORIENT_FLIPS_X.get(macros[name]["orient"], False)
        west = pins_west_in_n != flipped
        return ("W", boxes[name][0]) if west else ("E", boxes[name][2])

    channel = float(settings.get("BANK_MACRO_CHANNEL", "0")) * dbu
    pairs = defaultdict(list)
    for name in boxes:
        match = re.search(r"u_sram(\d+)[./]u_(low|high)$", name)
        pairs[match.group(1) if match else name].append(name)
    channels = []
    report.figures["pairs"] = 0
    for sub_bank, members in sorted(pairs.items()):
        if len(members) != 2:
            report.check(False, "pair", "sub-bank %s has %d macros" % (sub_bank, len(members)))
            continue
        west, east = sorted(members, key=lambda n: boxes[n][0])
        west_edge, east_edge = pin_edge(west), pin_edge(east)
        facing = west_edge[0] == "E" and east_edge[0] == "W" and boxes[west][1] == boxes[east][1]
        gap = east_edge[1] - west_edge[1]
        report.figures["pairs"] += facing
        report.check(facing and abs(gap - channel) <= 0.06 * dbu, "pair",
                     "sub-bank %s: %s pins %s, %s pins %s, channel %.2f um (setting %.2f)"
                     % (sub_bank, west, west_edge[0], east, east_edge[0], gap / dbu, channel / dbu))
        channels.append((west_edge[1], boxes[west][1], east_edge[1], boxes[west][3]))
    if boxes:
        ordered = sorted(boxes.values())
        back = ordered[-1][2]
        gaps = [ordered[i + 1][0] - ordered[i][2] for i in range(len(ordered) - 1)]
        backs = [gap for gap in gaps if abs(gap - channel) > 0.06 * dbu]
        report.check(core[2] - back <= 0.2 * dbu and all(gap <= 1.2 * dbu for gap in backs), "back",
                     "macros from x %.2f um to the core's east edge at %.2f um, pairs back to back"
                     % (ordered[0][0] / dbu, core[2] / dbu) if core[2] - back <= 0.2 * dbu else
                     "macros end %.2f um short of the core's east edge" % ((core[2] - back) / dbu))

    # keep-outs: no standard cell within the halo of a macro
    halo = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    halo_x = int(round(max(halo[0], float(settings.get("MACRO_ROWS_HALO_X", "0"))) * dbu))
    halo_y = int(round(max(halo[-1], float(settings.get("MACRO_ROWS_HALO_Y", "0"))) * dbu))
    inside_halo = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or component["master"] == MACRO or component["at"] is None:
            continue
        x, y = component["at"]
        cell = (x, y, x + int(round(master["size"][0] * dbu)), y + int(round(master["size"][1] * dbu)))
        for box in boxes.values():
            if overlap(cell, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)):
                inside_halo.append(name)
    report.check(not inside_halo, "halo", "%.1f x %.1f um around each macro clear%s"
                 % (halo_x / dbu, halo_y / dbu, "" if not inside_halo else ": %d cells inside, e.g. %s"
                    % (len(inside_halo), inside_halo[:3])))
    unplaced = [name for name, c in components.items() if c["at"] is None]
    report.check(not unplaced, "placed", "%d components unplaced" % len(unplaced))

    # pins: every signal pin on the front (west) edge on M4 or M6, groups in one run each
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in signal.items():
        if not pin["boxes"]:
            wrong.append(name + " (unplaced)")
            continue
        layer, x1, _y1, _x2, _y2 = pin["boxes"][0]
        if x1 != die[0] or layer not in PIN_LAYERS:
            wrong.append("%s (%s at x %.3f)" % (name, layer, x1 / dbu))
    report.figures["pins"] = (len(signal) - len(wrong), len(signal))
    report.check(not wrong, "pin edge", "%d signal pins on the west edge on %s%s"
                 % (len(signal) - len(wrong), "/".join(sorted(PIN_LAYERS)),
                    "" if not wrong else "; off it: %s" % wrong[:4]))
    runs = []
    for name in sorted((n for n in signal if signal[n]["boxes"] and n != "clk"),
                       key=lambda n: -signal[n]["boxes"][0][2]):
        group = group_of(name)
        if not runs or runs[-1] != group:
            runs.append(group)
    split = sorted({group for group in runs if runs.count(group) > 1})
    report.check(not split, "pin order", " > ".join(runs) if not split else "split groups: %s" % split)
    if "clk" in signal and signal["clk"]["boxes"]:
        clock_y = (signal["clk"]["boxes"][0][2] + signal["clk"]["boxes"][0][4]) / 2
        middle = (die[1] + die[3]) / 2
        report.check(abs(clock_y - middle) <= 1.0 * dbu, "clock pin",
                     "clk at y %.3f um, %.3f um from the middle of the front edge"
                     % (clock_y / dbu, (clock_y - middle) / dbu))
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {box[0] for pin in supplies.values() for box in pin["boxes"]}
    report.check(len(supplies) >= 2 and supply_layers == {TOP_LAYER}, "supply pins",
                 "%s on %s" % (sorted(supplies), sorted(supply_layers)))

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    low = settings.get("MIN_ROUTING_LAYER", "")
    above = sorted(layer for layer in design["layers"]
                   if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER))
    report.check(top == TOP_LAYER and low in LAYER_ORDER[:LAYER_ORDER.index(TOP_LAYER)] and not above,
                 "layers", "routing %s to %s, nothing drawn above %s%s"
                 % (low or "?", top or "?", TOP_LAYER, "" if not above else ": %s" % above))
    return channels


def check_scan(design, masters, report, require_chains):
    components = design["components"]
    plain = sorted(name for name, c in components.items() if re.match(r"DFF", c["master"]))
    scan = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    report.check(not plain and scan, "scan swap", "%d SDFH, %d plain flip-flops%s"
                 % (len(scan), len(plain), "" if not plain else ", e.g. %s" % plain[:3]))

    # nets by pin, through buffers, to follow the chains
    net_of = {}
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if pin.startswith("scan_out") else "INPUT"
        master = masters.get(components.get(inst, {}).get("master"), {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "")

    # repair puts inverter pairs on chain nets too
    def buffer_output(inst):
        master = components.get(inst, {}).get("master", "")
        if re.match(r"(BUF|HB|INV)", master):
            return net_of.get((inst, "Y"))
        return None

    def targets(net):
        found, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst in scan and pin == "SI":
                    found.append((inst, pin))
                elif direction(inst, pin) == "INPUT" and buffer_output(inst):
                    todo.append(buffer_output(inst))
        return found

    stitched = [name for name in scan if (name, "SI") in net_of]
    if not stitched:
        report.check(not require_chains, "chains", "not stitched yet")
        return
    chained = set()
    lengths = []
    problems = []
    for index in range(CHAINS):
        start = "scan_in[%d]" % index
        net = net_of.get(("PIN", start))
        length = 0
        while True:
            following = targets(net)
            if len(following) != 1:
                problems.append("%s: after %d flops %d successors" % (start, length, len(following)))
                break
            inst, pin = following[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % index:
                    problems.append("%s ends at %s" % (start, pin))
                break
            if inst in chained:
                problems.append("%s loops at %s" % (start, inst))
                break
            chained.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        lengths.append(length)
    missing = len(scan - chained)
    report.figures["chains"] = (lengths, missing)
    balanced = lengths and min(lengths) > 0 and max(lengths) <= 1.05 * min(lengths)
    report.check(not problems and not missing and balanced, "chains",
                 "lengths %s, %d flops off the chains%s" % (lengths, missing,
                                                            "" if not problems else "; %s" % problems[:3]))


def check_routed(design, report, target):
    utilization, core_area = report.figures["utilization"]
    report.target(report.passed("masters", "utilization"), "utilization",
                  "%.1f%% of the %.0f um2 core, standard cells with taps and macros, no fill or decap"
                  % (utilization, core_area), "%.0f%% to %.1f%%" % (target - UTILIZATION_UNDER, target + 0.5))

    cells = [c["master"] for c in design["components"].values()
             if STANDARD_CELL.search(c["master"]) and not NOT_COUNTED.match(c["master"])]
    slvt = sum(master.endswith("_SL") for master in cells)
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report.target(bool(cells) and share <= SLVT_LIMIT, "slvt",
                  "%d of %d standard cells, %.1f%% (fill, decap and taps not counted)" % (slvt, len(cells), share),
                  "at most %.0f%%" % SLVT_LIMIT)

    on_edge, pins = report.figures["pins"]
    report.target(report.passed("pin edge", "pin order", "clock pin", "supply pins"), "pins",
                  "%d of %d signal pins on the front edge on %s" % (on_edge, pins, "/".join(sorted(PIN_LAYERS))),
                  "every signal pin, groups in order, clk at the middle")
    report.target(report.passed("macros", "macro", "orientation", "pair"), "macros",
                  "%d facing pairs of %s" % (report.figures["pairs"], MACRO), "2 pairs, FN west and N east")
    lengths, missing = report.figures.get("chains", ([], 0))
    report.target(report.passed("scan swap", "chains"), "chains",
                  "%d chains, lengths %s, %d flip-flops off them" % (len(lengths), lengths, missing),
                  "%d, scan_in[k] to scan_out[k], every flip-flop on one" % CHAINS)

    # layers of the signal nets, and who uses the two top layers
    allowed = LAYER_ORDER[:LAYER_ORDER.index(TOP_LAYER) + 1]
    routed = [layers for layers in design["net_layers"].values() if layers]
    signal = set().union(*routed)
    stray = sorted(net for net, layers in design["net_layers"].items() if layers - set(allowed))
    top_users = sorted(net for net, (use, layers) in design["special_nets"].items()
                       if layers & {"M8", "M9"} and use not in ("POWER", "GROUND"))
    figure = "%d routed nets on %s" % (len(routed), ", ".join(sorted(signal)))
    if stray:
        figure += "; off the range: %s" % stray[:3]
    if top_users:
        figure += "; M8/M9 used by %s" % top_users[:3]
    if design["unknown_vias"]:
        figure += "; unknown vias %s" % sorted(design["unknown_vias"])[:3]
    report.target(routed and not stray and not top_users and not design["unknown_vias"], "layers", figure,
                  "signals on M1 to %s, M8 and M9 for supplies only" % TOP_LAYER)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of the placed bank")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's cells and the macro)")
    parser.add_argument("--target", type=float, default=54.0, help="utilization at the routed database, percent")
    parser.add_argument("--require-chains", action="store_true", help="fail unless the scan chains are stitched")
    parser.add_argument("--routed", action="store_true", help="the targets of the routed database too")
    args = parser.parse_args()

    masters = read_lef(args.lef or platform_lefs())
    design = read_def(args.def_file)
    settings = read_config(args.config)
    report = Report()
    check_floorplan(design, masters, settings, report, args.target)
    check_scan(design, masters, report, args.require_chains or args.routed)
    if args.routed:
        check_routed(design, report, args.target)
    if report.failures:
        print("floorplan check FAILED: %s" % ", ".join(sorted(set(report.failures))))
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
