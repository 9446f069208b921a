#!/usr/bin/env python3
"""Group the worst setup paths of a timing report by the modules of their start and end points."""
import re
import sys
from collections import defaultdict


def read_modules(path):
    modules = {}
    with open(path) as table:
        for line in table:
            if line.strip():
                instance, module = line.rstrip("\n").split("\t")
                modules[instance] = module
    return modules


def owner(point, kind, modules):
    if "port" in kind:
        return "port", point
    name = point.replace("\\", "")
    best = ""
    for instance in modules:
        if name.startswith(instance + ".") and len(instance) > len(best):
            best = instance
    return (modules[best], best) if best else ("buckram_dix", "")


def read_paths(path, modules):
    paths = []
    start = end = None
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines):
        match = re.match(r"^Startpoint: (\S+)", line)
        if match:
            start = (match.group(1), lines[number + 1] if number + 1 < len(lines) else "")
            continue
        match = re.match(r"^Endpoint: (\S+)", line)
        if match:
            end = (match.group(1), lines[number + 1] if number + 1 < len(lines) else "")
            continue
        match = re.match(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and start and end:
            paths.append((float(match.group(1)), start[0], owner(*start, modules), end[0], owner(*end, modules)))
            start = end = None
    return paths


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: path_report.py TIMING_REPORT MODULES_TSV")
    modules = read_modules(sys.argv[2])
    paths = sorted(read_paths(sys.argv[1], modules))[:20]
    if not paths:
        sys.exit(f"path_report.py: no path with a slack in {sys.argv[1]}")
    print(f"{'slack ps':>9}  {'start module':<20} {'end module':<20} start -> end")
    for slack, start, (start_module, _), end, (end_module, _) in paths:
        print(f"{slack:9.1f}  {start_module:<20} {end_module:<20} {start} -> {end}")
    groups = defaultdict(list)
    for slack, _, (start_module, _), _, (end_module, _) in paths:
        groups[(start_module, end_module)].append(slack)
    print()
    print(f"{'paths':>5}  {'worst ps':>9}  start module -> end module")
    for (start_module, end_module), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{len(slacks):5d}  {min(slacks):9.1f}  {start_module} -> {end_module}")


if __name__ == "__main__":
    main()
