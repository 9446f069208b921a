#!/usr/bin/env python3
"""Shift a random stream through every scan chain of a layout netlist in the simulator."""
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHAINS = 16
CELL_MODELS = "platforms/asap7/verilog/stdcell"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def chain_lengths(log):
    lengths = {}
    for line in open(log):
        match = re.match(r"Scan chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{log} names chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def cell_models(out, netlist):
    """The kit's models, with a small clock-to-output delay on every flop and latch.

    The models have no delays, so the order of events within one edge would decide whether a flop
    behind more clock buffers and gates than its neighbour takes the old bit. Ten picoseconds on
    the data outputs settle that. The low- and super-low-threshold cells get copies of the regular ones.
    """
    home = os.environ["FLOW_HOME"]
    regular = []
    for path in sorted(glob.glob(os.path.join(home, CELL_MODELS, "asap7sc7p5t_*.v"))) + [os.path.join(home, CELL_MODELS, "empty.v")]:
        text = open(path).read()
        if "_SEQ_" in path:
            text = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", text)
        regular.append(text)
    text = "\n".join(regular)
    modules = "\n".join(re.findall(r"(?:`timescale[^\n]*\n)?(?:`celldefine\n)?module \w+_ASAP7_75t_R\b.*?endmodule\n(?:`endcelldefine\n)?", text, re.S))
    low = "\n".join(re.sub(r"(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + tag, modules) for tag in ("L", "SL"))
    # Fill and tap cells without a model have no pins, so an empty module stands in for each.
    known = set(re.findall(r"^\s*module (\w+)", text + low, re.M))
    used = set(re.findall(r"^\s*((?:DECAP|FILLER|TAPCELL)\w+)\s", open(netlist).read(), re.M))
    empty = "".join(f"module {name};\nendmodule\n" for name in sorted(used - known))
    path = os.path.join(out, "cells.v")
    with open(path, "w") as models:
        models.write(text + "\n" + low + "\n" + empty)
    return path


def break_chain(netlist, chain, out):
    """Copy the netlist with one flop in the middle of the chain taking its scan input from a constant."""
    text = open(netlist).read()
    loads = {}
    outputs = {}
    for master, name, pins in INSTANCE.findall(text):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        for pin, net in connections.items():
            loads.setdefault(net, []).append((master, name, pin))
        outputs[name] = (master, connections)

    def next_flop(net):
        frontier = [net]
        for _ in range(64):
            for current in frontier:
                for master, name, pin in loads.get(current, []):
                    if pin == "SI" and master.startswith("SDFH"):
                        return name
            following = []
            for current in frontier:
                for master, name, pin in loads.get(current, []):
                    connections = outputs[name][1]
                    if pin == "A" and re.search(r"BUF|INV|HB", master):
                        following.append(connections.get("Y"))
                    elif pin == "D" and master.startswith("DLL"):
                        following.append(connections.get("Q"))
            frontier = [net for net in following if net]
        return None

    flops = []
    flop = next_flop(f"scan_in[{chain}]")
    while flop and flop not in flops:
        flops.append(flop)
        flop = next_flop(outputs[flop][1].get("QN"))
    if len(flops) < 3:
        sys.exit(f"chain {chain} could not be followed in {netlist}: {len(flops)} flops")
    victim = flops[len(flops) // 2]
    at = text.index(" " + victim + " ") if (" " + victim + " ") in text else text.index(victim)
    end = text.index(");", at)
    cell = re.sub(r"\.SI\s*\([^()]*(?:\[\d+\])?\s*\)", ".SI(1'b0)", text[at:end], count=1)
    path = os.path.join(out, "broken_netlist.v")
    with open(path, "w") as copy:
        copy.write(text[:at] + cell + text[end:])
    print(f"broken copy: chain {chain} flop {len(flops) // 2} of {len(flops)}, {victim.strip()}, scan input tied low")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True, help="the scan stage's log, with the length of each chain")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", type=int, help="tie one flop's scan input low in a copy of the netlist")
    parser.add_argument("--simulator", required=True, help="command line of the simulator, without files, top or plusargs")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lengths = chain_lengths(args.log)
    netlist = args.netlist
    if args.break_chain is not None:
        netlist = break_chain(netlist, args.break_chain, args.out)
    files = [cell_models(args.out, netlist)] + sorted(glob.glob("rtl/macro_models/*.sv")) + [netlist, "tests/scan/scan_shift_tb.sv"]
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write("\n".join(os.path.abspath(f) for f in files) + "\n")
    command = shlex.split(args.simulator) + ["-f", os.path.join(args.out, "files.f"), "--top", "scan_shift_tb", f"+seed={args.seed}"]
    command += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    log_path = os.path.join(args.out, "simulation.log")
    with open(log_path, "w") as log:
        environment = dict(os.environ)
        while command and "=" in command[0]:
            name, value = command.pop(0).split("=", 1)
            environment[name] = value
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    text = open(log_path).read()
    for line in text.splitlines():
        if line.startswith("SCAN") or "%Error" in line or "error" in line.lower():
            print(line)
    passed = status == 0 and "SCAN PASS" in text and "SCAN FAIL" not in text
    print(f"scan shift {'passed' if passed else 'failed'} (simulator exit {status}), log {log_path}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
