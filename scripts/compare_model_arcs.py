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
            if len(words) != 4 or words[2] not in ("setup", "hold"):
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            value = math.nan if words[3] == "none" else float(words[3])
            slacks[tuple(words[:3])] = value
    if not slacks:
        raise SystemExit(f"{path}: no slacks")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--largest", type=int, default=5, help="differences to list when all agree")
    args = parser.parse_args()

    model = read_slacks(args.model)
    netlist = read_slacks(args.netlist)
    if set(model) != set(netlist):
        print(f"MODEL ARCS FAIL {args.corner}: the two sides timed different ports or clocks")
        return 1

    # A port and clock with no path on either side is untimed there, as across the clock groups
    compared, failures = [], []
    for key in model:
        a, b = model[key], netlist[key]
        if math.isnan(a) and math.isnan(b):
            continue
        if math.isnan(a) or math.isnan(b):
            failures.append((key, a, b, "path on one side only"))
            continue
        compared.append((key, a, b, a - b))
        if abs(a - b) > args.tolerance:
            failures.append((key, a, b, "over"))

    ports = {port for port, _, _ in model}
    timed = {port for (port, _, _), *_ in compared}
    for port in sorted(ports - timed):
        failures.append(((port, "-", "-"), math.nan, math.nan, "no path on either side"))

    print(f"{'port':<20}{'clock':<10}{'check':<7}{'model':>9}{'netlist':>9}{'diff':>8}")
    largest = sorted(compared, key=lambda item: -abs(item[3]))
    shown = failures or [(key, a, b, "") for key, a, b, _ in largest[:args.largest]]
    for (port, clock, check), a, b, verdict in shown:
        diff = a - b
        print(f"{port:<20}{clock:<10}{check:<7}{a:>9.3f}{b:>9.3f}{diff:>+8.3f}  {verdict}".rstrip())

    status = "FAIL" if failures else "PASS"
    worst = largest[0] if largest else None
    worst_text = (f", largest difference {abs(worst[3]) * 1000:.0f} ps ({' '.join(worst[0])})" if worst else "")
    print(f"MODEL ARCS {status} {args.corner}: {len(ports)} ports, {len(compared)} slacks{worst_text}, "
          f"{len(failures)} beyond {args.tolerance * 1000:.0f} ps or unmatched")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
