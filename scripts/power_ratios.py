#!/usr/bin/env python3
"""Standard-cell power at TT of the idle and one-engine runs against the full-load workload."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from simulation_inputs import InputError, cell_models, fail, flavours_of, run, tail

PROGRAM = "power-ratios"
FULL = "workload"
LIMITS = {"idle": 0.15, "one_engine": 0.40}
SCOPE = ["power_run", "bench", "dut"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
# Nets left unknown over most of a window would hide their toggles, so the share is bounded.
UNKNOWN_LIMIT = 0.05
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_ratios.tcl")

WRAPPER = """`timescale 1ns/1ps
module power_run;
  {bench} bench ();
  real stop_ns;
  initial if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
    #(stop_ns);
    $display("POWER stop %0.3f", $realtime);
    $finish;
  end
endmodule
"""


def bench_files(design_json):
    """Bench sources from the design description, less stand-ins for kit cells."""
    design = json.load(open(design_json))
    files = []
    for path in design["bench"]["files"]:
        if not os.path.isfile(path):
            raise InputError(f"bench file {path} does not exist")
        if re.search(r"^\s*module\s+\w+_ASAP7_75t_\w+", open(path).read(), re.M):
            continue
        if path.startswith("rtl/macro_models/"):
            continue
        files.append(path)
    return design["bench"]["top"], files


def figures(log_path):
    found = {}
    for line in open(log_path, errors="replace"):
        words = line.split()
        if words[:1] == ["FIGURE"] and len(words) == 3:
            found[words[1]] = float(words[2])
    return found


def activity_check(saif):
    """Nets in the SAIF, nets that toggle, and the share of net-time that was unknown."""
    nets = toggling = 0
    unknown = total = 0
    duration = None
    entry = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\).*?\(TC (\d+)\)")
    for line in open(saif):
        if duration is None and line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        match = entry.search(line)
        if match:
            t0, t1, tx, tc = (int(v) for v in match.groups())
            nets += 1
            toggling += tc > 0
            unknown += tx
            total += t0 + t1 + tx
    if not nets or not duration:
        raise InputError(f"{saif} holds no net activity")
    return nets, toggling, unknown / total, duration


def read_power(path):
    rows = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] == "Group" or words[-1] == "(Watts)" or set(line.strip()) == {"-"}:
            continue
        if all(re.match(r"^[\d.]+%$", word) for word in words):
            continue
        try:
            if words[0] not in GROUPS + ["Total"] or len(words) != 6:
                raise ValueError
            rows[words[0]] = [float(v) for v in words[1:5]]
        except ValueError:
            raise InputError(f"power row not understood in {path}: {line.strip()}")
    if "Total" not in rows:
        raise InputError(f"no Total row in {path}")
    return rows


def read_instance_power(path, expected):
    total = 0.0
    count = 0
    for line in open(path):
        words = line.split()
        if not words or words[0] in ("Internal", "Power") or set(line.strip()) == {"-"}:
            continue
        try:
            if len(words) != 5:
                raise ValueError
            total += float(words[3])
            count += 1
        except ValueError:
            raise InputError(f"macro row not understood in {path}: {line.strip()[:80]}")
    if count != expected:
        raise InputError(f"{path} gives {count} macro rows, {expected} expected")
    return total


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"(\W)", r"\\\1", name)


def connections(path, is_def):
    """(instance, pin, net) of every kit cell, from a flat netlist or a DEF."""
    if is_def:
        inside = False
        item = []
        for line in open(path):
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                return
            item.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(item)
                item = []
                head = re.match(r"- (\S+)", text)
                if not head:
                    raise InputError(f"net not understood in {path}: {text[:80]}")
                net = unescape(head.group(1))
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]):
                    if instance != "PIN":
                        yield unescape(instance), pin, net
        raise InputError(f"{path} has no complete NETS section")
    instance = None
    header = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    pin_line = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    for line in open(path):
        stripped = line.rstrip()
        match = header.match(stripped)
        if match:
            instance = unescape(match.group(2))
            continue
        if instance is None:
            continue
        if stripped.strip() == ");":
            instance = None
            continue
        match = pin_line.match(stripped)
        if not match:
            raise InputError(f"cell connection not understood in {path}: {stripped[:80]}")
        net = match.group(2).strip()
        if not net or re.match(r"^\d+'[bh]", net):
            continue
        yield instance, match.group(1), unescape(net.rstrip())


def pin_saif(saif, design, is_def, out_path):
    """Rewrite the simulator's net activity as activity on each cell pin, which the power analysis reads."""
    nets = {}
    kept = []
    preamble = []
    stack = []
    with open(saif) as source:
        for line in source:
            stripped = line.strip()
            instances = [entry for entry in stack if entry != "NET"]
            if not stack and not stripped.startswith("(INSTANCE"):
                if nets or kept:
                    if stripped != ")":
                        raise InputError(f"text after the design in {saif}: {stripped[:80]}")
                else:
                    preamble.append(line)
                continue
            if len(instances) > len(SCOPE) or (len(instances) == len(SCOPE) and stripped.startswith("(INSTANCE")):
                kept.append(line)
            if stripped.startswith("(INSTANCE"):
                stack.append(stripped.split(None, 1)[1])
            elif stripped in ("(NET", "(PORT"):
                stack.append("NET")
            elif stripped == ")":
                if not stack:
                    raise InputError(f"unbalanced parenthesis in {saif}")
                stack.pop()
            else:
                match = re.match(r"^\((\S+) (\(T0 .*\))\)$", stripped)
                if not match:
                    raise InputError(f"line not understood in {saif}: {stripped[:80]}")
                if len(instances) == len(SCOPE):
                    nets[unescape(match.group(1))] = match.group(2)
    if stack:
        raise InputError(f"{saif} ends inside an instance")
    pins = {}
    missing = 0
    for instance, pin, net in connections(design, is_def):
        activity = nets.get(net)
        if activity is None:
            missing += 1
            continue
        pins.setdefault(instance, []).append((pin, activity))
    if not pins:
        raise InputError(f"no cell pin of {design} is on a net of {saif}")
    with open(out_path, "w") as out:
        out.writelines(preamble)
        for name in SCOPE:
            out.write(f"(INSTANCE {name}\n")
        for instance, entries in pins.items():
            out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, activity in entries:
                out.write(f"({pin} {activity})\n")
            out.write(")\n)\n")
        out.writelines(kept)
        out.write(")\n" * len(SCOPE))
        out.write(")\n")
    return sum(len(entries) for entries in pins.values()), missing


def simulate(name, args, file_list, vt):
    """Window run, activity run and power analysis of one bench run, into its own folder."""
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    plusargs = f"+test={name} +period_ns={args.period_ns} {args.start}"

    # WHOLE RUN FOR ITS WINDOW
    log = os.path.join(folder, "run.log")
    status, seconds = run(args.simulator, "power_run", os.path.abspath(file_list), log, args.timeout_s, plusargs)
    if status != 0:
        print(tail(log))
        raise InputError(f"{name}: gate-level run ended with status {status} (log {log})")
    text = open(log, errors="replace").read()
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS", text, re.M):
        print(tail(log))
        raise InputError(f"{name}: the bench did not pass on the netlist (log {log})")
    found = figures(log)
    if "window_start_ns" not in found or "window_end_ns" not in found:
        raise InputError(f"{name}: the run printed no power window (log {log})")
    start, end = found["window_start_ns"], found["window_end_ns"]
    if end - start < 100 * args.period_ns:
        raise InputError(f"{name}: window {start} to {end} ns is under 100 cycles")

    # ACTIVITY OVER THE WINDOW
    saif = os.path.abspath(os.path.join(folder, "activity.saif"))
    if os.path.exists(saif):
        os.remove(saif)
    extra = plusargs + f" +power_stop_ns={end} " + args.activity.format(
        file=shlex.quote(saif), scope=".".join(SCOPE), from_ps=int(round(start * 1000)), dut=args.top)
    activity_log = os.path.join(folder, "activity.log")
    status, activity_seconds = run(args.simulator, "power_run", os.path.abspath(file_list), activity_log,
                                   args.timeout_s, extra)
    if status != 0 or not os.path.isfile(saif):
        print(tail(activity_log))
        raise InputError(f"{name}: activity run ended with status {status} (log {activity_log})")
    text = open(activity_log, errors="replace").read()
    stop = re.search(r"^POWER stop (\S+)$", text, re.M)
    if not stop or abs(float(stop.group(1)) - end) > 0.01:
        raise InputError(f"{name}: activity run did not stop at the window's end (log {activity_log})")
    if re.search(r"^(ERROR|BENCH FAIL)", text, re.M):
        raise InputError(f"{name}: the bench reported an error in the activity run (log {activity_log})")
    nets, toggling, unknown, duration = activity_check(saif)
    if abs(duration / 1000 - (end - start)) > 1:
        raise InputError(f"{name}: SAIF covers {duration / 1000:.1f} ns, window is {end - start:.1f} ns")
    if unknown > UNKNOWN_LIMIT:
        raise InputError(f"{name}: {100 * unknown:.1f} % of net-time unknown in the window")
    print(f"{name}: window {start:.1f} to {end:.1f} ns, {nets} nets ({toggling} toggle, "
          f"{100 * unknown:.2f} % of net-time unknown); simulated in {seconds:.0f} s and {activity_seconds:.0f} s")
    pins_saif = os.path.join(folder, "pins.saif")
    written, missing = pin_saif(saif, args.def_file or args.netlist, bool(args.def_file), pins_saif)
    print(f"{name}: {written} cell pins given activity, {missing} on nets that the simulation does not have")

    # POWER AT TT
    environment = dict(os.environ, POWER_OUT=folder, POWER_VT=vt, POWER_DEF=args.def_file,
                       POWER_NETLIST=args.netlist, POWER_TOP=args.top, POWER_SDC=args.sdc,
                       POWER_SPEF=args.spef, POWER_SAIF=os.path.abspath(pins_saif), POWER_SCOPE="/".join(SCOPE))
    for report in ("power.txt", "macros.txt", "annotation.txt"):
        if os.path.exists(os.path.join(folder, report)):
            os.remove(os.path.join(folder, report))
    analysis_log = os.path.join(folder, "analysis.log")
    with open(analysis_log, "w") as out:
        command = f"{args.analysis} {shlex.quote(os.path.abspath(TCL))}"
        result = subprocess.run(command, shell=True, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                timeout=args.timeout_s)
    if result.returncode != 0:
        print(tail(analysis_log))
        raise InputError(f"{name}: power analysis ended with status {result.returncode} (log {analysis_log})")


def measure(name, folder):
    """Standard-cell power of one run from its analysis log and reports."""
    analysis_log = os.path.join(folder, "analysis.log")
    if not os.path.isfile(analysis_log):
        raise InputError(f"{name}: no analysis log in {folder}")
    analysis = open(analysis_log, errors="replace").read()
    error = re.search(r"^\[?ERROR.*$", analysis, re.M)
    if error:
        raise InputError(f"{name}: {error.group(0)} (log {analysis_log})")
    macro_count = re.search(r"^POWER macros (\d+)", analysis, re.M)
    wires = re.search(r"^POWER wires (.*)$", analysis, re.M)
    if not macro_count or not wires:
        raise InputError(f"{name}: power analysis did not finish (log {analysis_log})")
    rows = read_power(os.path.join(folder, "power.txt"))
    macros = read_instance_power(os.path.join(folder, "macros.txt"), int(macro_count.group(1)))
    total = rows["Total"][3]
    cells = total - macros - rows.get("Pad", [0] * 4)[3]
    group = {key: 1000 * rows.get(key, [0] * 4)[3] for key in GROUPS}
    print(f"{name}: total {1000 * total:.3f} mW, macros {1000 * macros:.3f} mW, standard cells {1000 * cells:.3f} mW "
          f"(sequential {group['Sequential']:.3f}, combinational {group['Combinational']:.3f}, "
          f"clock {group['Clock']:.3f}); wires {wires.group(1)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="the netlist that is simulated and measured")
    parser.add_argument("--def", dest="def_file", default="", help="its placed or routed DEF, for the wires")
    parser.add_argument("--spef", default="", help="extracted parasitics of the routed DEF")
    parser.add_argument("--top", default="buckram_dix")
    parser.add_argument("--design-json", default="design.json")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--sdc", default="constraints/buckram_dix_func.sdc")
    parser.add_argument("--period-ns", type=float, default=0.74)
    parser.add_argument("--out", help="build folder, one subfolder a run")
    parser.add_argument("--reports", help="judge the reports already in this folder, and simulate nothing")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATION_COMMAND", ""),
                        help="simulator command with {top}, {files} and {extra}")
    parser.add_argument("--activity", default=os.environ.get("ACTIVITY_OPTIONS", ""),
                        help="simulator options with {file}, {scope}, {from_ps} and {dut} that write a SAIF")
    parser.add_argument("--start", default=os.environ.get("POWER_START_OPTIONS", ""),
                        help="simulator options that give every register a known start, in both runs")
    parser.add_argument("--analysis", default=os.environ.get("LAYOUT_COMMAND", ""),
                        help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--timeout-s", type=int, default=7200)
    args = parser.parse_args()
    runs = [FULL] + list(LIMITS)

    results = {}
    try:
        if args.reports:
            if not os.path.isdir(args.reports):
                raise InputError(f"{args.reports} does not exist")
            print(f"{PROGRAM}: reports in {args.reports}")
            for name in runs:
                results[name] = measure(name, os.path.join(args.reports, name))
        else:
            if not args.netlist or not args.out:
                raise InputError("give --netlist and --out, or --reports")
            for path in [args.netlist, args.design_json, args.sdc, TCL] + args.models + \
                    [p for p in (args.def_file, args.spef) if p]:
                if not os.path.isfile(path):
                    raise InputError(f"{path} does not exist")
            if args.spef and not args.def_file:
                raise InputError("parasitics need the routed DEF as well")
            for needed in (args.simulator, args.activity, args.analysis, args.start):
                if not needed.strip():
                    raise InputError("a simulator, activity, start or analysis command is missing (tools/tools.mk)")
            os.makedirs(args.out, exist_ok=True)
            flavours = flavours_of(args.netlist)
            if not flavours:
                raise InputError(f"{args.netlist} instantiates no kit cell")
            bench_top, bench = bench_files(args.design_json)
            wrapper = os.path.join(args.out, "power_run.sv")
            with open(wrapper, "w") as out:
                out.write(WRAPPER.format(bench=bench_top))
            file_list = os.path.join(args.out, "files.f")
            with open(file_list, "w") as out:
                for path in cell_models(flavours, os.path.join(args.out, "cells")) + args.models + \
                        [args.netlist] + bench + [wrapper]:
                    out.write(os.path.abspath(path) + "\n")
            vt = " ".join({"R": "RVT", "L": "LVT", "SL": "SLVT"}[tag] for tag in sorted(flavours))
            wires = "extracted" if args.spef else "estimated from placement" if args.def_file else "none"
            print(f"{PROGRAM}: {args.netlist}{' placed as ' + args.def_file if args.def_file else ''}, "
                  f"wires {wires}, cells {vt}, clk {args.period_ns} ns, TT")
            for name in runs:
                simulate(name, args, file_list, vt)
                results[name] = measure(name, os.path.join(args.out, name))
    except (InputError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        fail(PROGRAM, str(error))

    if results[FULL] <= 0:
        fail(PROGRAM, f"full-load standard-cell power is {results[FULL]} W")
    failures = 0
    for name, limit in LIMITS.items():
        ratio = results[name] / results[FULL]
        ok = ratio <= limit
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {100 * ratio:.1f} % of full load (at most {100 * limit:.0f} %)")
    print(f"{'FAIL' if failures else 'PASS'} {PROGRAM}: {failures} failed checks")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
