#!/usr/bin/env python3
"""Compares the instance and net names of a flat netlist with those of its SPEF files."""
import argparse
import re
import sys

VERILOG_NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
# A net in a connection: not a pin name (after a dot), a bus bit with its index
CONNECTED_NAME = r"(?<![.\w$\\'])(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def plain(name):
    """One spelling for both formats: no escapes, no trailing blank."""
    return name.replace("\\", "").strip()


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module {top}")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", module.group(1), flags=re.S)
    nets = set()
    ports = set()
    instances = {}
    connections = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire|supply0|supply1)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            for name in re.findall(VERILOG_NAME, declaration.group(5)):
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    bits = [f"{plain(name)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [plain(name)]
                nets.update(bits)
                if declaration.group(1) in ("input", "output", "inout"):
                    ports.update(bits)
            continue
        if statement.startswith("(") or statement.startswith("assign"):
            continue
        cell = re.match(VERILOG_NAME + r"\s+" + VERILOG_NAME + r"\s*\(", statement)
        if not cell:
            raise SystemExit(f"{path}: cannot read '{statement[:80]}'")
        instances[plain(cell.group(2))] = cell.group(1)
        for name in re.findall(CONNECTED_NAME, statement[cell.end():]):
            connections[plain(name)] = connections.get(plain(name), 0) + 1
    # A net with one pin and no port (an unread macro output) has no parasitics to annotate.
    loaded = {net for net in nets if connections.get(net, 0) + (net in ports) >= 2}
    return nets, loaded, instances


def read_spef(path):
    names = {}
    nets = set()
    instances = set()
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if words[0] in ("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            if section == "map" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                nets.add(plain(names.get(words[1], words[1])))
            elif words[0] == "*I":
                pin = names.get(words[1].split(":")[0], words[1].split(":")[0])
                instances.add(plain(pin))
    if not nets:
        raise SystemExit(f"{path}: no *D_NET")
    return nets, instances


def show(title, names):
    if names:
        print(f"  {title}: {len(names)}, for example " + ", ".join(sorted(names)[:6]))
    return len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--top", default="mud_top")
    args = parser.parse_args()

    netlist_nets, loaded_nets, netlist_instances = read_netlist(args.netlist, args.top)
    failures = 0
    for spef in args.spef:
        spef_nets, spef_instances = read_spef(spef)
        print(f"{spef}: {len(spef_nets)} nets, {len(spef_instances)} instances; "
              f"netlist {len(netlist_nets)} nets, {len(netlist_instances)} instances")
        failures += show("SPEF instances missing from the netlist", spef_instances - set(netlist_instances))
        failures += show("SPEF nets missing from the netlist", spef_nets - netlist_nets)
        failures += show("netlist nets with two or more pins missing from the SPEF", loaded_nets - spef_nets)
        print(f"  netlist nets with one pin, not in the SPEF: {len((netlist_nets - loaded_nets) - spef_nets)}")
        unannotated = set(netlist_instances) - spef_instances
        print(f"  netlist instances without a pin in the SPEF: {len(unannotated)} "
              f"({', '.join(sorted({netlist_instances[name] for name in unannotated})[:4])})")
    print(f"NETLIST SPEF {'FAIL' if failures else 'PASS'}: {failures} names differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
