#!/usr/bin/env python3
"""Compares the slacks of the block's timing model with those of its netlist and SPEF."""
import argparse
import math
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or words[1] not in ("setup", "hold"):
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            value = math.nan if words[2] == "none" else float(words[2])
            slacks[(words[0], words[1])] = value
    if not slacks:
        raise SystemExit(f"{path}: no slacks")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    model = read_slacks(args.model)
    netlist = read_slacks(args.netlist)
    failures = 0
    if set(model) != set(netlist):
        print(f"MODEL ARCS FAIL {args.corner}: the two sides timed different paths")
        return 1

    print(f"{'port':<18}{'check':<7}{'model':>9}{'netlist':>9}{'diff':>8}")
    for key in model:
        port, check = key
        a, b = model[key], netlist[key]
        if math.isnan(a) or math.isnan(b):
            verdict = "no path"
            failures += 1
            print(f"{port:<18}{check:<7}{a:>9.3f}{b:>9.3f}{'':>8}  {verdict}")
            continue
        diff = a - b
        bad = abs(diff) > args.tolerance
        failures += bad
        print(f"{port:<18}{check:<7}{a:>9.3f}{b:>9.3f}{diff:>+8.3f}{'  over' if bad else ''}")

    status = "FAIL" if failures else "PASS"
    print(f"MODEL ARCS {status} {args.corner}: {len(model)} slacks, {failures} beyond {args.tolerance * 1000:.0f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
