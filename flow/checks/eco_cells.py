#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

LIMIT_PCT = 3.0
FIGURES = ("cells_added", "cells_resized", "cells_removed")


def eco_cells(path):
    """Cells added, resized and removed against the frozen layout, and the partition's cell count."""
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES + ("logic_cells",) if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise KeyError(f"{path} has no figure {', '.join(missing)}")
    if figures["logic_cells"] <= 0:
        raise ValueError(f"{path}: logic_cells is {figures['logic_cells']}")
    return {name: figures[name] for name in FIGURES}, figures["logic_cells"]


def main():
    parser = argparse.ArgumentParser(description="cells that the ECO touched, as a share of the partition's cells")
    parser.add_argument("--report", default="build/signoff/kvc_bank_eco/report.json")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent")
    args = parser.parse_args()

    try:
        counts, cells = eco_cells(args.report)
    except (OSError, ValueError, KeyError) as error:
        print(f"eco cells   missing: {error}; FAIL")
        return 1
    touched = sum(counts.values())
    share = 100.0 * touched / cells
    parts = ", ".join(f"{count:g} {name.split('_')[1]}" for name, count in counts.items())
    ok = share < args.limit
    print(f"eco cells   {touched:g} of {cells:g} cells ({share:.2f}%): {parts}; limit under {args.limit:g}%; "
          f"{'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
