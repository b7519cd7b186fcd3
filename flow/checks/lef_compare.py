#!/usr/bin/env python3
"""Compare a block's LEF with the released one: size, pins, their layers, shapes and places."""

import argparse
import re
import sys


def read_macro(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"error: {error}")
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"error: {path} has no macro {name}")
    body = match.group(1)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"error: {path}: macro {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        if pin.group(1) != pin.group(3):
            sys.exit(f"error: {path}: pin {pin.group(1)} ends as {pin.group(3)}")
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                if layer is None:
                    sys.exit(f"error: {path}: pin {pin.group(1)} has a shape before its layer")
                shapes.append((layer, tuple(round(float(value), 4) for value in line.split()[1:5])))
            elif line.startswith(("POLYGON", "VIA")):
                sys.exit(f"error: {path}: pin {pin.group(1)}: {line.split()[0]} is not compared")
        if not shapes:
            sys.exit(f"error: {path}: pin {pin.group(1)} has no shape")
        pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else None,
                              sorted(shapes))
    if not pins:
        sys.exit(f"error: {path}: macro {name} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="LEF of the released block")
    parser.add_argument("--new", required=True, help="LEF of the new layout")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    old_size, old_pins = read_macro(args.released, args.macro)
    new_size, new_pins = read_macro(args.new, args.macro)
    faults = []
    if old_size != new_size:
        faults.append(f"size {new_size[0]} x {new_size[1]} against {old_size[0]} x {old_size[1]}")
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name] != new_pins[name]:
            faults.append(f"pin {name}: {new_pins[name]} against {old_pins[name]}")

    print(f"{args.macro}: size {new_size[0]} x {new_size[1]}, {len(new_pins)} pins, "
          f"{sum(len(pin[2]) for pin in new_pins.values())} shapes")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL {args.macro}: {len(faults)} differences from {args.released}")
        return 1
    print(f"PASS {args.macro}: outline and pins equal those of {args.released}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
