#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys

# the simulator runs every bench run of a design description, as the sign-off
# command does in Verilator; a run passes when its last line is BENCH PASS

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", default="build/bench_sim")
parser.add_argument("--run", action="append", help="plusargs of one run, in place of the description's list")
parser.add_argument("--top", help="top of the simulation, in place of the description's bench top")
parser.add_argument("--file", action="append", default=[], help="a further bench file")
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
models = ["rtl/models/fakeram_256x128.v", "rtl/models/fakeram7_256x32.v", "rtl/models/fakeregfile_128x64.v",
          os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
files = design["files"] + models + bench["files"] + args.file
period = design["clocks"][0]["period_ns"]

os.makedirs(args.out, exist_ok=True)
file_list = os.path.join(args.out, "files.f")
with open(file_list, "w") as handle:
    handle.write("\n".join(files) + "\n")

failed = 0
runs = args.run or bench["plusargs"]
for plusargs in runs:
    words = [w for w in shlex.split(plusargs) if not w.startswith("+verilator+")]
    name = ",".join(w.lstrip("+") for w in shlex.split(plusargs))
    command = ["poppy", "sim", "-f", file_list, "--top", args.top or bench["top"]]
    command += ["-I" + path for path in bench.get("inc", [])]
    command += words + ["+period_ns=%g" % period]
    if any(w.startswith("+verilator+rand+reset") for w in shlex.split(plusargs)):
        command += ["--two-state=random:7", "--two-state-module", design["top"]]
    log = os.path.join(args.out, name.replace("/", "_") + ".log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
    lines = [line.strip() for line in open(log) if line.strip()]
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    print("%s %s" % ("PASS" if passed else "FAIL", name))
    for line in lines:
        if line.startswith("FIGURE "):
            print("  " + line)
    failed += not passed

print("%d passed, %d failed" % (len(runs) - failed, failed))
sys.exit(1 if failed else 0)
