#!/usr/bin/env python3
"""Checks the supply grid's segment and via currents from the IR analysis against the LEF's DC current limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET = 20.0


class CheckError(Exception):
    pass


def read_lef(path):
    """Layers in order with type, minimum width and limit; vias with their cut count and layers."""
    text = Path(path).read_text()
    layers = {}
    order = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        limit = None
        if found := re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);(\s*TABLEENTRIES\s+([^;]*);)?", body, re.M):
            words = found.group(1).split()
            if len(words) == 1:
                limit = ("flat", float(words[0]))
            elif words[0] in ("WIDTH", "CUTAREA") and found.group(3):
                limit = ("table", [float(word) for word in words[1:]], [float(word) for word in found.group(3).split()])
            else:
                raise CheckError(f"{path}: DCCURRENTDENSITY of {name} not understood: {found.group(0).strip()}")
        layers[name] = {"type": kind.group(1), "width": float(width.group(1)) if width else None, "limit": limit}
        order.append(name)

    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        name, body = match.groups()
        cuts, routing = {}, []
        for layer, rects in re.findall(r"^\s*LAYER\s+(\S+)\s*;(.*?)(?=^\s*LAYER|\Z)", body, re.M | re.S):
            if layers.get(layer, {}).get("type") == "CUT":
                cuts[layer] = len(re.findall(r"\bRECT\b", rects))
            elif layer in layers:
                routing.append(layer)
        if cuts:
            vias[name] = {"cuts": cuts}
    return layers, order, vias


def table_value(limit, key):
    """Linear interpolation in a LEF current table, held flat beyond its ends."""
    if limit[0] == "flat":
        return limit[1]
    keys, values = limit[1], limit[2]
    if key <= keys[0]:
        return values[0]
    for index in range(1, len(keys)):
        if key <= keys[index]:
            share = (key - keys[index - 1]) / (keys[index] - keys[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def read_def(path, nets, lef_vias):
    """Special wires as rectangles and via placements with their cut counts, in um, for the given nets."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    vias = {name: dict(value) for name, value in lef_vias.items()}
    if section := re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S):
        for entry in section.group(1).split(";"):
            words = entry.split()
            if not words or words[0] != "-":
                continue
            name = words[1]
            if "ROWCOL" in words:
                at = words.index("ROWCOL")
                cut_layer = words[words.index("LAYERS") + 2]
                vias[name] = {"cuts": {cut_layer: int(words[at + 1]) * int(words[at + 2])}}
            else:
                cuts = defaultdict(int)
                for layer in re.findall(r"\+\s*RECT\s+(\S+)", entry):
                    cuts[layer] += 1
                vias[name] = {"cuts": dict(cuts)}

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no SPECIALNETS")
    wires = defaultdict(list)
    placed = []
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head.group(1) not in nets:
            continue
        for path_text in re.split(r"\+\s*ROUTED|\bNEW\b", entry)[1:]:
            layer_match = re.match(r"\s*(\S+)\s+(\d+)", path_text)
            if not layer_match:
                continue
            layer, width = layer_match.group(1), int(layer_match.group(2)) / units
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path_text):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            for start, end in zip(points, points[1:]):
                half = width / 2
                wires[layer].append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                     max(start[0], end[0]) + half, max(start[1], end[1]) + half))
            tail = re.search(r"\)\s*([A-Za-z_]\S*)\s*$", path_text.strip())
            if tail and points and tail.group(1) in vias:
                placed.append((points[-1], tail.group(1)))
    return wires, placed, vias


def bucketed(boxes):
    index = defaultdict(list)
    for box in boxes:
        for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                index[(bx, by)].append(box)
    return index


