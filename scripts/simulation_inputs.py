import os
import re
import shlex
import signal
import subprocess
import sys
import time

CELL_MODELS = "platforms/asap7/verilog/stdcell"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class InputError(Exception):
    pass


def module_text(path, top):
    """Text of module top in path, from its keyword to endmodule."""
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    lines = []
    inside = False
    with open(path) as source:
        for line in source:
            if not inside and re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            if inside:
                lines.append(line)
                if re.match(r"\s*endmodule\b", line):
                    return "".join(lines)
    raise InputError(f"no module {top} in {path}" if not inside else f"module {top} in {path} has no endmodule")


def split_top_level(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def ports(path, top):
    """Ports of module top in declaration order, as (name, direction)."""
    text = module_text(path, top)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.match(rf"\s*module\s+{re.escape(top)}\s*(#\s*\()?", text)
    position = header.end()
    if header.group(1):
        depth = 1
        while depth:
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
    start = text.index("(", position) + 1
    depth, end = 1, start
    while depth:
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        end += 1
    port_list = text[start:end - 1]
    found = []
    if re.search(r"\b(input|output|inout)\b", port_list):
        direction = None
        for item in split_top_level(port_list):
            keyword = re.match(r"(input|output|inout)\b", item)
            if keyword:
                direction = keyword.group(1)
            name = re.search(r"([A-Za-z_]\w*)\s*(\[[^\]]*\]\s*)*$", item)
            if not name or direction is None:
                raise InputError(f"port declaration not understood in {path}: {item}")
            found.append((name.group(1), direction))
    else:
        order = [name.strip() for name in port_list.split(",") if name.strip()]
        directions = {}
        for keyword, body in re.findall(r"^\s*(input|output|inout)\b([^;]*);", text[end:], re.M):
            body = re.sub(r"\[[^\]]*\]", "", body)
            for name in body.replace("wire", "").replace("reg", "").split(","):
                directions[name.strip()] = keyword
        for name in order:
            if name not in directions:
                raise InputError(f"port {name} of {top} has no direction in {path}")
            found.append((name, directions[name]))
    if not found:
        raise InputError(f"module {top} in {path} has no ports")
    return found


def flavours_of(netlist):
    """Threshold flavours (R, L, SL) of the kit cells that a netlist instantiates."""
    used = set()
    if not os.path.isfile(netlist):
        raise InputError(f"{netlist} does not exist")
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\s*\w+_ASAP7_75t_(R|L|SL)\s", line)
            if match:
                used.add(match.group(1))
    return used


def cell_models(flavours, folder):
    """Kit models for every flavour in use; other flavours are the RVT files renamed."""
    root = os.path.join(os.environ.get("FLOW_HOME", ""), CELL_MODELS)
    originals = sorted(os.path.join(root, name) for name in os.listdir(root)
                       if name.startswith("asap7sc7p5t_") and name.endswith(".v")) if os.path.isdir(root) else []
    if not originals:
        raise InputError(f"no cell models in {root}")
    files = list(originals)
    os.makedirs(folder, exist_ok=True)
    for tag in sorted(set(flavours) - {"R"}):
        for original in originals:
            text = open(original).read()
            # The primitives are shared, so the renamed copies must not define them again.
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text)
            copy = os.path.join(folder, os.path.basename(original).replace("_RVT_", f"_{FLAVOURS[tag]}_"))
            with open(copy, "w") as out:
                out.write(text)
            files.append(copy)
    return files


def run(command_template, top, file_list, log_path, timeout_s, extra=""):
    """Run the simulator command from its template; returns (exit status, seconds)."""
    if not command_template.strip():
        raise InputError("no simulator command given (SIMULATION_COMMAND in tools/tools.mk)")
    command = command_template.format(top=top, files=shlex.quote(file_list), extra=extra)
    started = time.time()
    with open(log_path, "w") as log:
        log.write(f"# {command}\n")
        log.flush()
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            status = "timeout"
    return status, time.time() - started


def tail(path, count=15):
    with open(path, errors="replace") as log:
        return "".join(log.readlines()[-count:])


def fail(program, text):
    print(f"FAIL {program}: {text}")
    sys.exit(1)
