#!/usr/bin/env python3
"""Standard cells plus macros over the core of a DEF, overall and in each engine band."""
import argparse
import json
import os
import re
import sys

PROGRAM = "utilization"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeregfile_128x64.lef", "fakeram7_64x256.lef"]
# Fillers only take up what is left, so they are not counted as used area.
FILLER = re.compile(r"^FILLER")
TOLERANCE = 1e-3


def fail(text):
    print(f"FAIL {PROGRAM}: {text}")
    sys.exit(1)


def read_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    masters, sites = {}, {}
    for name in CELL_LEFS + MACRO_LEFS:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        kind = current = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) > 1:
                kind, current = words[0], words[1]
                if kind == "MACRO":
                    masters[current] = {"class": "", "size": None}
            elif current and words[:1] == ["CLASS"] and kind == "MACRO":
                masters[current]["class"] = words[1]
            elif current and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[current]["size"] = size
                else:
                    sites[current] = size
            elif words[:1] == ["END"] and words[1:2] == [current]:
                current = None
    return masters, sites


def statements(path, section):
    """Items of a DEF section, each joined into one string, with the count that the section declares."""
    inside, declared, item = False, None, []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                    declared = int(stripped.split()[1])
                continue
            if stripped.startswith("END " + section):
                if item:
                    raise ValueError(f"unfinished item in {section}: {' '.join(item)[:80]}")
                return
            if not stripped:
                continue
            item.append(stripped)
            if stripped.endswith(";"):
                yield declared, " ".join(item)
                item = []
    if declared is None:
        raise ValueError(f"no {section} section")
    raise ValueError(f"{section} section has no end")


def read_def(path, masters, sites):
    header = {}
    rows = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["scale"] = float(words[3])
            elif words[:1] == ["ROW"]:
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
                if not match:
                    raise ValueError(f"row not understood: {line.strip()}")
                rows.append(match.groups())
            elif words[:1] == ["COMPONENTS"]:
                break
    if "scale" not in header:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    if not rows:
        raise ValueError("no placement rows")
    scale = header["scale"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ValueError(f"row site {site} is in no LEF")
        width, height = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        span_x = (int(count_x) - 1) * int(step_x) / scale + width
        span_y = (int(count_y) - 1) * int(step_y) / scale + height
        boxes.append((x0, y0, x0 + span_x, y0 + span_y))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    components = []
    declared = None
    pattern = re.compile(r"^- (\S+) (\S+)\b(.*);$")
    place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for declared, item in statements(path, "COMPONENTS"):
        match = pattern.match(item)
        if not match:
            raise ValueError(f"component not understood: {item[:80]}")
        name, master, rest = match.groups()
        if master not in masters or masters[master]["size"] is None:
            raise ValueError(f"{name} has master {master}, which no LEF gives a size")
        found = place.search(rest)
        at = None
        if found:
            width, height = masters[master]["size"]
            if found.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(found.group(2)) / scale, int(found.group(3)) / scale
            at = (x0, y0, x0 + width, y0 + height)
        components.append((name, master, at))
    if declared is None or len(components) != declared:
        raise ValueError(f"COMPONENTS declares {declared} and lists {len(components)}")
    return core, components


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a placed or routed DEF")
    parser.add_argument("--plan", help="the floorplan stage's plan record, for the band edges")
    parser.add_argument("--max-pct", type=float, default=100.0, help="bar for the core and every band")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        fail(f"{args.def_file} does not exist")
    masters, sites = read_lefs()
    try:
        core, components = read_def(args.def_file, masters, sites)
    except ValueError as error:
        fail(f"{args.def_file}: {error}")

    failures = 0
    cells, macros, fillers = [], [], 0
    unplaced = []
    for name, master, at in components:
        if FILLER.match(master):
            fillers += 1
        elif at is None:
            unplaced.append(name)
        elif masters[master]["class"] == "BLOCK":
            macros.append(at)
        else:
            cells.append(at)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in cells)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros)
    outside = sum(1 for b in cells + macros if overlap(b, core) < (b[2] - b[0]) * (b[3] - b[1]) - TOLERANCE)
    print(f"{PROGRAM}: {args.def_file}: core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um "
          f"({core_area:.1f} um2); {len(cells)} standard cells {cell_area:.1f} um2, {len(macros)} macros "
          f"{macro_area:.1f} um2, {fillers} fillers left out")

    def result(name, ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failures += not ok

    result("placed", not unplaced, f"{len(unplaced)} components without a place"
           + (f", such as {unplaced[0]}" if unplaced else ""))
    result("inside", outside == 0, f"{outside} cells or macros reach outside the core")
    overall = 100 * (cell_area + macro_area) / core_area
    result("core", overall <= args.max_pct, f"{overall:.1f} % (cells {100 * cell_area / core_area:.1f} %, "
           f"macros {100 * macro_area / core_area:.1f} %; at most {args.max_pct:.0f} %)")

    if args.plan:
        if not os.path.isfile(args.plan):
            fail(f"{args.plan} does not exist")
        try:
            bands = json.load(open(args.plan))["bands"]
            edges = [(int(b["engine"]), float(b["y0"]), float(b["y1"])) for b in bands]
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{args.plan}: no band edges ({error})")
        edges.sort(key=lambda band: band[1])
        tiled = (abs(edges[0][1] - core[1]) < TOLERANCE and abs(edges[-1][2] - core[3]) < TOLERANCE
                 and all(abs(a[2] - b[1]) < TOLERANCE for a, b in zip(edges, edges[1:])))
        result("bands", tiled, f"{len(edges)} bands " + ("tile the core" if tiled else
               "leave a gap or overlap, or miss the core's edges: "
               + ", ".join(f"engine {e} y {y0:.3f} to {y1:.3f}" for e, y0, y1 in edges)))
        for engine, y0, y1 in edges:
            region = (core[0], y0, core[2], y1)
            area = (region[2] - region[0]) * (region[3] - region[1])
            in_cells = sum(overlap(region, b) for b in cells)
            in_macros = sum(overlap(region, b) for b in macros)
            free = area - in_macros
            share = 100 * (in_cells + in_macros) / area if area > 0 else float("inf")
            result(f"band {engine}", share <= args.max_pct,
                   f"y {y0:.3f} to {y1:.3f} um: {share:.1f} % of {area:.1f} um2 "
                   f"(cells {in_cells:.1f} um2, {100 * in_cells / free if free > 0 else float('inf'):.1f} % of the "
                   f"{free:.1f} um2 beside the macros; macros {in_macros:.1f} um2)")
    else:
        print("note: no plan record, so no band figures")
    print(f"{'FAIL' if failures else 'PASS'} {PROGRAM}: {failures} failed checks")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
