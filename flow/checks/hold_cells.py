#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(")
DELAY_CELL = re.compile(r"^HB\dxp67_ASAP7_75t_(R|L|SL)$")
HOLD_NAME = re.compile(r"^hold\d+$")


def count(path):
    """Delay cells, cells named as hold buffers, and both together, in a flat netlist."""
    delay = set()
    named = set()
    instances = 0
    with open(path) as netlist:
        in_module = False
        for line in netlist:
            if line.startswith("module "):
                in_module = True
                continue
            if line.startswith("endmodule"):
                in_module = False
                continue
            match = INSTANCE.match(line)
            if not in_module or not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            master, name = match.group(1), match.group(2).lstrip("\\")
            instances += 1
            if DELAY_CELL.match(master):
                delay.add(name)
            if HOLD_NAME.match(name):
                named.add(name)
    if not instances:
        raise ValueError("%s holds no instance" % path)
    return delay, named


def main():
    parser = argparse.ArgumentParser(description="hold repair cells of a routed netlist: every delay cell and "
                                                 "every cell named as a hold buffer")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--max", type=int, help="the count must stay under this")
    args = parser.parse_args()
    try:
        delay, named = count(args.netlist)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    total = len(delay | named)
    print("%s: %d hold repair cells (%d delay cells, %d named as hold buffers, %d of those not delay cells)"
          % (args.level, total, len(delay), len(named), len(named - delay)))
    if args.max is not None:
        ok = total < args.max
        print("hold cells %s: %d, limit under %d" % ("PASS" if ok else "FAIL", total, args.max))
        return 0 if ok else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
