#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from pathlib import Path

TOLERANCE_PCT = 2.0


def main():
    parser = argparse.ArgumentParser(description="the partition's power in the top's supply analysis against its measurement")
    parser.add_argument("--report", required=True, help="report.json of the partition's workload run")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--macro", default="kvc_bank")
    args = parser.parse_args()

    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
        measured = figures["power_mw"]["value"] if isinstance(figures["power_mw"], dict) else figures["power_mw"]
        stated = tomllib.loads(Path(args.config).read_text())["power"]["macro_mw"][args.macro]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"partition power   missing: {error}; FAIL")
        return 1
    share = 100.0 * abs(stated - measured) / measured
    ok = share <= TOLERANCE_PCT
    print(f"partition power   {args.macro} {stated:g} mW in {args.config}, {measured:.3f} mW measured ({share:.2f}% apart); "
          f"limit {TOLERANCE_PCT:g}%; {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
