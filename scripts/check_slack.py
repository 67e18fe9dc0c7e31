#!/usr/bin/env python3
"""Fail on negative placed slack that the list of open items does not name."""
import argparse
import re
import sys

KEYS = {"func_setup_wns_slow_ns": "setup", "hold_wns_fast_ns": "hold"}


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                figures[fields[0]] = fields[1]
    return figures


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def covered(keys, design, kind):
    pattern = re.compile(rf"^{re.escape(design)}:slack(:({kind}|\*)(/.*)?)?$")
    return any(pattern.match(key) for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", default="build/flow/reports/summary.txt")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="dinslaken_svc")
    options = parser.parse_args()

    figures = read_summary(options.summary)
    keys = pending_keys(options.pending)
    failed = False
    for figure, kind in KEYS.items():
        if figure not in figures:
            print(f"FAIL {figure} missing from {options.summary}")
            failed = True
            continue
        try:
            slack = float(figures[figure])
        except ValueError:
            print(f"FAIL {figure} is not a number: {figures[figure]}")
            failed = True
            continue
        if slack >= 0:
            print(f"PASS {figure} {slack:.3f}")
        elif covered(keys, options.design, kind):
            print(f"OPEN {figure} {slack:.3f}, listed in {options.pending}")
        else:
            print(f"FAIL {figure} {slack:.3f} is negative and not listed in {options.pending}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
