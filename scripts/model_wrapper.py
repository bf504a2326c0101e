#!/usr/bin/env python3
"""Writes a netlist that holds one mud_top, with the ports of the given netlist, for timing its model."""
import re
import sys


def ports(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+mud_top\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module mud_top")
    declared = []
    declarations = r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);"
    for direction, width, names in re.findall(declarations, module.group(2), re.M):
        for name in names.split(","):
            declared.append((direction, width, name.strip()))
    if not declared:
        raise SystemExit(f"{path}: mud_top declares no ports")
    return declared


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: model_wrapper.py NETLIST OUT")
    declared = ports(sys.argv[1])
    lines = ["module mud_top_model (" + ", ".join(name for _, _, name in declared) + ");"]
    for direction, width, name in declared:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in declared)
    lines.append(f"  mud_top u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
