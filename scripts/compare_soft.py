#!/usr/bin/env python3
"""Compares the soft output transfers and figures of two runs of the top-level testbench."""

import argparse
import re
import sys

SOFT = re.compile(r"^SOFT (\d+) cycle (\d+) user (\d+) i ([0-9a-fA-F]{4}) q ([0-9a-fA-F]{4}) erasure ([01]) slip (\d)$")


def read_run(path):
    transfers, figures, verdicts = [], [], []
    status = None
    rate = None
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("SOFT "):
                match = SOFT.match(line)
                if not match:
                    raise SystemExit(f"{path}: unparsed line: {line}")
                transfers.append(match.groups())
            elif line.startswith("FIGURE "):
                figures.append(line)
            elif line.startswith("BENCH "):
                verdicts.append(line)
            elif line.startswith("exit "):
                status = int(line.split()[1])
            elif line.startswith("note: line rate "):
                rate = line[len("note: "):]
    if rate is None:
        raise SystemExit(f"{path}: no line rate printed")
    return transfers, figures, verdicts, status, rate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    runs = {path: read_run(path) for path in (args.first, args.second)}
    failed = False
    for path, (transfers, figures, verdicts, status, rate) in runs.items():
        print(f"{path}: {rate}")
        print(f"{path}: {len(transfers)} soft transfers, {' '.join(figures) or 'no figure'}, "
              f"{verdicts[-1] if verdicts else 'no verdict'}, exit {status}")
        if status != 0 or verdicts != ["BENCH PASS"]:
            print(f"GATE COMPARE FAIL: {path} did not pass")
            failed = True
        if not transfers:
            print(f"GATE COMPARE FAIL: {path} has no soft transfer")
            failed = True

    first, second = (runs[path][0] for path in (args.first, args.second))
    # Index, user, values, erasure and slip must agree; the cycles may differ with the clock ratio.
    differing = [(one, two) for one, two in zip(first, second) if one[:1] + one[2:] != two[:1] + two[2:]]
    for one, two in differing[:5]:
        print(f"  transfer {one[0]}: user {one[2]} i {one[3]} q {one[4]} erasure {one[5]} slip {one[6]} against "
              f"user {two[2]} i {two[3]} q {two[4]} erasure {two[5]} slip {two[6]}")
    if differing or len(first) != len(second):
        print(f"GATE COMPARE FAIL: {len(differing)} transfers differ, counts {len(first)} and {len(second)}")
        failed = True
    print(f"{min(len(first), len(second)) - len(differing)} of {max(len(first), len(second))} transfers equal")
    same_cycle = sum(1 for one, two in zip(first, second) if one[1] == two[1])
    print(f"{same_cycle} of {min(len(first), len(second))} transfers in the same clk cycle")
    if runs[args.first][1] != runs[args.second][1]:
        print("note: the figures differ")

    if failed:
        return 1
    print(f"GATE COMPARE PASS: {len(first)} soft transfers equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
