#!/usr/bin/env python3
"""Print the supply feed points of the bump array for the sign-off configuration's [power] table.

Bumps sit on a 50 um grid centred on the die, as many columns and rows as fit with the whole pad
inside the die, VDD and VSS alternating as on a checkerboard. Each bump is a 16 um square pad,
and it feeds the M9 straps of its own supply that run under it, at points 2 um apart along each
strap over the pad's length."""
import re
import sys

PITCH = 50.0
PAD = 16.0
STEP = 2.0
LAYER = "M9"


def read_straps(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"power_sources.py: {path} has no special nets")
    straps = {"VDD": [], "VSS": []}
    for item in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", item)
        if not name or name.group(1) not in straps:
            continue
        pattern = rf"(?:ROUTED|NEW) {LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, item):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                straps[name.group(1)].append((int(x0) / scale, int(y0) / scale, int(y1) / scale, int(width) / scale))
    for net, found in straps.items():
        if not found:
            sys.exit(f"power_sources.py: no vertical {LAYER} strap of {net} in {path}")
    return die, straps


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py LAYOUT.def")
    die, straps = read_straps(sys.argv[1])
    columns = int((die[2] - die[0] - PAD) // PITCH) + 1
    rows = int((die[3] - die[1] - PAD) // PITCH) + 1
    x_first = die[0] + (die[2] - die[0] - (columns - 1) * PITCH) / 2
    y_first = die[1] + (die[3] - die[1] - (rows - 1) * PITCH) / 2
    points = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = x_first + column * PITCH
            y = y_first + row * PITCH
            fed = 0
            for strap_x, low, high, width in straps[net]:
                if abs(strap_x - x) > (PAD - width) / 2:
                    continue
                count = int((PAD - width) // STEP) + 1
                for index in range(count):
                    offset = (index - (count - 1) / 2) * STEP
                    point_y = min(max(y + offset, low), high)
                    points[net].append((strap_x, point_y))
                fed += 1
            if not fed:
                sys.exit(f"power_sources.py: the {net} bump at ({x:.1f}, {y:.1f}) covers no {net} strap")
    print(f"# {columns} x {rows} bumps at {PITCH:g} um, {PAD:g} um pads, feed points on {LAYER}")
    for net in ("VDD", "VSS"):
        unique = sorted(set(points[net]))
        body = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in unique)
        print(f"sources.{net} = [{body}]")


if __name__ == "__main__":
    main()
