#!/usr/bin/env python3
"""Port budgets of a partition, from its constraints for each mode and the sign-off rows that bound them."""
import argparse
import csv
import fnmatch
import pathlib
import re
import sys
import tomllib

COLUMNS = ["mode", "port", "direction", "bits", "external_min_ps", "external_max_ps", "internal_ps",
           "reference", "driver", "load_ff", "signoff_min_ps", "signoff_max_ps", "case"]


class BudgetError(Exception):
    pass


def read_ports(netlist):
    text = pathlib.Path(netlist).read_text()
    header = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if not header:
        raise BudgetError(f"{netlist}: no module")
    pattern = r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*[,;]?\s*$"
    ports = {}
    for direction, high, low, name in re.findall(pattern, header.group(0), re.M):
        ports[name] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
    if not ports:
        raise BudgetError(f"{netlist}: no ports")
    return ports


def split_words(line):
    words, word, depth, quote = [], "", 0, False
    for char in line:
        if char == '"' and depth == 0:
            quote = not quote
        elif char in "{[" and not quote:
            depth += 1
        elif char in "}]" and not quote:
            depth -= 1
        if char.isspace() and depth == 0 and not quote:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


class Constraints:
    """What one mode's SDC files say about the ports."""

    def __init__(self, ports):
        self.ports = ports
        self.period = None
        self.setup_uncertainty = 0.0
        self.clock_ports = set()
        self.mean_reference = set()
        self.driver = {}
        self.load = {}
        self.case = {}
        self.delay = {}

    def select(self, expression):
        expression = expression.strip("[]")
        words = split_words(expression)
        command, args = words[0], words[1:]
        if command in ("all_inputs", "all_outputs"):
            wanted = {"all_inputs": ("input", "inout"), "all_outputs": ("output", "inout")}[command]
            chosen = {name for name, (direction, _) in self.ports.items() if direction in wanted}
            if "-no_clocks" in args:
                chosen -= self.clock_ports
            return chosen
        if command != "get_ports":
            raise BudgetError(f"ports by {command} are not read")
        direction = None
        patterns = []
        index = 0
        while index < len(args):
            if args[index] == "-filter":
                found = re.fullmatch(r'"?direction\s*==\s*(\w+)"?', args[index + 1])
                if not found:
                    raise BudgetError(f"filter {args[index + 1]} is not read")
                direction = found.group(1)
                index += 2
                continue
            patterns += args[index].strip("{}").split()
            index += 1
        chosen = set()
        for pattern in patterns:
            if re.search(r"\[\d+\]$", pattern):
                raise BudgetError(f"get_ports {pattern}: budgets of single bits are not read")
            matched = {name for name in self.ports if fnmatch.fnmatchcase(name, pattern)}
            if not matched:
                raise BudgetError(f"get_ports {pattern} matches no port")
            chosen |= matched
        if direction:
            chosen = {name for name in chosen if self.ports[name][0] == direction}
        return chosen

    def read(self, path):
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            try:
                self.read_line(split_words(line))
            except BudgetError as error:
                raise BudgetError(f"{path}:{number}: {error}") from None

    def read_line(self, words):
        command = words[0]
        options = dict(zip(words, words[1:]))
        target = words[-1] if words[-1].startswith("[") else None
        if command == "create_clock":
            self.period = float(options["-period"])
            self.clock_ports |= self.select(target)
        elif command == "set_clock_uncertainty" and "-setup" in options:
            self.setup_uncertainty = float(options["-setup"])
        elif command == "set" and len(words) == 3 and words[2].startswith("[at_mean_arrival"):
            self.mean_reference.add(words[1])
        elif command == "set_driving_cell":
            for name in self.select(target):
                self.driver[name] = options["-lib_cell"]
        elif command == "set_load":
            for name in self.select(target):
                self.load[name] = float(words[1])
        elif command == "set_case_analysis":
            for name in self.select(target):
                self.case[name] = words[1]
        elif command in ("set_input_delay", "set_output_delay"):
            reference = "clock"
            if words[1].startswith("{*}$"):
                if words[1][4:] not in self.mean_reference:
                    raise BudgetError(f"{words[1]} is not set from at_mean_arrival")
                reference = "mean register arrival"
            kind = "input" if command == "set_input_delay" else "output"
            for name in self.select(target):
                for bound in ("-min", "-max"):
                    if bound in words:
                        self.delay[(name, bound)] = (kind, float(options[bound]), reference)
        elif target and re.search(r"\b(get_ports|all_inputs|all_outputs)\b", target):
            raise BudgetError(f"{command} on ports is not read")


