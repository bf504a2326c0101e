#!/usr/bin/env python3
"""Checks a placed mud_top DEF against the floorplan and the flow settings."""

import argparse
import re
import sys
from collections import defaultdict

# Planned macro rows: wrapper, master, row, orientation (N is R0, FS is MX)
PLAN = [
    ("u_sample0", "RM_IHPSG13_2P_512x32_c2_bm_bist", "S", "FS"),
    ("u_sample1", "RM_IHPSG13_2P_512x32_c2_bm_bist", "S", "FS"),
    ("u_code", "RM_IHPSG13_1P_256x64_c2_bm_bist", "C", "N"),
    ("u_vector", "RM_IHPSG13_1P_256x48_c2_bm_bist", "C", "N"),
    ("u_factor0", "RM_IHPSG13_1P_256x64_c2_bm_bist", "M", "FS"),
    ("u_factor1", "RM_IHPSG13_1P_256x64_c2_bm_bist", "M", "FS"),
    ("u_corr0", "RM_IHPSG13_1P_256x64_c2_bm_bist", "N", "N"),
    ("u_corr1", "RM_IHPSG13_1P_256x64_c2_bm_bist", "N", "N"),
]
EDGES = [
    (r"clk|rst_n|smp_.*|trk_.*|scan_.*", "west"),
    (r"soft_.*", "east"),
    (r"ring_.*", "north"),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_TWINS = re.compile(r"sg13g2_sdfrbpq?_\d")
BUFFERS = re.compile(r"sg13g2_(buf|inv)_\d+")
CLOCK_GATE = "sg13g2_slgcp_1"
POSITION_TOLERANCE = 1.0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*([^$#]*?)\s*(?:#.*)?$", line)
        if match and "$(" not in line:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
        rows = []
        self.rows = rows
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            rows.append((x, y, x + count_x * step_x, y + max(count_y * step_y, 0)))
        self.row_height = None
        heights = sorted({row[1] for row in rows})
        if len(heights) > 1:
            self.row_height = (heights[1] - heights[0]) / self.dbu
        self.rows = [tuple(v / self.dbu for v in row[:3]) + (row[1] / self.dbu + (self.row_height or 0),) for row in rows]
        top = max(row[1] for row in rows) / self.dbu + (self.row_height or 0)
        self.core = (min(r[0] for r in rows) / self.dbu, min(r[1] for r in rows) / self.dbu,
                     max(r[2] for r in rows) / self.dbu, top)
        self.components = {}
        for item in statements(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
            if match:
                name, master, x, y, orientation = match.groups()
                self.components[unescape(name)] = [master, int(x) / self.dbu, int(y) / self.dbu, orientation]
            else:
                name, master = item.split()[1:3]
                self.components[unescape(name)] = [master, None, None, None]
        self.pins = {}
        self.supply_layers = defaultdict(list)
        for item in statements(text, "PINS"):
            name = unescape(item.split()[1])
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
                self.supply_layers[name].extend(layers)
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            self.pins[name] = (int(place.group(1)) / self.dbu if place else None,
                               int(place.group(2)) / self.dbu if place else None, layers)
        self.blockages = []
        for item in statements(text, "BLOCKAGES"):
            if "PLACEMENT" not in item:
                continue
            owner = re.search(r"\+\s+COMPONENT\s+(\S+)", item)
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                box = tuple(int(v) / self.dbu for v in rect)
                self.blockages.append(("SOFT" in item, unescape(owner.group(1)) if owner else None, box))
        self.special_layers = set(re.findall(r"\b(TopMetal\d|Metal\d)\b", " ".join(statements(text, "SPECIALNETS"))))
        self.net_pins = defaultdict(list)
        self.pin_net = {}
        for item in statements(text, "NETS"):
            net = unescape(item.split()[1])
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item):
                owner, pin = unescape(owner), unescape(pin)
                self.net_pins[net].append((owner, pin))
                self.pin_net[(owner, pin)] = net


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print("%s  %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and \
        outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack


def find_macros(layout, checker):
    macros = {}
    for wrapper, master, row, orientation in PLAN:
        found = [name for name, (cell, *_) in layout.components.items()
                 if cell == master and re.fullmatch(re.escape(wrapper) + r"[./]u_macro", name)]
        checker.check("macro %s found" % wrapper, len(found) == 1, "%d instances of %s" % (len(found), master))
        if len(found) == 1:
            macros[wrapper] = found[0]
    return macros


def macro_box(layout, sizes, name):
    master, x, y, orientation = layout.components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_macros(layout, sizes, settings, checker, macros):
    left, bottom, right, top = layout.core
    sample_height = sizes[PLAN[0][1]][1]
    wide_width, wide_height = sizes[PLAN[2][1]]
    row_height = layout.row_height or 3.78
    pair_bottom = bottom + sample_height + float(settings["FRONT_BAND"])
    pair_gap = float(settings["PAIR_GAP"])
    row_bottom = {"S": bottom, "C": pair_bottom, "M": pair_bottom + wide_height + pair_gap, "N": top - wide_height}
    gap = float(settings["MACRO_GAP"])
    centre_left = left + wide_width + float(settings["WEST_CHANNEL"])
    corr1_left = right - wide_width
    sample0 = macros.get("u_sample0")
    sample1_left = (macro_box(layout, sizes, sample0)[2] + gap) if sample0 else None
    planned_left = {"u_sample0": left, "u_sample1": sample1_left, "u_code": left, "u_factor0": left,
                    "u_vector": centre_left, "u_factor1": centre_left, "u_corr1": corr1_left,
                    "u_corr0": corr1_left - gap - wide_width}
    for wrapper, master, row, orientation in PLAN:
        if wrapper not in macros:
            continue
        box = macro_box(layout, sizes, macros[wrapper])
        placed = layout.components[macros[wrapper]][3]
        checker.check("macro %s inside the core" % wrapper, covers(layout.core, box), "box %s" % (box,))
        # the lower pair sits on the row grid, so allow one row of snapping there
        tolerance = row_height if row in "CM" else POSITION_TOLERANCE
        checker.check("macro %s in row %s" % (wrapper, row), abs(box[1] - row_bottom[row]) <= tolerance,
                      "y %.2f, planned %.2f" % (box[1], row_bottom[row]))
        checker.check("macro %s at its planned x" % wrapper,
                      planned_left[wrapper] is not None and abs(box[0] - planned_left[wrapper]) <= POSITION_TOLERANCE,
                      "x %.2f, planned %s" % (box[0], planned_left[wrapper]))
        checker.check("macro %s orientation %s, not rotated" % (wrapper, orientation), placed == orientation,
                      "placed %s" % placed)
    for lower, upper in (("u_code", "u_factor0"), ("u_vector", "u_factor1")):
        if lower in macros and upper in macros:
            space = macro_box(layout, sizes, macros[upper])[1] - macro_box(layout, sizes, macros[lower])[3]
            checker.check("pair %s and %s a row apart" % (lower, upper), space >= pair_gap - 0.005,
                          "%.2f um between them, %.2f planned" % (space, pair_gap))


def check_keepouts(layout, sizes, settings, checker, macros):
    halo = float(settings["MACRO_HALO"])
    boxes = {wrapper: macro_box(layout, sizes, name) for wrapper, name in macros.items()}
    cells = []
    for name, (master, x, y, orientation) in layout.components.items():
        if name in macros.values() or x is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        cells.append((name, (x, y, x + width, y + height)))
    for wrapper, box in boxes.items():
        keepout = (max(layout.core[0], box[0] - halo), max(layout.core[1], box[1] - halo),
                   min(layout.core[2], box[2] + halo), min(layout.core[3], box[3] + halo))
        # one manufacturing grid step of slack for cells that abut the halo
        inner = (keepout[0] + 0.005, keepout[1] + 0.005, keepout[2] - 0.005, keepout[3] - 0.005)
        intruders = [name for name, cell in cells if overlaps(cell, inner)]
        checker.check("halo of %s free of cells" % wrapper, not intruders,
                      "%d cells, such as %s" % (len(intruders), intruders[:3]) if intruders else "%.0f um" % halo)
        rows = [row for row in layout.rows if overlaps(row, inner)]
        checker.check("halo of %s free of rows" % wrapper, not rows, "%d rows, such as %s" % (len(rows), rows[:1]))
    channels = []
    if {"u_sample0", "u_sample1"} <= boxes.keys():
        channels.append(("sample", boxes["u_sample0"][2], boxes["u_sample0"][1], boxes["u_sample1"][0], boxes["u_sample0"][3]))
    if {"u_code", "u_factor0", "u_vector"} <= boxes.keys():
        channels.append(("west", boxes["u_code"][2], boxes["u_code"][1], boxes["u_vector"][0], boxes["u_factor0"][3]))
    if {"u_corr0", "u_corr1"} <= boxes.keys():
        channels.append(("north", boxes["u_corr0"][2], boxes["u_corr0"][1], boxes["u_corr1"][0], boxes["u_corr0"][3]))
    for name, *box in channels:
        soft = any(soft and covers(region, box) for soft, owner, region in layout.blockages)
        checker.check("%s channel under a soft blockage" % name, soft)


def check_pins(layout, sizes, settings, checker, macros):
    die_left, die_bottom, die_right, die_top = layout.die
    edge_of = {}
    for name, (x, y, layers) in layout.pins.items():
        if x is None:
            edge_of[name] = "unplaced"
        elif abs(x - die_left) < 1:
            edge_of[name] = "west"
        elif abs(x - die_right) < 1:
            edge_of[name] = "east"
        elif abs(y - die_top) < 1:
            edge_of[name] = "north"
        elif abs(y - die_bottom) < 1:
            edge_of[name] = "south"
        else:
            edge_of[name] = "inside"
    wrong = []
    for name, edge in edge_of.items():
        planned = next((side for pattern, side in EDGES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if planned != edge:
            wrong.append("%s on %s, planned %s" % (name, edge, planned))
    checker.check("every port on its planned edge", not wrong and edge_of, "; ".join(wrong[:5]) or "%d ports" % len(edge_of))
    bad_layers = [name for name, (x, y, layers) in layout.pins.items() if not set(layers) <= set(SIGNAL_LAYERS)]
    checker.check("signal pins on Metal1 to Metal5", not bad_layers, ", ".join(bad_layers[:5]))

    sample_top = layout.core[1] + sizes[PLAN[0][1]][1]
    band_top = sample_top + float(settings["FRONT_BAND"])
    west = {name: layout.pins[name][1] for name, edge in edge_of.items() if edge == "west"}
    outside = [name for name, y in west.items() if not sample_top <= y <= band_top]
    checker.check("west ports in the front band", west and not outside, ", ".join(outside[:5]))
    checker.check("clk nearest the southwest corner", west and min(west, key=west.get) == "clk",
                  "southernmost is %s" % (min(west, key=west.get) if west else None))
    soft = [name for name, edge in edge_of.items() if edge == "east" and layout.pins[name][1] > sample_top]
    checker.check("soft outputs in the southeast corner", not soft, ", ".join(soft[:5]))
    if "u_corr0" in macros:
        corr0_left = layout.components[macros["u_corr0"]][1]
        ring = [name for name, edge in edge_of.items() if edge == "north" and layout.pins[name][0] > corr0_left]
        checker.check("ring ports in the northwest corner", not ring, ", ".join(ring[:5]))


def check_settings_and_supply(layout, settings, checker):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    checker.check("signal routing layers within Metal1 to Metal5", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                  "%s to %s" % (low, high))
    for net in ("VDD", "VSS"):
        layers = layout.supply_layers.get(net, [])
        checker.check("%s pins on TopMetal1" % net, layers and set(layers) == {"TopMetal1"},
                      "%d shapes on %s" % (len(layers), sorted(set(layers))))
    checker.check("nothing of the grid on TopMetal2", "TopMetal2" not in layout.special_layers)


def placed_band(settings):
    """Placed utilization that the outline's own figures give, and the band around it.

    The outline is drawn for the cell area after the tree, repair and ECO. Placement has that
    area less their growth, over the core that the outline's figures give before rounding to
    rows and sites, which moves it by 0.1% at most.
    """
    macros = float(settings["MACRO_AREA"])
    cells = float(settings["CELL_AREA"])
    core = (macros + cells) / float(settings["UTILIZATION"])
    expected = (macros + cells / float(settings["PLACED_CELL_GROWTH"])) / core
    tolerance = float(settings["PLACED_UTILIZATION_TOLERANCE"])
    return expected, expected * (1 - tolerance), expected * (1 + tolerance)


def check_utilization(layout, sizes, settings, checker):
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = {master for master, *_ in layout.components.values() if master not in sizes}
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in layout.components.values() if master in sizes)
    expected, low, high = placed_band(settings)
    checker.check("LEF sizes for every cell", not missing, ", ".join(sorted(missing)[:5]))
    checker.check("utilization within %.2f%% to %.2f%%" % (100 * low, 100 * high), low <= area / core_area <= high,
                  "%.2f%% against %.2f%% expected (%.0f um2 of cells and macros over %.0f um2)"
                  % (100 * area / core_area, 100 * expected, area, core_area))
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    checker.check("outline 3:2", abs(width / height - 1.5) <= 0.015, "%.2f x %.2f um" % (width, height))


def driver(layout, net):
    for owner, pin in layout.net_pins.get(net, []):
        if owner == "PIN" or pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
            return owner, pin
    return None, None


def clock_port(layout, flop):
    net = layout.pin_net.get((flop, "CLK"))
    for _ in range(64):
        owner, pin = driver(layout, net)
        if owner == "PIN":
            return pin
        if owner is None:
            return None
        master = layout.components[owner][0]
        if master == CLOCK_GATE:
            net = layout.pin_net.get((owner, "CLK"))
        elif BUFFERS.fullmatch(master):
            net = layout.pin_net.get((owner, "A"))
        else:
            return None
    return None


def next_in_chain(layout, net):
    """The scan flops and scan_out ports that a net reaches through buffers and inverter pairs.

    Timing repair may put either on a flop's output. A load reached through an odd number of
    inverters is returned with a trailing '!', so that the caller can report the inverted link.
    """
    flops, ports, seen, todo = [], [], set(), [(net, False)]
    while todo:
        current, inverted = todo.pop()
        if (current, inverted) in seen or current is None:
            continue
        seen.add((current, inverted))
        mark = "!" if inverted else ""
        for owner, pin in layout.net_pins.get(current, []):
            master = layout.components[owner][0] if owner != "PIN" else ""
            if owner == "PIN" and pin.startswith("scan_out"):
                ports.append(pin + mark)
            elif pin == "SCD" and SCAN_TWINS.fullmatch(master):
                flops.append(owner + mark)
            elif pin == "A" and master.startswith("sg13g2_buf"):
                todo.append((layout.pin_net.get((owner, "X")), inverted))
            elif pin == "A" and master.startswith("sg13g2_inv"):
                todo.append((layout.pin_net.get((owner, "Y")), not inverted))
    return flops, ports


def check_scan(layout, settings, checker):
    clk_chains = int(settings["SCAN_CHAINS_CLK"])
    ring_chains = int(settings["SCAN_CHAINS_RING_CLK"])
    flops = {name for name, (master, *_) in layout.components.items() if SCAN_TWINS.fullmatch(master)}
    plain = [name for name, (master, *_) in layout.components.items() if re.fullmatch(r"sg13g2_dfrbpq?_\d", master)]
    checker.check("every flop is a scan flop", not plain and flops, "%d plain, %d scan" % (len(plain), len(flops)))
    chains, errors = [], []
    for index in range(clk_chains + ring_chains):
        net = layout.pin_net.get(("PIN", "scan_in[%d]" % index))
        members = []
        while True:
            following, ports = next_in_chain(layout, net)
            if following and ports or len(following) > 1:
                errors.append("chain %d forks after %d flops" % (index, len(members)))
                break
            if ports:
                if ports != ["scan_out[%d]" % index]:
                    errors.append("chain %d ends at %s" % (index, ports))
                break
            if following and following[0].endswith("!"):
                errors.append("chain %d inverted after %d flops" % (index, len(members)))
                break
            if not following or following[0] in members:
                errors.append("chain %d breaks after %d flops" % (index, len(members)))
                break
            members.append(following[0])
            net = layout.pin_net.get((following[0], "Q"))
        chains.append(members)
    checker.check("%d chains from scan_in to scan_out" % len(chains), not errors, "; ".join(errors[:4]))
    stitched = [flop for chain in chains for flop in chain]
    checker.check("every scan flop in exactly one chain", len(stitched) == len(set(stitched)) == len(flops),
                  "%d stitched of %d" % (len(set(stitched)), len(flops)))
    lengths = [len(chain) for chain in chains[:clk_chains]]
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    checker.check("clk chains balanced within 10%", spread <= 0.10, "lengths %s" % lengths)
    domains = []
    for index, chain in enumerate(chains):
        expected = "clk" if index < clk_chains else "ring_clk"
        others = [flop for flop in chain if clock_port(layout, flop) != expected]
        if others:
            domains.append("chain %d: %d flops not on %s, such as %s" % (index, len(others), expected, others[0]))
    checker.check("each chain on one clock (0 to %d clk, then ring_clk)" % (clk_chains - 1), not domains, "; ".join(domains))
    ends = [chain[-1] for chain in chains if chain and re.search(r"sync_.*first_stage", chain[-1])]
    checker.check("no chain ends on a synchronizer's first stage", not ends, ", ".join(ends))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="flow/config.mk")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for sizes")
    parser.add_argument("--move-macro", nargs=3, metavar=("WRAPPER", "DX", "DY"),
                        help="move a macro in the copy read here, to see the check fail")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.def_file)
    checker = Checker()
    macros = find_macros(layout, checker)
    if args.move_macro:
        wrapper, dx, dy = args.move_macro
        layout.components[macros[wrapper]][1] += float(dx)
        layout.components[macros[wrapper]][2] += float(dy)

    check_utilization(layout, sizes, settings, checker)
    check_macros(layout, sizes, settings, checker, macros)
    check_keepouts(layout, sizes, settings, checker, macros)
    check_pins(layout, sizes, settings, checker, macros)
    check_settings_and_supply(layout, settings, checker)
    check_scan(layout, settings, checker)
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
