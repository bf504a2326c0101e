#!/usr/bin/env python3
"""Schedule figures from the SCHEDULE and FIGURE lines of top-level bench runs."""
import re
import statistics
import sys

# Solve steps, numbered as in the engine's step table and named as in the schedule model
SOLVE_STEPS = ["load y[p-1]", "D1 b = z[p] - Y[p] y[p-1]", "T2 forward y[p]", "T3 backward x[p], in place",
               "D4 g = y[p-1] - Y[p]^T x[p]", "T5 backward x[p-1]", "D6 h = y[p-2] - Y[p-1]^T x[p-1]",
               "D7 residual, C[p-1] x[p-1]", "T8 backward x[p-2]", "D9 residual, R0[p-2] x[p-2]",
               "load xhat[p-3]", "D11 residual, C[p-2]^T xhat[p-3]", "T12 correction, forward",
               "T13 correction, backward and final estimate"]
# Parts of the solve by the end of their last step
SOLVE_PARTS = [("forward solve (with z - Y y[p-1])", None, 2),
               ("backward solves, Y^T products, first residual term", 2, 8),
               ("residual, correction and final estimate", 8, 13)]


def step_adds(row, step):
    """Cycles that a solve step adds after the end of the step before it.

    Steps overlap, so the probe gives each step's end, the cycle in which its last
    result is written, counted from the solve's start.
    """
    return row[step + 1] - (row[step] if step > 0 else 0)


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
                solves.append([int(words[5])] + [int(word) for word in words[7:21]])
            elif line.startswith("SCHEDULE estimate"):
                estimates.append(int(words[5]))
            elif line.startswith("FIGURE") or line.startswith("BENCH") or line.startswith("note: line rate"):
                figures.append(line.rstrip())
        if len(factors) < 4 or len(solves) < 4:
            raise SystemExit(f"{path}: too few SCHEDULE lines")
        # The first sets after a core reset have no history: their factorization has no Y
        # and their solve stops after the forward solve. A run can reset more than once.
        factors, solves, estimates = factors[2:], solves[2:], estimates[2:]
        factors = [row for row in factors if row[1] > 100]
        solves = [row for row in solves if min(row[1:]) > 0]
        print(f"{path}: steady state, {len(factors)} factorizations, {len(solves)} solves, {len(estimates)} estimates")
        print(f"  {'part':<47}{'mean':>7} {'least':>7} {'most':>7}")
        for index, name in enumerate(FACTOR_PARTS):
            print(f"  {name:<47}{span([row[index + 1] for row in factors])}")
        print(f"  {'factorization':<47}{span([row[0] for row in factors])}")
        print(f"  solve steps, cycles each adds after the end of the one before")
        for step, name in enumerate(SOLVE_STEPS):
            print(f"  {step:4d} {name:<42}{span([step_adds(row, step) for row in solves])}")
        for name, first, last in SOLVE_PARTS:
            print(f"  {name:<47}{span([row[last + 1] - (row[first + 1] if first is not None else 0) for row in solves])}")
        print(f"  {'solve':<47}{span([row[0] for row in solves])}")
        print(f"  {'engine per set':<47}{span([f[0] + s[0] for f, s in zip(factors, solves)])}")
        print(f"  {'estimate':<47}{span(estimates)}")
        for line in figures:
            print(f"  {line}")


if __name__ == "__main__":
    main()
