#!/usr/bin/env python3
"""Counts the router's violations that touch the changed nets. The held nets, as special wiring, break
rules that the router applies to special wires alone (min area of each box, corner spacing, end of line);
their shapes are release 1.3's and go back into the layout as they were, so those are counted apart. So
are those at a net that keeps its wires: its branch's pin is cut out of one of its segments, which gives
that segment line ends that the final layout does not have, and the two become one net again. The rule
check on the final layout judges the wiring there."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SCRIPT = "route_violations"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's DRC report")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--log", required=True, help="the router's log, which gives the total")
    parser.add_argument("--branches", help="changed nets that keep their wires and gain a branch, one a line")
    args = parser.parse_args()
    nets = {line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()}
    branches = set()
    if args.branches:
        branches = {line.strip() for line in Path(args.branches).read_text().splitlines() if line.strip()}
    nets |= {f"eco2_branch_{name}" for name in branches}
    text = Path(args.report).read_text()
    totals = re.findall(r"Number of violations = (\d+)", Path(args.log).read_text())
    if not totals:
        print(f"{SCRIPT}: FAIL: the log gives no count of violations", flush=True)
        sys.exit(1)
    items = text.split("violation type: ")[1:]
    if len(items) != int(totals[-1]):
        print(f"{SCRIPT}: FAIL: the report holds {len(items)} violations and the log {totals[-1]}", flush=True)
        sys.exit(1)
    touching = []
    within = Counter()
    held = Counter()
    for item in items:
        sources = re.search(r"srcs:(.*)", item)
        if sources is None:
            print(f"{SCRIPT}: FAIL: cannot read '{item.splitlines()[0]}'", flush=True)
            sys.exit(1)
        names = {source.split(":", 1)[1].replace("\\", "") for source in sources.group(1).split()
                 if source.startswith("net:")}
        family = {name.replace("eco2_branch_", "", 1) for name in names}
        if family & branches:
            within[item.splitlines()[0].strip()] += 1
        elif names & nets:
            touching.append(item.strip().replace("\n", " | "))
        else:
            held[item.splitlines()[0].strip()] += 1
    print(f"{SCRIPT}: {len(items)} violations, {len(touching)} on changed nets; at a kept net and its "
          f"branch, left to the final check: " + (", ".join(f"{count} {kind}" for kind, count in within.most_common()) or "none") +
          "; among held nets only: " + (", ".join(f"{count} {kind}" for kind, count in held.most_common()) or "none"))
    for item in touching[:20]:
        print(f"{SCRIPT}: {item}")
    if touching:
        print(f"{SCRIPT}: FAIL: {len(touching)} violations on changed nets", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
