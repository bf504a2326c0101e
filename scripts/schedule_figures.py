#!/usr/bin/env python3
"""Schedule figures from the SCHEDULE and FIGURE lines of top-level bench runs."""
import re
import statistics
import sys

# Solve steps by part, as the engine's step table orders them
SOLVE_PARTS = [("forward solve", [0, 1, 2]), ("backward solves and Y^T products", [3, 4, 5, 6, 8]),
               ("residual, correction and final estimate", [7, 9, 10, 11, 12, 13, 14])]
FACTOR_PARTS = ["Y[p]", "S", "Cholesky"]


def span(values):
    if not values:
        raise SystemExit("no values")
    low, high = min(values), max(values)
    mean = statistics.mean(values)
    return f"{mean:7.0f} {low:7d} {high:7d}"


def main():
    for path in sys.argv[1:]:
        factors, solves, estimates, figures = [], [], [], []
        for line in open(path):
            words = line.split()
            if line.startswith("SCHEDULE factor"):
                factors.append([int(words[5])] + [int(word) for word in words[7:10]])
            elif line.startswith("SCHEDULE solve"):
                solves.append([int(words[5])] + [int(word) for word in words[7:22]])
            elif line.startswith("SCHEDULE estimate"):
                estimates.append(int(words[5]))
            elif line.startswith("FIGURE") or line.startswith("BENCH") or line.startswith("note: line rate"):
                figures.append(line.rstrip())
        if len(factors) < 4 or len(solves) < 4:
            raise SystemExit(f"{path}: too few SCHEDULE lines")
        # The first two sets of a run have no history, so steady state starts at the third.
        factors, solves, estimates = factors[2:], solves[2:], estimates[2:]
        print(f"{path}: steady state, {len(factors)} factorizations, {len(solves)} solves, {len(estimates)} estimates")
        print(f"  {'part':<42}{'mean':>7} {'least':>7} {'most':>7}")
        for index, name in enumerate(FACTOR_PARTS):
            print(f"  {name:<42}{span([row[index + 1] for row in factors])}")
        print(f"  {'factorization':<42}{span([row[0] for row in factors])}")
        for name, steps in SOLVE_PARTS:
            print(f"  {name:<42}{span([sum(row[step + 1] for step in steps) for row in solves])}")
        print(f"  {'solve':<42}{span([row[0] for row in solves])}")
        print(f"  {'engine per set':<42}{span([f[0] + s[0] for f, s in zip(factors, solves)])}")
        print(f"  {'estimate':<42}{span(estimates)}")
        for line in figures:
            print(f"  {line}")


if __name__ == "__main__":
    main()
