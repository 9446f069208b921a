#!/usr/bin/env python3
"""Share of SLVT among the standard cells of a netlist or a DEF."""
import argparse
import os
import re
import sys

PROGRAM = "slvt-share"
LIMIT = 0.32
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
# Taps, fillers and decaps carry no logic, so they count in neither share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LEF_TAGS = {"R": "R", "L": "L", "SL": "SL"}


def fail(text):
    print(f"FAIL {PROGRAM}: {text}")
    sys.exit(1)


def cell_areas():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    areas = {}
    for tag in LEF_TAGS.values():
        path = os.path.join(folder, f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
        if not os.path.isfile(path):
            fail(f"no cell LEF {path}")
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def netlist_masters(path):
    """Master of every instance in a flat netlist."""
    masters = []
    declaration = re.compile(r"^\s*(input|output|inout|wire|reg|assign|supply[01])\b.*;\s*$")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    modules = 0
    open_statement = None
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if open_statement:
            if stripped.endswith(";"):
                open_statement = None
            continue
        if not stripped or stripped.startswith(("//", "/*")) or stripped == "endmodule":
            continue
        if stripped.startswith("module "):
            modules += 1
            open_statement = None if stripped.endswith(";") else "module"
            continue
        if declaration.match(line):
            continue
        match = instance.match(line)
        if match:
            masters.append(match.group(1))
            open_statement = None if stripped.endswith(";") else "instance"
            continue
        fail(f"{path} line {number} not understood: {stripped[:80]}")
    if modules != 1:
        fail(f"{path} holds {modules} modules; a flat netlist is expected")
    return masters


def def_masters(path):
    masters = []
    inside = False
    expected = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
            expected = int(words[1])
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if inside and words[:1] == ["-"]:
            if len(words) < 3:
                fail(f"{path} line {number} not understood: {line.strip()[:80]}")
            masters.append(words[2])
    if expected is None:
        fail(f"{path} has no COMPONENTS section")
    if len(masters) != expected:
        fail(f"{path} declares {expected} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a flat netlist (.v) or a DEF")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_128x64", "fakeram7_64x256"])
    args = parser.parse_args()
    if not os.path.isfile(args.design):
        fail(f"{args.design} does not exist")
    is_def = args.design.endswith(".def")
    masters = def_masters(args.design) if is_def else netlist_masters(args.design)
    areas = cell_areas()

    counts = {tag: 0 for tag in FLAVOURS}
    area = {tag: 0.0 for tag in FLAVOURS}
    physical = macros = 0
    for master in masters:
        if master in args.macros:
            macros += 1
            continue
        match = KIT_CELL.match(master)
        if not match:
            fail(f"instance of {master}, which is neither a kit cell nor a listed macro")
        if PHYSICAL.match(master):
            physical += 1
            continue
        if master not in areas:
            fail(f"{master} is in no cell LEF")
        counts[match.group(2)] += 1
        area[match.group(2)] += areas[master]
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cell in {args.design}")
    total_area = sum(area.values())
    print(f"{PROGRAM}: {args.design}: {total} logic cells, {macros} macros, {physical} taps, fillers and decaps left out")
    for tag, name in FLAVOURS.items():
        print(f"  {name:5} {counts[tag]:8d} cells {100 * counts[tag] / total:6.2f} %   "
              f"{area[tag]:10.1f} um2 {100 * area[tag] / total_area:6.2f} %")
    share = counts["SL"] / total
    ok = share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} {PROGRAM}: SLVT is {100 * share:.2f} % of the logic cells "
          f"(at most {100 * args.limit:.0f} %)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
