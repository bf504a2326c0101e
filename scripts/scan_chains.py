#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist from scan_in to scan_out and counts their flops."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
STITCH = re.compile(r"chain (\d+) on (\w+), (\d+) flops")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
# Cells that pass a chain on unchanged (buffers, delay cells) or inverted
PASS_CELLS = {r"sg13g2_buf_\d+": ("A", "X", False), r"sg13g2_dlygate\w+": ("A", "X", False),
              r"sg13g2_inv_\d+": ("A", "Y", True)}


def pass_cell(cell):
    for pattern, pins in PASS_CELLS.items():
        if re.fullmatch(pattern, cell):
            return pins
    return None


def read_netlist(path):
    text = open(path).read()
    instances = {}
    sinks = defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            sinks[net].append((name, pin))
    return text, instances, sinks


def next_links(net, instances, sinks):
    """Scan flops whose SCD the net reaches through buffers, and the ports that it reaches."""
    flops, ports, inverted = [], [], {}
    queue = [(net, False)]
    while queue:
        current, invert = queue.pop()
        if re.fullmatch(r"scan_out\[\d+\]", current):
            ports.append((current, invert))
        for name, pin in sinks[current]:
            cell, pins = instances[name]
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                flops.append(name)
                inverted[name] = invert
            elif (passing := pass_cell(cell)) and pin == passing[0] and passing[1] in pins:
                queue.append((pins[passing[1]], invert ^ passing[2]))
    return flops, ports, inverted


def trace(index, instances, sinks):
    net = f"scan_in[{index}]"
    members = []
    inversions = 0
    seen = set()
    while True:
        flops, ports, inverted = next_links(net, instances, sinks)
        if len(flops) > 1 or (flops and ports):
            raise SystemExit(f"chain {index}: {net} forks to {len(flops)} flops and {len(ports)} ports")
        if ports:
            port, invert = ports[0]
            if port != f"scan_out[{index}]":
                raise SystemExit(f"chain {index} ends on {port}")
            return members, inversions + invert
        if not flops:
            raise SystemExit(f"chain {index} breaks after {len(members)} flops, at net {net}")
        flop = flops[0]
        if flop in seen:
            raise SystemExit(f"chain {index} loops back to {flop}")
        seen.add(flop)
        members.append(flop)
        inversions += inverted[flop]
        net = instances[flop][1]["Q"]


def cut_link(text, flop, path):
    start = re.compile(rf" {re.escape(flop)}\s+\(").search(text).start()
    scd = re.compile(r"\.SCD\(\s*[^()]*?\s*\)").search(text, start)
    with open(path, "w") as stream:
        stream.write(text[:scd.start()] + ".SCD(1'b0)" + text[scd.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--stitch-log", help="placement log with the stitching lines, to compare the lengths")
    parser.add_argument("--plusargs", help="file for the simulation's +lengthN plusargs")
    parser.add_argument("--cut", metavar="CHAIN:POSITION", help="write a copy with the SCD of that flop tied low")
    parser.add_argument("--cut-out", help="netlist copy for --cut")
    args = parser.parse_args()

    text, instances, sinks = read_netlist(args.netlist)
    scan_flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.fullmatch(cell))
    chains = []
    for index in range(args.chains):
        members, inversions = trace(index, instances, sinks)
        chains.append(members)
        print(f"chain {index}: {len(members)} flops, {inversions} inversions, "
              f"from {members[0]} to {members[-1]}")
        if inversions % 2:
            raise SystemExit(f"chain {index} inverts its data; the simulation expects it unchanged")

    total = sum(len(members) for members in chains)
    print(f"{total} flops in {args.chains} chains, {scan_flops} scan flops in the netlist")
    if total != scan_flops:
        raise SystemExit(f"{scan_flops - total} scan flops are in no chain")

    if args.stitch_log:
        stitched = {int(chain): int(count) for chain, _, count in STITCH.findall(open(args.stitch_log).read())}
        counted = {index: len(members) for index, members in enumerate(chains)}
        if stitched != counted:
            raise SystemExit(f"stitching log gives {stitched}, netlist {counted}")
        print("lengths equal the stitching log")

    if args.plusargs:
        with open(args.plusargs, "w") as stream:
            stream.write(" ".join(f"+length{index}={len(members)}" for index, members in enumerate(chains)) + "\n")

    if args.cut:
        chain, position = (int(part) for part in args.cut.split(":"))
        flop = chains[chain][position]
        cut_link(text, flop, args.cut_out)
        print(f"cut: SCD of {flop}, flop {position} of chain {chain}, tied low in {args.cut_out}")


if __name__ == "__main__":
    sys.exit(main())
