#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_def, read_lef  # noqa: E402

# one group: role, cell, count; the ties, each with the roles whose inputs it holds
GROUP = {"flop": ("SDFHx1", 1), "nand": ("NAND2x1", 2), "nor": ("NOR2x1", 2), "aoi": ("AOI21x1", 1),
         "oai": ("OAI21x1", 1), "and": ("AND2x2", 1), "or": ("OR2x2", 1), "xor": ("XOR2x1", 1),
         "inv": ("INVx2", 2), "buf": ("BUFx8", 1)}
TIES = {"0": {"flop", "inv", "buf", "xor"}, "1": {"nand", "nor"}, "2": {"aoi", "oai", "and", "or"}}
OUTPUTS = {"Y", "QN", "L", "H"}
NAME = re.compile(r"^(?P<group>[a-z]+_\d{3})_(?P<role>[a-z]+?)(?P<index>\d+)$")
NOT_COUNTED = re.compile(r"(FILLER|DECAP|TAPCELL)")


class Fault(Exception):
    pass


def lef_paths(extra):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")] + extra


def check(design, masters, prefix, share_range, reach_um, used_allowed, map_path=None):
    dbu = design["dbu"]
    components = design["components"]
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and pin in OUTPUTS:
                drivers[net] = inst

    groups = defaultdict(lambda: defaultdict(list))
    cell_area = 0.0
    spare_area = 0.0
    cells = []
    for name, component in components.items():
        master = component["master"]
        if master not in masters:
            raise Fault("no LEF view of %s (%s)" % (master, name))
        if masters[master]["class"].startswith("BLOCK") or NOT_COUNTED.search(master):
            continue
        width, height = masters[master]["size"]
        if component["at"] is None:
            raise Fault("%s is not placed" % name)
        centre = ((component["at"][0] / dbu) + width / 2, (component["at"][1] / dbu) + height / 2)
        cell_area += width * height
        if name.startswith(prefix):
            match = NAME.match(name)
            if not match:
                raise Fault("spare cell %s does not follow the group's naming" % name)
            groups[match.group("group")][match.group("role")].append((name, master, centre))
            spare_area += width * height
        else:
            cells.append((name, centre))

    failures = []
    used = []
    complete = []
    for group, roles in sorted(groups.items()):
        missing = []
        for role, (cell, count) in GROUP.items():
            found = [entry for entry in roles.get(role, []) if entry[1].startswith(cell + "_ASAP7_75t_")]
            if len(found) != count:
                missing.append("%s (%d of %d %s)" % (role, len(found), count, cell))
        ties = {entry[0].rsplit("tie", 1)[1]: entry[0] for entry in roles.get("tie", [])}
        if set(ties) != set(TIES):
            missing.append("ties %s" % sorted(ties))
        unknown = set(roles) - set(GROUP) - {"tie"}
        if unknown:
            missing.append("unknown roles %s" % sorted(unknown))
        if missing:
            failures.append("%s incomplete: %s" % (group, ", ".join(missing)))
            continue

        group_used = []
        for role, entries in roles.items():
            if role == "tie":
                continue
            tie = next(name for key, name in ties.items() if role in TIES[key])
            for name, master, _ in entries:
                pins = pins_of.get(name, {})
                inputs = [pin for pin in masters[master]["pins"]
                          if masters[master]["pins"][pin]["direction"] == "INPUT"
                          and masters[master]["pins"][pin]["use"] not in ("POWER", "GROUND")]
                if role == "flop":
                    clock = pins.get("CLK")
                    if clock is None or drivers.get(clock, "").startswith(prefix):
                        failures.append("%s: clock pin not on the clock tree" % name)
                    if "SE" not in pins or drivers.get(pins["SE"], "").startswith(prefix):
                        failures.append("%s: SE not on the scan enable" % name)
                    chain = pins.get("QN")
                    if chain is None or len(design["nets"][chain]) < 2 or "SI" not in pins:
                        failures.append("%s: not on a scan chain" % name)
                    tied = drivers.get(pins.get("D")) == tie
                else:
                    tied = all(drivers.get(pins.get(pin)) == tie for pin in inputs) and not any(
                        pin in pins for pin in masters[master]["pins"]
                        if masters[master]["pins"][pin]["direction"] == "OUTPUT")
                if not tied:
                    group_used.append(name)
        if group_used:
            used += group_used
        else:
            complete.append(group)

    if used and not used_allowed:
        failures.append("spare cells off their ties or driving a net: %s" % ", ".join(used[:10]))

    share = spare_area / cell_area if cell_area else 0.0
    if not share_range[0] <= share <= share_range[1]:
        failures.append("spare share %.2f%% outside %.1f%% to %.1f%%" % (100 * share, 100 * share_range[0],
                                                                        100 * share_range[1]))

    # reach from every cell's centre to the centre of the nearest complete group
    centres = []
    for group in complete:
        points = [entry[2] for entries in groups[group].values() for entry in entries]
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    if not centres:
        failures.append("no complete spare group")
        worst = (float("inf"), "")
    else:
        bucket = reach_um
        grid = defaultdict(list)
        for x, y in centres:
            grid[(int(x // bucket), int(y // bucket))].append((x, y))
        worst = (0.0, "")
        for name, (x, y) in cells:
            near = float("inf")
            key_x, key_y = int(x // bucket), int(y // bucket)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for cx, cy in grid.get((key_x + dx, key_y + dy), ()):
                        near = min(near, math.hypot(cx - x, cy - y))
            if near > worst[0]:
                worst = (near, name)
        if worst[0] > reach_um:
            failures.append("%s lies %s um from the nearest complete group, over %.1f um" % (
                worst[1], "over %.0f" % reach_um if worst[0] == float("inf") else "%.1f" % worst[0], reach_um))

    if map_path:
        with open(map_path, "w") as spare_map:
            spare_map.write("group,x_um,y_um,state,cells\n")
            for group in sorted(groups):
                points = [entry[2] for entries in groups[group].values() for entry in entries]
                names = sorted(entry[0] for entries in groups[group].values() for entry in entries)
                state = "complete" if group in complete else "used" if any(
                    name in used for name in names) else "incomplete"
                spare_map.write("%s,%.2f,%.2f,%s,%s\n" % (
                    group, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points),
                    state, " ".join(name for name in names if name in used) or len(names)))
    print("spare groups %d (%d complete, %d cells used)" % (len(groups), len(complete), len(used)))
    print("spare area %.2f um2 of %.2f um2 of standard cells, %.2f%%" % (spare_area, cell_area, 100 * share))
    if centres:
        print("farthest cell from a complete group %.1f um (%s)" % worst)
    for name in used:
        print("used %s" % name)
    return failures


def main():
    parser = argparse.ArgumentParser(description="spare groups of a placed or routed level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros and partitions in the DEF")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--share-min", type=float, default=0.015)
    parser.add_argument("--share-max", type=float, default=0.03)
    parser.add_argument("--reach", type=float, default=30.0, help="um from every cell to a complete group")
    parser.add_argument("--used-allowed", action="store_true", help="a metal-only change has used some cells")
    parser.add_argument("--map", help="CSV of every group's centre and state")
    args = parser.parse_args()
    try:
        design = read_def(args.def_file)
        if not design["components"]:
            raise Fault("%s holds no component" % args.def_file)
        failures = check(design, read_lef(lef_paths(args.lef)), args.prefix, (args.share_min, args.share_max),
                         args.reach, args.used_allowed, args.map)
    except (Fault, OSError) as error:
        print("FAIL %s" % error)
        return 1
    for failure in failures:
        print("FAIL %s" % failure)
    print("spare check %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
