#!/usr/bin/env python3
import argparse
import csv
import sys

# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("table", help="mutants.csv of a mutants check")
parser.add_argument("--argued", default="tests/mutants/argued.tsv")
parser.add_argument("--min-caught", type=int, default=25, help="main-draw mutants that runs must catch")
args = parser.parse_args()


def fail(message):
    print(f"FAIL mutant-survivors: {message}")
    sys.exit(1)


# ARGUED SURVIVORS
argued = {}
try:
    with open(args.argued) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit():
                fail(f"{args.argued} line {number} not understood")
            argued[(int(fields[0]), fields[1])] = fields[2]
except OSError as error:
    fail(f"{args.argued}: {error.strerror}")

# VERDICTS
try:
    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle))
except OSError as error:
    fail(f"{args.table}: {error.strerror}")
if not rows or set(rows[0]) != {"number", "draw", "verdict", "run", "change"}:
    fail(f"{args.table} has no mutants table")

caught = 0
failures = 0
for row in rows:
    if not row["number"].isdigit() or row["verdict"] not in ("caught", "survived", "equivalent", "set aside"):
        fail(f"{args.table}: row {row} not understood")
    if row["draw"] == "all" and row["verdict"] == "caught":
        caught += 1
    if row["verdict"] != "survived":
        continue
    signal = argued.get((int(row["number"]), row["draw"]))
    if signal is None or signal not in row["change"]:
        print(f"FAIL survivor {row['number']} ({row['draw']}) is not argued: {row['change']}")
        failures += 1
    else:
        print(f"PASS survivor {row['number']} ({row['draw']}) is argued")

# RESULT
print(f"mutant-survivors: {caught} of the main draw caught (at least {args.min_caught})")
if caught < args.min_caught:
    failures += 1
    print(f"FAIL caught: {caught} of the main draw, at least {args.min_caught}")
if failures:
    fail(f"{failures} failed checks")
print("PASS mutant-survivors: 0 failed checks")
