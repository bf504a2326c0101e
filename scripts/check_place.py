#!/usr/bin/env python3
"""Fails a placed mud_top on what CI must never let through.

Constraints that match nothing, unconstrained endpoints, macros placed illegally and supply
pins without a net. Every input must be there: a missing log or report fails.
"""

import argparse
import glob
import os
import re
import sys

from check_floorplan import Checker, Layout, overlaps

# The timer's messages for an object that an SDC names and the design lacks, or a command
# that such a miss left empty
TIMER_UNMATCHED = re.compile(r"STA-(0347|0348|0349|0350|0351|0352|0353|0363|0366|0391|0471|0473|0474)\b|\bnot found\b")
UPRIGHT = {"N", "S", "FN", "FS"}
MANUFACTURING_GRID = 0.005


def read_macro_masters(paths):
    """Masters of CLASS BLOCK, with their sizes."""
    masters = {}
    for path in paths:
        master, block = None, False
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master, block = words[1], False
            elif words[:1] == ["CLASS"] and master:
                block = words[1] == "BLOCK"
            elif words[:1] == ["SIZE"] and master and block:
                masters[master] = (float(words[1]), float(words[3]))
    return masters


def check_constraints(checker, logs, synth_log, synth_pattern):
    checker.check("flow logs found", bool(logs), "%d logs" % len(logs))
    hits = []
    for path in logs:
        for line in open(path, errors="replace"):
            if TIMER_UNMATCHED.search(line):
                hits.append("%s: %s" % (os.path.basename(path), line.strip()))
    if synth_log:
        if not os.path.exists(synth_log):
            checker.check("synthesis log found", False, synth_log)
        else:
            pattern = re.compile(synth_pattern)
            hits += ["synthesis: " + line.strip() for line in open(synth_log, errors="replace") if pattern.search(line)]
    checker.check("every constraint matches something", not hits, "%d lines, such as %s" % (len(hits), hits[:3]))


def check_empty_report(checker, path, what):
    if not os.path.exists(path):
        checker.check(what, False, "no report %s" % path)
        return
    lines = [line.rstrip() for line in open(path) if line.strip()]
    checker.check(what, not lines, "%d lines, such as %s" % (len(lines), lines[:3]))


def check_macros(checker, layout, masters):
    macros = {name: entry for name, entry in layout.components.items() if entry[0] in masters}
    checker.check("macros found", bool(macros), "%d macros" % len(macros))
    boxes = {}
    for name, (master, x, y, orientation) in sorted(macros.items()):
        problems = []
        if x is None:
            problems.append("not placed")
        else:
            width, height = masters[master]
            if orientation not in UPRIGHT:
                problems.append("rotated (%s)" % orientation)
                width, height = height, width
            box = (x, y, x + width, y + height)
            boxes[name] = box
            core = layout.core
            if not (core[0] - 1e-6 <= box[0] and core[1] - 1e-6 <= box[1] and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6):
                problems.append("outside the core")
            if any(abs(value / MANUFACTURING_GRID - round(value / MANUFACTURING_GRID)) > 1e-3 for value in (x, y)):
                problems.append("off the manufacturing grid")
        checker.check("macro %s placed legally" % name, not problems, ", ".join(problems) or "%s at %s" % (orientation, (x, y)))
    names = sorted(boxes)
    clashes = ["%s and %s" % (a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    checker.check("no two macros overlap", not clashes, ", ".join(clashes[:3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--logs", required=True, help="folder of the layout flow's logs")
    parser.add_argument("--reports", required=True, help="folder of the layout flow's reports")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of each macro")
    parser.add_argument("--synth-log", help="synthesis log, searched for --synth-pattern")
    parser.add_argument("--synth-pattern", default=r"^$", help="synthesis's message for an SDC object it can't find")
    args = parser.parse_args()

    checker = Checker()
    logs = sorted(glob.glob(os.path.join(args.logs, "*.log")))
    check_constraints(checker, logs, args.synth_log, args.synth_pattern)
    check_empty_report(checker, os.path.join(args.reports, "3_place_check_setup.rpt"),
                       "no unconstrained endpoint, unclocked register or loop")
    check_empty_report(checker, os.path.join(args.reports, "3_place_supply.rpt"), "every supply pin on a net")
    if not os.path.exists(args.def_file):
        checker.check("placed DEF found", False, args.def_file)
    else:
        check_macros(checker, Layout(args.def_file), read_macro_masters(args.macro_lef))
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
