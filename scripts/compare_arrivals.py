#!/usr/bin/env python3
"""Compares the clock arrival at every sink of two layouts, by the leaf net's driver that clocks it."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

SCRIPT = "compare_arrivals"
COLUMNS = ["clock", "pin", "kind", "early", "late", "depth", "gated", "chain"]


def read_sinks(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        print(f"{SCRIPT}: FAIL: {path} is no sink table of scripts/clock_arrivals.tcl", flush=True)
        sys.exit(1)
    sinks = {}
    for line in lines[1:]:
        row = dict(zip(COLUMNS, line.split("\t")))
        sinks[row["pin"]] = (float(row["early"]), float(row["late"]), row["chain"].split(",")[-1])
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance-ps", type=float, default=0.05, help="largest difference taken as none")
    args = parser.parse_args()
    before = read_sinks(args.before)
    after = read_sinks(args.after)
    if set(before) != set(after):
        print(f"{SCRIPT}: FAIL: {len(set(before) ^ set(after))} sinks are in one table only", flush=True)
        sys.exit(1)
    leaves = defaultdict(float)
    for pin, (early, late, leaf) in before.items():
        if after[pin][2] != leaf:
            print(f"{SCRIPT}: FAIL: {pin} is clocked by {leaf} before and {after[pin][2]} after", flush=True)
            sys.exit(1)
        leaves[leaf] = max(leaves[leaf], abs(after[pin][0] - early), abs(after[pin][1] - late))
    moved = {leaf: shift for leaf, shift in leaves.items() if shift > args.tolerance_ps}
    worst = max(leaves.items(), key=lambda item: item[1])
    print(f"{SCRIPT}: {len(before)} sinks on {len(leaves)} leaves; largest change {worst[1]:.2f} ps at {worst[0]}; "
          f"{len(moved)} leaves change by more than {args.tolerance_ps} ps")
    for leaf, shift in sorted(moved.items(), key=lambda item: -item[1])[:20]:
        print(f"{SCRIPT}: {leaf} {shift:.2f} ps")


if __name__ == "__main__":
    main()
