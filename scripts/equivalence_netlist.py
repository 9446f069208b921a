#!/usr/bin/env python3
# Copy of a routed netlist for the equivalence check: physical cells out, scan outputs internal.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()

# Fill, decap and tap cells have no pins and no function.
text, physical = re.subn(r"^\s*(?:DECAP|FILLER|TAPCELL)\w+\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)

# The chains drive scan_out only in the netlist, so the port leaves both sides.
header = re.search(r"^module buckram_dix\s*\((.*?)\);", text, re.S | re.M)
if not header or not re.search(r"\bscan_out\b", header.group(1)):
    sys.exit("equivalence netlist: no scan_out in the port list of buckram_dix")
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, declared = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if declared != 1:
    sys.exit("equivalence netlist: no output declaration of scan_out")

open(args.out, "w").write(text)
print(f"equivalence netlist: {physical} physical cells dropped, scan_out made internal")
