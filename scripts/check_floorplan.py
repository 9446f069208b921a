#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.01
PLACED_GROWTH_LIMIT = 0.08
BAND_LIMIT = 0.85
CHAINS = 16
SIDES = [
    (re.compile(r"^s_axis_"), "west", {"M4", "M6"}),
    (re.compile(r"^(m_data_|m_meta_)"), "east", {"M4", "M6"}),
    (re.compile(r"^(desc_|ring_|scan_|rst_n$|clk$)"), "north", {"M5", "M7"}),
]
SOUTH_ORIENTATIONS = {"N", "FN"}  # R0, MY
NORTH_ORIENTATIONS = {"FS", "S"}  # MX, R180
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failures += 1


def lef_files(vt_tags):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    tags = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
    files = [os.path.join(platform, f"asap7sc7p5t_28_{tags[vt]}_1x_220121a.lef") for vt in vt_tags]
    files += [os.path.join(platform, "fakeregfile_128x64.lef"), os.path.join(platform, "fakeram7_64x256.lef")]
    return files


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return found


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        rows.append((float(x) / scale, float(y) / scale, (float(x) + int(count) * int(step)) / scale))
    parts = sections(text)
    components = {}
    for item in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / scale for v in halo.groups()] if halo else None,
        }
    pins = {}
    for item in parts.get("PINS", []):
        match = re.match(r"- (\S+)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        if match:
            pins[match.group(1).replace("\\", "")] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            }
    nets = {}
    for item in parts.get("NETS", []):
        match = re.match(r"- (\S+)", item)
        if match:
            nets[match.group(1).replace("\\", "")] = [
                (a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
    wires = defaultdict(int)
    for item in parts.get("NETS", []):
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", item):
            wires[layer] += 1
    blockages = re.findall(r"- PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "\n".join(parts.get("BLOCKAGES", [])))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "wires": wires,
            "blockages": [[float(v) / scale for v in box] for box in blockages]}


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_outline(report, design, plan):
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.result("outline", abs(aspect - plan["aspect"]) <= ASPECT_TOLERANCE * plan["aspect"],
                  f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, width to height {aspect:.3f} (target {plan['aspect']})")


def check_utilization(report, design, plan, masters):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = (plan["cell_area"] + plan["macro_area"]) / core_area
    report.result("utilization", abs(start - plan["utilization"]) <= UTILIZATION_TOLERANCE,
                  f"scan netlist and macros over the core {100 * start:.1f} % (target {100 * plan['utilization']:.0f} %)")
    cells = macros = 0.0
    unplaced = 0
    placed = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report.result("cells", False, f"{name} has master {component['master']}, which no LEF holds")
            continue
        if component["at"] is None:
            unplaced += 1
            continue
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        box = box_of(component, masters)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
            placed.append((box, area))
    report.result("placed", unplaced == 0, f"{unplaced} components without a place")
    placed_utilization = (cells + macros) / core_area
    report.result("utilization", placed_utilization <= plan["utilization"] + PLACED_GROWTH_LIMIT,
                  f"placed cells, taps and macros (fill aside) over the core {100 * placed_utilization:.1f} % "
                  f"(at most {100 * (plan['utilization'] + PLACED_GROWTH_LIMIT):.0f} %)")
    macro_boxes = [box_of(c, masters) for c in design["components"].values()
                   if c["at"] and masters[c["master"]]["class"].startswith("BLOCK")]
    for band in plan["bands"]:
        region = (core[0], band["y0"], core[2], band["y1"])
        free = (region[2] - region[0]) * (region[3] - region[1]) - sum(overlap(region, box) for box in macro_boxes)
        used = sum(overlap(region, box) for box, _ in placed)
        share = used / free if free > 0 else float("inf")
        report.result("utilization", share <= BAND_LIMIT,
                      f"engine {band['engine']} band y {band['y0']:.1f} to {band['y1']:.1f} um: "
                      f"{100 * share:.1f} % of its free {free:.0f} um2 (at most {100 * BAND_LIMIT:.0f} %)")


def check_macros(report, design, plan, masters):
    core = plan["core"]
    middle = (core[1] + core[3]) / 2
    halo = plan["halo"]
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    if not macros:
        report.result("macros", False, "no macro in the layout")
        return
    boxes = {name: box_of(c, masters) for name, c in macros.items() if c["at"]}
    for name, component in sorted(macros.items()):
        if component["at"] is None:
            report.result("macros", False, f"{name} has no place")
            continue
        box = boxes[name]
        south = (box[1] + box[3]) / 2 < middle
        allowed = SOUTH_ORIENTATIONS if south else NORTH_ORIENTATIONS
        row = "south" if south else "north"
        report.result("orientation", component["orient"] in allowed,
                      f"{name} {component['orient']} on the {row} row (allowed {' '.join(sorted(allowed))})")
        edge = box[1] if south else box[3]
        target = core[1] if south else core[3]
        stacked = any(abs((other[3] if south else other[1]) - edge) < 1e-3 and other[0] == box[0]
                      for other_name, other in boxes.items() if other_name != name)
        report.result("flush", abs(edge - target) < 1e-3 or stacked,
                      f"{name} {'on the core edge' if abs(edge - target) < 1e-3 else 'stacked on its pair' if stacked else f'{abs(edge - target):.2f} um off the core edge'}")
        given = component["halo"]
        report.result("keep-out", given is not None and min(given) >= halo - 1e-6,
                      f"{name} halo {given if given else 'missing'} (at least {halo} um)")
    # No row and no cell inside a macro or its keep-out.
    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    rows_inside = sum(1 for x0, y0, x1 in design["rows"]
                      if any(overlap((x0, y0, x1, y0 + 0.27), k) > 1e-6 for k in keep_outs))
    report.result("keep-out", rows_inside == 0, f"{rows_inside} placement rows inside a macro keep-out")
    cells_inside = [name for name, c in design["components"].items()
                    if c["at"] and not masters[c["master"]]["class"].startswith("BLOCK")
                    and any(overlap(box_of(c, masters), k) > 1e-6 for k in keep_outs)]
    report.result("keep-out", not cells_inside,
                  f"{len(cells_inside)} cells inside a macro keep-out{', such as ' + cells_inside[0] if cells_inside else ''}")


def check_pins(report, design):
    die = design["die"]
    counts = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        rule = next((r for r in SIDES if r[0].search(name)), None)
        if rule is None:
            report.result("pin-side", False, f"{name} belongs to no interface with a side")
            continue
        _, side, layers = rule
        if pin["at"] is None:
            report.result("pin-side", False, f"{name} has no place")
            continue
        x, y = pin["at"]
        where = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5,
                 "north": abs(y - die[3]) < 0.5, "south": abs(y - die[1]) < 0.5}
        if not where[side] or pin["layer"] not in layers:
            actual = next((s for s, on in where.items() if on), "inside")
            report.result("pin-side", False, f"{name} on the {actual} edge on {pin['layer']}, "
                                             f"wanted the {side} edge on {' or '.join(sorted(layers))}")
            continue
        counts[side] += 1
    report.result("pin-side", len(design["pins"]) > 0,
                  "on their sides: " + (", ".join(f"{count} {side}" for side, count in sorted(counts.items())) or "none"))


def check_layers(report, design, plan, setup_text):
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", setup_text)
    wanted = plan["signal_layers"]
    # Routing may start above the lowest layer that the plan allows, since pins stay on it.
    inside = (bool(match) and match.group(1) in LAYERS and match.group(2) in LAYERS
              and LAYERS.index(match.group(1)) >= LAYERS.index(wanted[0])
              and LAYERS.index(match.group(2)) <= LAYERS.index(wanted[1]))
    report.result("signal-layers", inside,
                  f"flow sets signals on {match.group(1) + '-' + match.group(2) if match else 'nothing'} "
                  f"(wanted within {wanted[0]}-{wanted[1]})")
    top = LAYERS.index(wanted[1])
    high = {layer: n for layer, n in design["wires"].items() if layer in LAYERS and LAYERS.index(layer) > top}
    pins = [name for name, pin in design["pins"].items() if pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > top]
    report.result("signal-layers", not high and not pins,
                  f"{sum(high.values())} signal wires and {len(pins)} pins above {wanted[1]}")


def check_scan(report, design, masters, chains_expected, first_stages):
    flops = {name for name, c in design["components"].items() if re.match(r"SDFH", c["master"])}
    plain = [name for name, c in design["components"].items() if re.match(r"DFFH|DFFL", c["master"])]
    report.result("scan-flops", not plain and flops,
                  f"{len(flops)} scan flops, {len(plain)} plain flops{', such as ' + plain[0] if plain else ''}")
    driver_of = {}
    loads_of = defaultdict(list)
    ports_of = defaultdict(list)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                ports_of[net].append(pin)
                continue
            if pin in ("QN", "Q", "Y", "GCLK"):
                driver_of[net] = (instance, pin)
            loads_of[net].append((instance, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def master_of(instance):
        return design["components"].get(instance, {}).get("master", "")

    def source(net):
        # Follow buffers and inverters back to the flop or port that drives the net.
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None or driver[0] in flops:
                return driver
            if not re.search(r"BUF|INV", master_of(driver[0])):
                return driver
            net = net_of.get((driver[0], "A"))
        return None

    def clock_port(instance):
        # Follow the clock pin back through buffers, inverters and clock gates to a port.
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if ports_of.get(net):
                return ports_of[net][0]
            driver = driver_of.get(net)
            if driver is None:
                return None
            master = master_of(driver[0])
            if re.match(r"(BUF|INV|CKINV|HB)", master):
                net = net_of.get((driver[0], "A"))
            elif master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            else:
                return None
        return None

    own = sum(1 for f in flops if source(net_of.get((f, "SI"))) == (f, "QN"))
    if not chains_expected:
        report.result("scan-chains", own == len(flops),
                      f"not stitched yet: {own} of {len(flops)} scan inputs wait on their own flop's output")
        return

    def next_flop(net):
        # The next scan flop along the shift path, and the latches passed on the way, through
        # buffers, inverters and lockup latches.
        frontier = [(net, [])]
        for _ in range(64):
            for current, latches in frontier:
                found = [i for i, p in loads_of.get(current, []) if p == "SI" and i in flops]
                if found:
                    return found[0], latches
            following = []
            for current, latches in frontier:
                for instance, pin in loads_of.get(current, []):
                    master = master_of(instance)
                    if pin == "A" and re.search(r"BUF|INV|HB", master):
                        following.append((net_of.get((instance, "Y")), latches))
                    elif pin == "D" and master.startswith("DLL"):
                        following.append((net_of.get((instance, "Q")), latches + [instance]))
            frontier = [(n, latches) for n, latches in following if n]
        return None, []

    # Walk each chain from its scan_in port, and note where it changes clock.
    lengths = []
    ends = []
    crossings = []
    seen = set()
    for index in range(CHAINS):
        length = 0
        flop, latches = next_flop(f"scan_in[{index}]")
        last = None
        while flop is not None and flop not in seen:
            seen.add(flop)
            length += 1
            if last is not None and clock_port(last) != clock_port(flop):
                crossings.append((index, last, flop, latches))
            last = flop
            flop, latches = next_flop(net_of.get((flop, "QN")))
        ends.append((index, last))
        lengths.append(length)
    found = len([n for n in lengths if n])
    report.result("scan-count", found == CHAINS, f"{found} chains from the {CHAINS} scan_in ports")
    report.result("scan-balance", max(lengths) - min(lengths) <= 1,
                  f"lengths {min(lengths)} to {max(lengths)} flops, within {max(lengths) - min(lengths)} (at most 1)")
    report.result("scan-coverage", len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")

    # A chain may change clock once, behind a latch on the launching flop's clock.
    for index, before, after, latches in crossings:
        good = [latch for latch in latches if clock_port(latch) == clock_port(before)]
        report.result("scan-lockup", len(good) == 1,
                      f"chain {index} goes from {clock_port(before)} to {clock_port(after)} at {after} "
                      f"{'behind the lockup latch ' + good[0] if len(good) == 1 else 'with ' + str(len(latches)) + ' latches, none on ' + str(clock_port(before))}")
    changes = defaultdict(int)
    for index, *_ in crossings:
        changes[index] += 1
    report.result("scan-lockup", all(count <= 1 for count in changes.values()),
                  f"{len(crossings)} clock changes in {len(changes)} chains (at most one a chain)")
    latches_on_chains = {latch for *_, latches in crossings for latch in latches}
    stray = [name for name, c in design["components"].items() if c["master"].startswith("DLL") and name not in latches_on_chains]
    report.result("scan-lockup", not stray, f"{len(stray)} latches on no clock change{', such as ' + stray[0] if stray else ''}")

    for index, last in ends:
        frontier = [net_of.get((last, "QN"))] if last else []
        reached = False
        for _ in range(64):
            if any(f"scan_out[{index}]" in ports_of.get(net, []) for net in frontier):
                reached = True
                break
            frontier = [net_of.get((i, "Y")) for net in frontier for i, p in loads_of.get(net, [])
                        if p == "A" and re.search(r"BUF|INV|HB", master_of(i))]
            frontier = [net for net in frontier if net]
        report.result("scan-ends", reached, f"chain {index} ends at {last} and {'drives' if reached else 'does not drive'} scan_out[{index}]")
        stage = next((path for path in first_stages if last and last.startswith(path + ".stage1")), None)
        report.result("scan-ends", stage is None, f"chain {index} ends {'on the first stage of ' + stage if stage else 'on no synchronizer first stage'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan stage's plan.json")
    parser.add_argument("--setup", required=True, help="the flow's setup script, for the routing layers")
    parser.add_argument("--vt", default="RVT LVT", help="threshold flavours whose cell LEFs are read")
    parser.add_argument("--chains", action="store_true", help="the scan chains are stitched")
    parser.add_argument("--modules", help="instance paths and modules from synthesis, to find synchronizers")
    args = parser.parse_args()
    report = Report()
    masters = read_lef(lef_files(args.vt.split()))
    design = read_def(args.def_file)
    plan = json.load(open(args.plan))
    setup_text = open(args.setup).read()
    check_outline(report, design, plan)
    check_utilization(report, design, plan, masters)
    check_macros(report, design, plan, masters)
    check_pins(report, design)
    check_layers(report, design, plan, setup_text)
    first_stages = []
    if args.modules:
        first_stages = [line.split("\t")[0] for line in open(args.modules) if line.rstrip("\n").endswith("\tsync_cell")]
    elif args.chains:
        report.result("scan-chains", False, "no module map, so chain ends cannot be held off synchronizers")
    check_scan(report, design, masters, args.chains, first_stages)
    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} failed checks")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
