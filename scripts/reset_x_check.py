#!/usr/bin/env python3
"""Control outputs known after both resets at their minimum length, from an all-X start."""
import argparse
import os
import re
import sys

from simulation_inputs import InputError, cell_models, fail, flavours_of, ports, run, tail

PROGRAM = "reset-x"

# OUTPUT CLASSES
CONTROL = ["s_axis_tready", "s_axis_engine_ready", "m_data_awvalid", "m_data_wvalid", "m_data_bready",
           "m_meta_awvalid", "m_meta_wvalid", "m_meta_bready", "desc_ready", "desc_credit_valid", "ring_out_valid"]
QUALIFIED = {
    "m_data_awaddr": "m_data_awvalid", "m_data_awlen": "m_data_awvalid", "m_data_awid": "m_data_awvalid",
    "m_data_wdata": "m_data_wvalid", "m_data_wstrb": "m_data_wvalid", "m_data_wlast": "m_data_wvalid",
    "m_meta_awaddr": "m_meta_awvalid", "m_meta_awlen": "m_meta_awvalid", "m_meta_awid": "m_meta_awvalid",
    "m_meta_wdata": "m_meta_wvalid", "m_meta_wstrb": "m_meta_wvalid", "m_meta_wlast": "m_meta_wvalid",
    "desc_credit_conn": "desc_credit_valid", "desc_credit_kind": "desc_credit_valid",
    "ring_out_data": "ring_out_valid",
}
# The chains hold flops without reset, and are read only in shift mode.
UNCHECKED = {"scan_out"}
RING_DOMAIN = {"ring_out_valid", "ring_out_data"}
CLOCKS = {"clk": "clk", "ring_clk": "ring_clk"}
RESETS = ["rst_n", "ring_rst_n"]