def inside(point, box, slack=0.001):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def read_rows(path, columns):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        if header != columns:
            raise CheckError(f"{path}: columns {header}, expected {columns}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(columns):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
            rows.append([field.strip() for field in row])
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{text}' is not finite")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="layout with the supply wires")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    try:
        layers, order, lef_vias = read_lef(args.lef)
        if not Path(args.def_file).is_file():
            raise CheckError(f"{args.def_file} is missing")
        wires, placed, vias = read_def(args.def_file, set(args.nets), lef_vias)
        wire_index = {layer: bucketed(boxes) for layer, boxes in wires.items()}
        via_index = defaultdict(list)
        for (x, y), name in placed:
            via_index[(int(x // BUCKET), int(y // BUCKET))].append(((x, y), name))

        results = []
        guessed = defaultdict(int)
        for net in args.nets:
            folder = Path(args.ir)
            voltages = read_rows(folder / f"{net}.voltage.csv", VOLTAGE_COLUMNS)
            lowest = min(number(row[5], f"{net}.voltage.csv") for row in voltages)
            highest = max(number(row[5], f"{net}.voltage.csv") for row in voltages)
            rows = read_rows(folder / f"{net}.current.csv", CURRENT_COLUMNS)
            print(f"{net}: {len(rows)} segments and vias, {len(voltages)} pin voltages from {lowest:.4f} to {highest:.4f} V")
            for row in rows:
                where = f"{net}.current.csv"
                first = (number(row[1], where), number(row[2], where))
                second = (number(row[4], where), number(row[5], where))
                amperes = abs(number(row[6], where))
                for layer in (row[0], row[3]):
                    if layer not in layers:
                        raise CheckError(f"{where}: layer {layer} is not in the LEF")

                if row[0] == row[3]:
                    layer = row[0]
                    along_x = abs(second[0] - first[0]) >= abs(second[1] - first[1])
                    middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
                    spans = [box[3] - box[1] if along_x else box[2] - box[0]
                             for box in wire_index.get(layer, {}).get((int(middle[0] // BUCKET), int(middle[1] // BUCKET)), [])
                             if inside(first, box) and inside(second, box)]
                    # A segment on no wire of the layout (inside a macro's pin, say) takes the layer's minimum width.
                    if spans:
                        width = max(spans)
                    else:
                        width = layers[layer]["width"]
                        guessed[layer] += 1
                    limit = layers[layer]["limit"]
                    if limit is None:
                        raise CheckError(f"{layer} has no DCCURRENTDENSITY in {args.lef}")
                    milliamps = table_value(limit, width) * width
                    results.append((1e3 * amperes / milliamps, "segment", layer, first, second,
                                    1e3 * amperes, milliamps, f"{width:g} um wide"))
                else:
                    low, high = sorted((order.index(row[0]), order.index(row[3])))
                    cut_layers = [name for name in order[low + 1:high] if layers[name]["type"] == "CUT"]
                    if not cut_layers:
                        raise CheckError(f"{where}: no cut layer between {row[0]} and {row[3]}")
                    bucket = (int(first[0] // BUCKET), int(first[1] // BUCKET))
                    for cut_layer in cut_layers:
                        counts = [vias[name]["cuts"][cut_layer] for point, name in via_index.get(bucket, [])
                                  if cut_layer in vias[name]["cuts"] and math.dist(point, first) < 0.5]
                        # The limit of a cut layer is taken per cut.
                        if counts:
                            cuts = max(counts)
                        else:
                            cuts = 1
                            guessed[cut_layer] += 1
                        limit = layers[cut_layer]["limit"]
                        if limit is None:
                            raise CheckError(f"{cut_layer} has no DCCURRENTDENSITY in {args.lef}")
                        milliamps = table_value(limit, 0) * cuts
                        results.append((1e3 * amperes / milliamps, "via", cut_layer, first, second,
                                        1e3 * amperes, milliamps, f"{cuts} cuts"))
    except CheckError as error:
        print(f"CURRENT CHECK FAIL: {error}")
        return 1

    for layer, count in sorted(guessed.items()):
        print(f"note: {count} on {layer} lie on no wire or via of the layout and take one cut or the minimum width")
    results.sort(key=lambda result: result[0], reverse=True)
    print(f"worst {min(args.worst, len(results))} of {len(results)}:")
    print(f"  {'use':>7}  {'kind':7}  {'layer':9}  {'from (um)':>20}  {'to (um)':>20}  {'mA':>9}  {'limit mA':>9}  size")
    for use, kind, layer, first, second, milliamps, limit, size in results[:args.worst]:
        print(f"  {100 * use:6.1f}%  {kind:7}  {layer:9}  {first[0]:9.2f} {first[1]:10.2f}  {second[0]:9.2f} {second[1]:10.2f}"
              f"  {milliamps:9.4f}  {limit:9.4f}  {size}")
    over = sum(1 for result in results if result[0] > 1)
    if over:
        print(f"CURRENT CHECK FAIL: {over} of {len(results)} over their limit")
        return 1
    print(f"CURRENT CHECK PASS: {len(results)} segments and vias within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
