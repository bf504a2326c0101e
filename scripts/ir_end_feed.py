#!/usr/bin/env python3
"""Write a sign-off configuration that feeds the grid only at both ends of its TopMetal1 stripes."""

import argparse
import re
import sys


def stripe_columns(def_text, net):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M)
    height = (int(die.group(4)) - int(die.group(2))) / units
    pins = def_text[def_text.index("\nPINS "):def_text.index("\nEND PINS")]
    block = re.search(r"^    - \S+ \+ NET " + net + r" .*?(?=^    - |\Z)", pins, re.M | re.S)
    if block is None:
        sys.exit(f"no pin of net {net} in the DEF")
    origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ", block.group(0))
    if origin is None:
        sys.exit(f"pin of net {net} is not placed in orientation N")
    columns = set()
    for match in re.finditer(r"\+ LAYER TopMetal1 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block.group(0)):
        low_x, low_y, high_x, high_y = (int(value) for value in match.groups())
        # Full-height shapes only: they are the stripes
        if (high_y - low_y) / units > 0.9 * height:
            columns.add((int(origin.group(1)) + (low_x + high_x) // 2) / units)
    if not columns:
        sys.exit(f"no full-height TopMetal1 stripe of net {net}")
    return sorted(columns), height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--end-margin", type=float, default=1.0, help="feed point distance from the die edge, um")
    args = parser.parse_args()

    def_text = open(args.def_file).read()
    lines = [
        "# mud_top with its grid fed only at the two ends of each TopMetal1 stripe, the worst case",
        "# of the plan for a chip that reaches the stripes from the north and south edges alone.",
        "# Written by scripts/ir_end_feed.py from the routed DEF; do not edit.",
        'include = "signoff/mud_top.toml"',
        'name = "mud_top-end-fed"',
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        columns, height = stripe_columns(def_text, net)
        points = []
        for x in columns:
            for y in (args.end_margin, height - args.end_margin):
                points.append(f'["TopMetal1", {x:.3f}, {y:.3f}]')
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
        print(f"{net}: {len(columns)} stripes, {len(points)} feed points", file=sys.stderr)
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