def bench(top, port_list, clk_ns, ring_ns, reset_ns, after_ns):
    outputs = [name for name, direction in port_list if direction == "output"]
    checked = [name for name in outputs if name not in UNCHECKED]
    connections = []
    for name, direction in port_list:
        if name in CLOCKS or name in RESETS:
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        else:
            connections.append(f".{name}('0)")
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;", "  logic clk = 0;", "  logic ring_clk = 0;",
             "  logic rst_n = 0;", "  logic ring_rst_n = 0;", f"  localparam int PORTS = {len(checked)};",
             "  int samples [PORTS];", "  int unknown [PORTS];", "  real first_unknown [PORTS];",
             "  bit clk_window = 0;", "  bit ring_window = 0;", "  int clk_edges = 0;", "  int ring_edges = 0;", "",
             f"  always #({clk_ns / 2:.4f}) clk = ~clk;", f"  always #({ring_ns / 2:.4f}) ring_clk = ~ring_clk;", "",
             f"  {top} dut (", "    " + ",\n    ".join(connections), "  );", "",
             "  function automatic void sample(int index, bit is_unknown);",
             "    samples[index]++;",
             "    if (is_unknown) begin",
             "      if (unknown[index] == 0) first_unknown[index] = $realtime;",
             "      unknown[index]++;",
             "    end",
             "  endfunction", "",
             "  // WINDOWS FROM THE SIXTH CLK AND FIFTH RING_CLK CYCLE OF RESET",
             "  always @(posedge clk) begin",
             "    clk_edges++;",
             "    if (clk_edges == 6) clk_window = 1;",
             "  end",
             "  always @(posedge ring_clk) begin",
             "    ring_edges++;",
             "    if (ring_edges == 5) ring_window = 1;",
             "  end", ""]
    for domain, clock, window in (("clk", "clk", "clk_window"), ("ring", "ring_clk", "ring_window")):
        lines.append(f"  always @(negedge {clock}) if ({window}) begin")
        for index, name in enumerate(checked):
            if (name in RING_DOMAIN) != (domain == "ring"):
                continue
            if name in QUALIFIED:
                valid = QUALIFIED[name]
                lines.append(f"    sample({index}, dut.{valid} !== 1'b0 && $isunknown(dut.{name}));")
            else:
                lines.append(f"    sample({index}, $isunknown(dut.{name}));")
        lines.append("  end")
    lines += ["", "  initial begin",
              f"    #({reset_ns:.4f});",
              "    rst_n = 1;",
              "    ring_rst_n = 1;",
              f"    #({after_ns:.4f});"]
    for index, name in enumerate(checked):
        lines.append(f'    $display("RESETX port {name} %0d %0d %0.3f", samples[{index}], unknown[{index}], '
                     f"first_unknown[{index}]);")
    lines += [f'    $display("RESETX end %0d", PORTS);', "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines), checked, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="name of the run, such as rtl or netlist")
    parser.add_argument("--top", default="buckram_dix")
    parser.add_argument("--netlist", help="a mapped netlist of the top")
    parser.add_argument("--rtl-list", help="the RTL file list, in compile order")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATION_COMMAND", ""),
                        help="four-state simulator command with {top} and {files}")
    parser.add_argument("--clk-ns", type=float, default=0.74)
    parser.add_argument("--ring-ns", type=float, default=10.0)
    parser.add_argument("--after-clk-cycles", type=int, default=200,
                        help="clk cycles checked after release, beyond the 140-cycle sweep")
    parser.add_argument("--timeout-s", type=int, default=7200)
    args = parser.parse_args()

    try:
        if bool(args.netlist) == bool(args.rtl_list):
            raise InputError("give exactly one of --netlist and --rtl-list")
        os.makedirs(args.out, exist_ok=True)
        if args.netlist:
            design_files = [args.netlist]
            port_source = args.netlist
            flavours = flavours_of(args.netlist)
            if not flavours:
                raise InputError(f"{args.netlist} instantiates no kit cell")
        else:
            if not os.path.isfile(args.rtl_list):
                raise InputError(f"{args.rtl_list} does not exist")
            design_files = [line.strip() for line in open(args.rtl_list)
                            if line.strip() and not line.strip().startswith("#")]
            port_source = next((f for f in design_files if os.path.isfile(f)
                                and re.search(rf"^\s*module\s+{args.top}\b", open(f).read(), re.M)), None)
            if port_source is None:
                raise InputError(f"no file of {args.rtl_list} holds module {args.top}")
            flavours = {"R"}
        for path in design_files + args.models:
            if not os.path.isfile(path):
                raise InputError(f"{path} does not exist")
        port_list = ports(port_source, args.top)
        names = {name for name, _ in port_list}
        for needed in list(CLOCKS) + RESETS:
            if needed not in names:
                raise InputError(f"{args.top} has no port {needed}")
        unclassed = [name for name, direction in port_list if direction == "output"
                     and name not in CONTROL and name not in QUALIFIED and name not in UNCHECKED]
        if unclassed:
            raise InputError(f"outputs with no class in this script: {' '.join(unclassed)}")

        reset_ns = max(8 * args.clk_ns, 4 * args.ring_ns)
        after_ns = max(args.after_clk_cycles * args.clk_ns, 20 * args.ring_ns)
        text, checked, outputs = bench(args.top, port_list, args.clk_ns, args.ring_ns, reset_ns, after_ns)
        bench_path = os.path.abspath(os.path.join(args.out, "reset_x_tb.sv"))
        with open(bench_path, "w") as out:
            out.write(text)
        models = cell_models(flavours, os.path.join(args.out, "cells"))
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as out:
            for path in models + args.models + design_files + [bench_path]:
                out.write(os.path.abspath(path) + "\n")
        log_path = os.path.join(args.out, "simulation.log")
        status, seconds = run(args.simulator, "reset_x_tb", os.path.abspath(file_list), log_path, args.timeout_s)
    except (InputError, OSError) as error:
        fail(PROGRAM, str(error))

    print(f"{PROGRAM} {args.label}: {len(outputs)} outputs, {len(checked)} checked, resets low for "
          f"{reset_ns:.2f} ns from an all-X start, then {after_ns:.1f} ns; simulated in {seconds:.1f} s")
    if status != 0:
        print(tail(log_path))
        fail(PROGRAM, f"simulator ended with status {status} (log {log_path})")
    results = {}
    ended = None
    for line in open(log_path, errors="replace"):
        if not line.startswith("RESETX "):
            continue
        words = line.split()
        if words[1] == "port" and len(words) == 6:
            results[words[2]] = (int(words[3]), int(words[4]), float(words[5]))
        elif words[1] == "end" and len(words) == 3:
            ended = int(words[2])
        else:
            fail(PROGRAM, f"line not understood in {log_path}: {line.strip()}")
    if ended is None:
        print(tail(log_path))
        fail(PROGRAM, f"the bench did not reach its end (log {log_path})")
    missing = [name for name in checked if name not in results]
    if missing or ended != len(checked):
        fail(PROGRAM, f"no result for {' '.join(missing) or 'some ports'} in {log_path}")

    failures = 0
    for name in checked:
        samples, unknown, first = results[name]
        kind = f"qualified by {QUALIFIED[name]}" if name in QUALIFIED else "control"
        if samples == 0:
            print(f"FAIL {name} ({kind}): never sampled")
            failures += 1
        elif unknown:
            print(f"FAIL {name} ({kind}): unknown in {unknown} of {samples} samples, first at {first:.3f} ns")
            failures += 1
        else:
            print(f"PASS {name} ({kind}): known in all {samples} samples")
    for name in sorted(set(outputs) & UNCHECKED):
        print(f"note: {name} not checked (scan chain contents)")
    print(f"{'FAIL' if failures else 'PASS'} {PROGRAM} {args.label}: {failures} outputs unknown after reset")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
