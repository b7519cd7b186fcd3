#!/usr/bin/env python3
import argparse
import glob
import json
import re
import sys
from pathlib import Path

IR_LIMIT = 3.0
IR_SHARES = {"kvc_bank": 1.0, "kvc_top": 2.0}
READ_LIMIT = 10
ENTRIES = 24
LANES = 4
EXCEPTION = re.compile(r"^\s*(set_multicycle_path|set_false_path|set_max_delay|set_min_delay|set_disable_timing)\b")
HAZARD_PATHS = re.compile(r"u_table|u_move_gen|u_hazard|g_lane|hz_")


class Missing(Exception):
    pass


def rail_drops(path):
    """Worst drop of each rail in percent, from the ir check's items drop/NET."""
    if not Path(path).exists():
        raise Missing(f"no report {path}")
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"{path} has no ir check")

    # the figure is the worst of all rails and is written only when every rail was measured
    if "ir_drop_pct" not in report.get("figures", {}):
        raise Missing(f"{path} has no figure ir_drop_pct")
    drops = {}
    for item in check.get("items", []):
        net = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*(-?[\d.]+(?:e[-+]?\d+)?) %", item.get("text", ""))
        if net and not value:
            raise Missing(f"{path}: {item['name']} has no drop ({item.get('text', '')})")
        if net:
            drops[net.group(1)] = float(value.group(1))
    if not drops:
        raise Missing(f"{path}: no drop/NET items")
    return drops


def check_ir(reports):
    levels = {}
    for level, path in reports.items():
        levels[level] = rail_drops(path)
    rails = sorted(set().union(*levels.values()))
    lines = []
    for rail in rails:
        missing = [level for level, drops in levels.items() if rail not in drops]
        if missing:
            lines.append((False, f"ir {rail}", f"no drop for {rail} at {', '.join(missing)}", f"at most {IR_LIMIT}%"))
            continue
        total = sum(drops[rail] for drops in levels.values())
        parts = ", ".join(f"{level} {drops[rail]:.3f}% (share {IR_SHARES[level]:.0f}%)" for level, drops in levels.items())
        lines.append((total <= IR_LIMIT, f"ir {rail}", f"{total:.3f}% in all, {parts}", f"at most {IR_LIMIT:.0f}%"))
    return lines


def check_read(logs):
    if not logs:
        raise Missing("no bench log")
    values = []
    for path in logs:
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*FIGURE att_read_cycles\s+(\S+)\s*$", line)
            if match:
                if not re.fullmatch(r"\d+", match.group(1)):
                    raise Missing(f"{path}: unreadable line '{line.strip()}'")
                values.append(int(match.group(1)))
    if not values:
        raise Missing("no FIGURE att_read_cycles line in " + ", ".join(logs))
    worst = max(values)
    return [(worst <= READ_LIMIT, "read cycles", f"{worst} cycles, worst of {len(values)} figures", f"at most {READ_LIMIT}")]


def read_paths(path):
    """Paths of the timing report by (entry, lane): start, end, launch and capture edge, slack."""
    paths = {}
    key = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"hazard entry (\d+) lane (\d+)$", line)
        if header:
            key = (int(header.group(1)), int(header.group(2)))
            paths[key] = {"edges": []}
            continue
        if key is None:
            continue
        point = re.match(r"(Startpoint|Endpoint): (\S+)", line)
        edge = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock clk \(rise edge\)", line)
        slack = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if point:
            paths[key][point.group(1)] = point.group(2)
        elif edge:
            paths[key]["edges"].append(float(edge.group(2)))
        elif slack:
            paths[key]["slack"] = float(slack.group(1))
    return paths


def check_hazard(report, constraints):
    period = None
    exceptions = []
    for path in constraints:
        for line in Path(path).read_text().splitlines():
            clock = re.match(r"\s*create_clock\b.*-period\s+([\d.]+)", line)
            if clock and period is None:
                period = float(clock.group(1))
            if EXCEPTION.match(line) and HAZARD_PATHS.search(line):
                exceptions.append(line.strip())
    if period is None:
        raise Missing("no create_clock -period in " + ", ".join(constraints))
    if not Path(report).exists():
        raise Missing(f"no timing report {report}")
    paths = read_paths(report)

    # every entry against every lane, one period from launch to capture
    faults = []
    worst = None
    for entry in range(ENTRIES):
        for lane in range(LANES):
            path = paths.get((entry, lane))
            if path is None or "slack" not in path or len(path["edges"]) != 2:
                faults.append(f"entry {entry} lane {lane}: no timed path")
                continue
            cycles = (path["edges"][1] - path["edges"][0]) / period
            start = path.get("Startpoint", "")
            end = path.get("Endpoint", "").replace("\\", "")
            if abs(cycles - 1.0) > 1e-3:
                faults.append(f"entry {entry} lane {lane}: {cycles:g} cycles")
            elif "u_table" not in start or not re.match(rf"g_lane\[{lane}\]\.(u_hazard|u_req_slice)\.", end):
                faults.append(f"entry {entry} lane {lane}: from {start} to {end}")
            elif path["slack"] < 0:
                faults.append(f"entry {entry} lane {lane}: slack {path['slack']}")
            if worst is None or path["slack"] < worst[0]:
                worst = (path["slack"], entry, lane, end)
    figure = f"{ENTRIES * LANES - len(faults)} of {ENTRIES * LANES} entry and lane pairs in one {period:g} ps cycle"
    if worst:
        figure += f", worst slack {worst[0]:g} ps (entry {worst[1]}, lane {worst[2]}, {worst[3]})"
    figure += f", {len(exceptions)} exceptions on them"
    if faults or exceptions:
        figure += f"; {(faults + exceptions)[:3]}"
    return [(not faults and not exceptions, "hazard", figure,
             f"{ENTRIES} entries x {LANES} lanes, one cycle, slack not negative, no exception")]


def main():
    parser = argparse.ArgumentParser(description="targets read from sign-off reports, the bench log and a timing report")
    parser.add_argument("--bank-report", default="build/signoff/kvc_bank/report.json")
    parser.add_argument("--top-report", default="build/signoff/kvc_top/report.json")
    parser.add_argument("--bench-log", action="append", help="default: the top's sign-off bench logs")
    parser.add_argument("--timing", default="build/checks/hazard_timing.txt", help="report of hazard_timing.tcl")
    parser.add_argument("--sdc", action="append", help="default: the top's mission mode constraints")
    args = parser.parse_args()

    checks = [
        ("ir", f"at most {IR_LIMIT:.0f}% a rail",
         lambda: check_ir({"kvc_bank": args.bank_report, "kvc_top": args.top_report})),
        ("read cycles", f"at most {READ_LIMIT}",
         lambda: check_read(args.bench_log or sorted(glob.glob("build/signoff/kvc_top/bench/*.log")))),
        ("hazard", "one cycle",
         lambda: check_hazard(args.timing, args.sdc or ["constraints/kvc_top.func.sdc"])),
    ]
    failed = False
    for label, limit, check in checks:
        try:
            lines = check()
        except (Missing, OSError, ValueError, KeyError) as error:
            lines = [(False, label, f"missing: {error}", limit)]
        for ok, name, figure, limit in lines:
            print(f"{name:12} {figure}; limit {limit}; {'PASS' if ok else 'FAIL'}")
            failed |= not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
