#!/usr/bin/env python3
"""Print instance path and module name for every module instance of an elaborated hierarchical netlist."""
import re
import sys

HEADER = re.compile(r"^module\s+(\S+?)\s*[(;]")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")


def base_name(module):
    # Parameterized copies carry a hash after a double underscore.
    return re.sub(r"__[0-9a-f]{8}$", "", module)


def read_modules(path):
    modules = {}
    current = None
    with open(path) as text:
        for line in text:
            match = HEADER.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "logic"):
                modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def walk(modules, module, prefix, rows):
    for child, name in modules.get(module, []):
        if child not in modules:
            continue
        path = f"{prefix}.{name}" if prefix else name
        rows.append((path, base_name(child)))
        walk(modules, child, path, rows)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: module_map.py HIERARCHICAL.sv TOP")
    modules = read_modules(sys.argv[1])
    if sys.argv[2] not in modules:
        sys.exit(f"module_map.py: no module {sys.argv[2]} in {sys.argv[1]}")
    rows = []
    walk(modules, sys.argv[2], "", rows)
    if not rows:
        sys.exit("module_map.py: the top instantiates no module")
    for path, module in rows:
        print(f"{path}\t{module}")


if __name__ == "__main__":
    main()
