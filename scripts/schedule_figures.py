#!/usr/bin/env python3
"""Schedule figures from the SCHEDULE and FIGURE lines of top-level bench runs."""
import re
import statistics
import sys

# Solve steps by part, numbered as in the engine's step table
SOLVE_STEPS = ["load y[p-1]", "b = z[p] - Y[p] y[p-1]", "forward y[p]", "backward x[p]",
               "g = y[p-1] - Y[p]^T x[p]", "backward x[p-1]", "h = y[p-2] - Y[p-1]^T x[p-1]",
               "residual, C[p-1] x[p-1]", "backward x[p-2]", "residual, R0[p-2] x[p-2]",
               "load xhat[p-3]", "residual, C[p-2]^T xhat[p-3]", "correction, forward",
               "correction, backward and final estimate"]
SOLVE_PARTS = [("forward solve (with z - Y y[p-1])", [0, 1, 2]),
               ("backward solves and Y^T products", [3, 4, 5, 6, 8]),
               ("residual, correction and final estimate", [7, 9, 10, 11, 12, 13])]


def step_cycles(row, step):
    """Cycles of one solve step in a SCHEDULE solve row.

    The probe counts by the engine's step index, which advances as a step is
    launched, so count k holds step k - 1 and the wait for the engine to go
    quiet after it. Count 0 holds the solve's start and goes to step 0.
    """
    cycles = row[step + 2]
    if step == 0:
        cycles += row[1]
    return cycles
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
        print(f"  {'part':<47}{'mean':>7} {'least':>7} {'most':>7}")
        for index, name in enumerate(FACTOR_PARTS):
            print(f"  {name:<47}{span([row[index + 1] for row in factors])}")
        print(f"  {'factorization':<47}{span([row[0] for row in factors])}")
        for step, name in enumerate(SOLVE_STEPS):
            print(f"  {step:4d} {name:<42}{span([step_cycles(row, step) for row in solves])}")
        for name, steps in SOLVE_PARTS:
            print(f"  {name:<47}{span([sum(step_cycles(row, step) for step in steps) for row in solves])}")
        print(f"  {'solve':<47}{span([row[0] for row in solves])}")
        print(f"  {'engine per set':<47}{span([f[0] + s[0] for f, s in zip(factors, solves)])}")
        print(f"  {'estimate':<47}{span(estimates)}")
        for line in figures:
            print(f"  {line}")


if __name__ == "__main__":
    main()
