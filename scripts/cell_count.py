#!/usr/bin/env python3
"""Cell counts of synthesized netlists, from the flat cell usage report of each run."""

import argparse
import os
import re
import sys

# Buffers and ties, which the size check leaves out of its logic cells
DRIVERS_ONLY = re.compile(r"(sg13g2_(buf|dlygate|tiehi|tielo)|sky130_fd_sc_hd__(buf|clkbuf|dlygate|conb))")
MACROS = re.compile(r"RM_IHPSG13_|sky130_sram_")
REGISTERS = re.compile(r"(sg13g2_s?dfr|sg13g2_dl[hl]|sky130_fd_sc_hd__(s?e?df|dl))")
ROW = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$")


def count(folder):
    path = os.path.join(folder, "cells.txt")
    figures = {"cells": 0, "logic": 0, "registers": 0, "area": 0.0, "macros": 0}
    seen = False
    for line in open(path):
        match = ROW.match(line)
        if not match:
            continue
        number, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        if cell == "cells":
            seen = True
            continue
        if MACROS.match(cell):
            figures["macros"] += number
            continue
        figures["cells"] += number
        figures["area"] += area
        if not DRIVERS_ONLY.match(cell):
            figures["logic"] += number
        if REGISTERS.match(cell):
            figures["registers"] += number
    if not seen:
        sys.exit("%s: no total line, so the report is incomplete" % path)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", help="folder of the whole design's run")
    parser.add_argument("folders", nargs="*", help="folders of the units' runs")
    args = parser.parse_args()
    folders = ([args.top] if args.top else []) + args.folders
    print("%-22s %8s %8s %8s %12s %6s" % ("unit", "cells", "logic", "flops", "area_um2", "macros"))
    for folder in folders:
        figures = count(folder)
        name = os.path.basename(os.path.normpath(folder))
        if folder == args.top:
            name = "mud_top"
        print("%-22s %8d %8d %8d %12.0f %6d" % (name, figures["cells"], figures["logic"], figures["registers"],
                                                 figures["area"], figures["macros"]))


if __name__ == "__main__":
    main()
