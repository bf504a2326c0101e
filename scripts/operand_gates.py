#!/usr/bin/env python3
"""Table of the operand file's completeness gates from the OPERAND lines of top-level bench runs."""
import argparse
import re
import sys

GATE = re.compile(r"^OPERAND gate step (\d+) (dense|in_place) waited (\d+) early((?: \d+:\d+)*) leads((?: -?\d+){32})$")
SUMMARY = re.compile(r"^OPERAND summary: (\d+) dense gates, (\d+) in-place gates, (\d+) closed before passing, "
                     r"(\d+) reads, (\d+) of another generation$")
PERIOD = re.compile(r"^note: line rate .*\(period ([\d.]+) ns\)$")


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def read_log(path, entry, errors):
    """Gates and totals of one run, with every reason it fails added to errors."""
    lines = open(path).read().splitlines()
    gates, summary, period, verdicts, opened_early = [], None, None, [], []
    for line in lines:
        if line.startswith("OPERAND gate step"):
            match = GATE.match(line)
            if not match:
                errors.append(f"{path}: unparsed line: {line}")
                continue
            step, kind, waited, early, leads = match.groups()
            leads = [int(lead) for lead in leads.split()]
            early = dict(tuple(int(number) for number in pair.split(":")) for pair in early.split())
            gates.append({"step": int(step), "kind": kind.replace("_", " "), "waited": int(waited),
                          "early": early, "leads": leads})
            if min(leads) < 1:
                errors.append(f"{path}: a gate of step {step} passed with an entry never written")
            if entry in early:
                opened_early.append(early[entry])
        elif line.startswith("OPERAND summary"):
            summary = SUMMARY.match(line)
            if not summary:
                errors.append(f"{path}: unparsed line: {line}")
        elif line.startswith("BENCH "):
            verdicts.append(line)
        elif PERIOD.match(line):
            period = PERIOD.match(line).group(1)

    if opened_early:
        errors.append(f"{path}: {count(len(opened_early), 'gate')} would pass with entry {entry} unusable, "
                      f"up to {count(max(opened_early), 'cycle')} early")
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        errors.append(f"{path}: no BENCH PASS")
    if "exit 0" not in lines:
        errors.append(f"{path}: the simulator did not exit with 0")
    if period is None:
        errors.append(f"{path}: no line rate")
    if summary is None:
        errors.append(f"{path}: no OPERAND summary")
        return period, gates, 0, 0
    dense, in_place, closed, reads, foreign = (int(number) for number in summary.groups())
    if dense + in_place != len(gates):
        errors.append(f"{path}: {len(gates)} gate lines against {dense + in_place} gates")
    if closed:
        errors.append(f"{path}: {count(closed, 'gate')} closed before passing")
    if foreign:
        errors.append(f"{path}: {count(foreign, 'read')} of another generation")
    return period, gates, reads, foreign


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--entry", type=int, default=21, help="entry whose stuck bit is looked at")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    entry = arguments.entry

    errors = []
    periods = {}
    for path in arguments.logs:
        period, gates, reads, foreign = read_log(path, entry, errors)
        totals = periods.setdefault(period, {"runs": 0, "gates": [], "reads": 0, "foreign": 0})
        totals["runs"] += 1
        totals["gates"] += gates
        totals["reads"] += reads
        totals["foreign"] += foreign

    for period, totals in sorted(periods.items(), key=lambda item: float(item[0] or 0)):
        gates = totals["gates"]
        print(f"operand gates at {period} ns: {totals['runs']} runs, {len(gates)} gates")
        print(f"  {'step':>4}  {'gate':<9}{'gates':>6}{'longest wait':>14}{f'least lead of {entry}':>18}"
              f"{f'fewest written after {entry}':>25}  written last")
        for step, kind in sorted({(gate["step"], gate["kind"]) for gate in gates}):
            group = [gate for gate in gates if (gate["step"], gate["kind"]) == (step, kind)]
            leads = [gate["leads"][entry] for gate in group]
            after = [sum(lead < gate["leads"][entry] for lead in gate["leads"]) for gate in group]
            last = sorted({index for gate in group for index, lead in enumerate(gate["leads"])
                           if lead == min(gate["leads"])})
            print(f"  {step:4d}  {kind:<9}{len(group):6d}{max(gate['waited'] for gate in group):14d}"
                  f"{min(leads):18d}{min(after):25d}  {' '.join(str(index) for index in last)}")
        alone = {}
        for gate in gates:
            for index, cycles in gate["early"].items():
                gates_held, most = alone.get(index, (0, 0))
                alone[index] = (gates_held + 1, max(most, cycles))
        held = ", ".join(f"entry {index} in {count(gates_held, 'gate')} by up to {count(most, 'cycle')}"
                         for index, (gates_held, most) in sorted(alone.items()))
        print(f"  gates held shut by one entry alone: {held or 'none'}")
        print(f"  operand reads {totals['reads']}, of another generation {totals['foreign']}")

    if not any(periods[period]["gates"] for period in periods):
        errors.append("no gate in any run")
    for error in errors:
        print(error)
    print("OPERAND GATES FAIL" if errors else "OPERAND GATES PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