def read_config(path):
    config = tomllib.loads(pathlib.Path(path).read_text())
    modes, rows = config.get("mode", []), config.get("timing", {}).get("port", [])
    for included in [config["include"]] if "include" in config else []:
        more_modes, more_rows = read_config(included)
        modes, rows = modes + more_modes, rows + more_rows
    return modes, rows


def budgets(config_path, netlist):
    modes, port_rows = read_config(config_path)
    ports = read_ports(netlist)
    rows, errors = [], []
    for mode in modes:
        constraints = Constraints(ports)
        try:
            for sdc in mode["sdc"]:
                constraints.read(sdc)
        except BudgetError as error:
            errors.append(f"{mode['name']}: {error}")
            continue
        if constraints.period is None:
            errors.append(f"{mode['name']}: no clock")
            continue
        limits = [row for row in port_rows if mode["name"] in row.get("modes", [mode["name"]])]
        for name in sorted(ports):
            if name in constraints.clock_ports:
                continue
            direction, bits = ports[name]
            kind = "input" if direction == "input" else "output"
            found = {bound: constraints.delay.get((name, bound)) for bound in ("-min", "-max")}
            missing = [bound for bound, value in found.items() if value is None or value[0] != kind]
            if missing:
                errors.append(f"{mode['name']}: {name} has no {kind} delay {' '.join(missing)}")
                continue
            low, high = found["-min"][1], found["-max"][1]
            matching = [row for row in limits if any(fnmatch.fnmatchcase(name, pattern) for pattern in row["name"])]
            if not matching:
                errors.append(f"{mode['name']}: {name} is under no [[timing.port]] row")
                continue
            bound_low = min(row[f"{kind}_ns"][0] for row in matching) * 1000
            bound_high = max(row[f"{kind}_ns"][1] for row in matching) * 1000
            if low > bound_low + 1e-6:
                errors.append(f"{mode['name']}: {name} -min {low:g} ps over the sign-off's {bound_low:g} ps")
            if high < bound_high - 1e-6:
                errors.append(f"{mode['name']}: {name} -max {high:g} ps under the sign-off's {bound_high:g} ps")
            driver, load = "", ""
            if kind == "input":
                driver = constraints.driver.get(name, "")
                wanted = {row["driver"] for row in matching if "driver" in row}
                if wanted and driver not in wanted:
                    errors.append(f"{mode['name']}: {name} driven by {driver or 'nothing'}, not {' '.join(wanted)}")
            else:
                load = f"{constraints.load[name]:g}" if name in constraints.load else ""
                wanted = {f"{row['load_ff']:g}" for row in matching if "load_ff" in row}
                if wanted and load not in wanted:
                    errors.append(f"{mode['name']}: {name} loaded by {load or 'nothing'} fF, not {' '.join(wanted)}")
            rows.append({
                "mode": mode["name"], "port": name, "direction": direction, "bits": bits,
                "external_min_ps": f"{low:g}", "external_max_ps": f"{high:g}",
                "internal_ps": f"{constraints.period - constraints.setup_uncertainty - high:g}",
                "reference": found["-max"][2], "driver": driver, "load_ff": load,
                "signoff_min_ps": f"{bound_low:g}", "signoff_max_ps": f"{bound_high:g}",
                "case": constraints.case.get(name, ""),
            })
    return rows, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with [[mode]] and [[timing.port]]")
    parser.add_argument("--netlist", required=True, help="netlist or RTL of the partition, for its ports")
    parser.add_argument("--out", required=True, help="table to write (CSV)")
    args = parser.parse_args()
    try:
        rows, errors = budgets(args.config, args.netlist)
    except (BudgetError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"port budgets: {error}", file=sys.stderr)
        return 1
    for error in errors:
        print(f"port budgets: {error}", file=sys.stderr)
    if errors or not rows:
        return 1
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"port budgets: {len(rows)} rows in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
