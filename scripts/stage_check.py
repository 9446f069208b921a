#!/usr/bin/env python3
"""Fail a layout stage on what its checks file counts, unless signoff/pending lists the item."""
import argparse
import os
import re
import sys

COUNTS = {"route_violations", "unrouted_nets"}
SLACKS = {"setup_slack", "hold_slack"}
NUMBER = r"-?\d+(?:\.\d+)?"


def listed_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not line[0].isspace():
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--expect", nargs="+", required=True, choices=sorted(COUNTS | SLACKS))
    args = parser.parse_args()

    for path in (args.checks, args.pending):
        if not os.path.isfile(path):
            print(f"FAIL stage-check: {path} does not exist")
            return 1
    listed = listed_keys(args.pending)

    rows = []
    with open(args.checks) as checks:
        for number, line in enumerate(checks, 1):
            if not line.strip():
                continue
            count = re.fullmatch(rf"(\w+) (\d+)", line.strip())
            slack = re.fullmatch(rf"(\w+) (\w+) ({NUMBER})", line.strip())
            if count and count.group(1) in COUNTS:
                rows.append((count.group(1), count.group(1), int(count.group(2)) > 0, count.group(2)))
            elif slack and slack.group(1) in SLACKS:
                key, scene, value = slack.groups()
                rows.append((key, f"{key} {scene}", value.startswith("-"), f"{value} ps"))
            else:
                print(f"FAIL stage-check: {args.checks} line {number} not understood: {line.rstrip()}")
                return 1

    failed = False
    for key in args.expect:
        if key not in {row[0] for row in rows}:
            print(f"FAIL {key}: not in {args.checks}")
            failed = True
    for key, label, bad, value in rows:
        if not bad:
            print(f"PASS {label}: {value}")
        elif key in listed:
            print(f"NOTE {label}: {value}, listed in {args.pending}")
        else:
            print(f"FAIL {label}: {value}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
