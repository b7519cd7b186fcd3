#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

# the simulator runs the scan shift of the netlists (flush) and the unknown-state check after reset (xcheck);
# a run passes when it exits 0 and prints BENCH PASS

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_MODELS = sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
GATE_MODELS = [path for path in KIT_MODELS if "_SEQ_" in path]
MACRO_MODELS = ["rtl/models/fakeram_256x128.v", "rtl/models/fakeram7_256x32.v", "rtl/models/fakeregfile_128x64.v"]


def cell_library(out):
    """The kit's RVT models once more as LVT and SLVT, whose models the platform lacks; each UDP once."""
    os.makedirs(out, exist_ok=True)
    path = os.path.join(out, "asap7_cells.v")
    primitives = {}
    modules = {}
    for model in KIT_MODELS:
        text = open(model).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for flavour in ("R", "L", "SL"):
            for text in modules.values():
                handle.write("`celldefine\n%s\n`endcelldefine\n\n" % text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
    return path


def simulate(out, name, files, top, words, threads, timeout):
    os.makedirs(out, exist_ok=True)
    file_list = os.path.join(out, name + ".f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = ["poppy", "sim", "-f", file_list, "--top", top, "--threads", str(threads)] + words
    log = os.path.join(out, name + ".log")
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    lines = [line.strip() for line in open(log) if line.strip()]
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    for line in lines:
        if re.match(r"(chain |unknown |reset |BENCH )", line):
            print(line)
    print("%s %s (%.0f s, log %s)" % ("PASS" if passed else "FAIL", name, time.time() - start, log))
    return passed


def flush(args):
    table = json.load(open(args.chains))
    words = ["-nospecify", "--seed", str(args.seed), "+margin=%d" % args.margin, "+period_ns=10"]
    for chain in table["chains"]:
        words += ["+length_%d=%d" % (chain["index"], chain["length"]),
                  "+inverted_%d=%d" % (chain["index"], chain["inverted"])]
    files = [cell_library(args.out)] + MACRO_MODELS + args.netlist + ["tb/kvc_scan_tb.sv"]
    return simulate(args.out, "flush", files, "kvc_scan_tb", words + args.plusarg, args.threads, args.timeout)


def xcheck(args):
    top = {"top": "kvc_xcheck_tb", "bank": "kvc_xcheck_bank_tb"}[args.level]
    if args.netlist:
        files = [cell_library(args.out)] + MACRO_MODELS + args.netlist
        words = ["-nospecify"]
        name = args.level + "_netlist"
    else:
        design = json.load(open("design.json"))
        files = GATE_MODELS + MACRO_MODELS + design["files"]
        words = []
        name = args.level + "_rtl"
    if args.name:
        name = args.name
    files.append("tb/kvc_xcheck_tb.sv")
    return simulate(args.out, name, files, top, words + args.plusarg, args.threads, args.timeout)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    shift = commands.add_parser("flush", help="shift a random pattern through every chain of the netlists")
    shift.add_argument("--chains", required=True, help="chain table written by the chain trace")
    shift.add_argument("--netlist", action="append", required=True)
    shift.add_argument("--margin", type=int, default=64)
    shift.add_argument("--seed", type=int, default=1)

    unknown = commands.add_parser("xcheck", help="control outputs after reset from an unknown start")
    unknown.add_argument("--level", choices=["top", "bank"], required=True)
    unknown.add_argument("--netlist", action="append", help="netlists in place of the RTL")
    unknown.add_argument("--name", help="name of the run's log")

    for command in (shift, unknown):
        command.add_argument("--out", required=True)
        command.add_argument("--threads", type=int, default=3)
        command.add_argument("--timeout", type=int, default=3600)
        command.add_argument("--plusarg", action="append", default=[], help="plusarg for the bench, such as +reset_cycles=2")

    args = parser.parse_args()
    passed = {"flush": flush, "xcheck": xcheck}[args.command](args)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
