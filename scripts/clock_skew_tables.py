#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

SCRIPT = "clock_skew_tables"

# The z lerp class of the closure report, for paths between two registers of one clock.
INTERP = re.compile(r"^u_path\.(u_interp|g_field)")


def fail(message):
    print(f"{SCRIPT}: FAIL: {message}")
    sys.exit(1)


def read_tsv(path, header):
    if not path.is_file():
        fail(f"no file at {path}")
    with open(path, newline="") as table:
        rows = list(csv.reader(table, delimiter="\t"))
    if not rows or rows[0] != header:
        fail(f"{path} does not begin with {' '.join(header)}")
    return rows[1:]


class Stage:
    def __init__(self, prefix):
        self.name = Path(prefix).name
        self.sinks = {}
        for clock, pin, kind, early, late, depth, gated, chain in read_tsv(
                Path(f"{prefix}_sinks.tsv"), ["clock", "pin", "kind", "early", "late", "depth", "gated", "chain"]):
            early, late = float(early), float(late)
            self.sinks[pin] = {"clock": clock, "cell": pin.rsplit("/", 1)[0], "kind": kind, "early": early,
                               "late": late, "middle": (early + late) / 2, "depth": int(depth),
                               "gated": gated == "1", "chain": chain.split(",") if chain else []}
        self.tree = {}
        for cell, master, x, y, late in read_tsv(Path(f"{prefix}_tree.tsv"), ["cell", "master", "x", "y", "late"]):
            self.tree[cell] = {"master": master, "x": float(x), "y": float(y),
                               "late": None if late == "-" else float(late)}
        self.paths = [(launch, capture, float(slack)) for launch, capture, slack in
                      read_tsv(Path(f"{prefix}_paths.tsv"), ["launch", "capture", "slack"])]
        if not self.sinks or not self.paths:
            fail(f"{prefix}: no sinks or no paths")
        # Register arrivals by cell, midway between early and late as in the closure report.
        self.registers = {sink["cell"]: sink for sink in self.sinks.values() if sink["kind"] == "register"}

    def clock_sinks(self, kind, clock="clk"):
        return [sink for sink in self.sinks.values() if sink["clock"] == clock and sink["kind"] == kind]

    def skews(self, arrivals=None):
        arrivals = arrivals or self.registers
        found = []
        for launch, capture, slack in self.paths:
            if launch in arrivals and capture in arrivals:
                found.append((arrivals[capture]["middle"] - arrivals[launch]["middle"], launch, capture, slack))
        return found

    def worst_interp(self):
        found = [path for path in self.paths
                 if INTERP.match(path[1]) and path[0] in self.registers and path[1] in self.registers]
        return min(found, key=lambda path: path[2]) if found else None


def spread(values):
    return min(values), statistics.mean(values), max(values), max(values) - min(values)


def summary(stage):
    registers = stage.clock_sinks("register")
    macros = stage.clock_sinks("macro")
    if not registers:
        fail(f"{stage.name}: no clk registers")
    print(f"stage {stage.name}")
    low, mean, high, width = spread([sink["middle"] for sink in registers])
    print(f"  clk registers {len(registers)}: midway {low:.1f} / {mean:.1f} / {high:.1f} ps (min / mean / max), "
          f"spread {width:.1f} ps")
    low, mean, high, width = spread([sink["late"] for sink in registers])
    print(f"  clk registers, late: {low:.1f} / {mean:.1f} / {high:.1f} ps, spread {width:.1f} ps")
    if macros:
        low, _, high, _ = spread([sink["late"] for sink in macros])
        middle_low, _, middle_high, _ = spread([sink["middle"] for sink in macros])
        earliest = min(macros, key=lambda sink: sink["late"])
        print(f"  clk macro pins {len(macros)}: late {low:.1f} to {high:.1f} ps, midway {middle_low:.1f} to "
              f"{middle_high:.1f} ps, earliest {earliest['cell']}")
    every = [sink["late"] for sink in registers + macros]
    print(f"  clk sinks, late: {min(every):.1f} to {max(every):.1f} ps")
    gated = [sink["middle"] for sink in registers if sink["gated"]]
    if gated:
        low, mean, high, _ = spread(gated)
        print(f"  gated registers {len(gated)}: midway {low:.1f} / {mean:.1f} / {high:.1f} ps")
    depths = {}
    for sink in registers:
        depths.setdefault(sink["depth"], []).append(sink["middle"])
    for depth in sorted(depths):
        low, mean, high, _ = spread(depths[depth])
        print(f"  depth {depth}: {len(depths[depth])} registers, midway {low:.1f} / {mean:.1f} / {high:.1f} ps")
    skews = stage.skews()
    if not skews:
        fail(f"{stage.name}: no register paths")
    low, high = min(skews), max(skews)
    print(f"  skew on {len(skews)} register paths: capture {low[0]:+.1f} to {high[0]:+.1f} ps against launch")
    print(f"    earliest capture: {low[1]} -> {low[2]}, slack {low[3]:.1f} ps")
    print(f"    latest capture:   {high[1]} -> {high[2]}, slack {high[3]:.1f} ps")
    for limit in (10, 20, 30):
        count = sum(1 for skew in skews if abs(skew[0]) > limit)
        print(f"    beyond {limit} ps either way: {count}")
    near = [skew for skew in skews if skew[3] < 50]
    if near:
        print(f"  paths within 50 ps of setup: {len(near)}, skew {min(near)[0]:+.1f} to {max(near)[0]:+.1f} ps, "
              f"mean {statistics.mean(skew[0] for skew in near):+.1f} ps")
    interp = stage.worst_interp()
    if interp:
        launch, capture, slack = interp
        skew = stage.registers[capture]["middle"] - stage.registers[launch]["middle"]
        print(f"  z lerp worst: slack {slack:.1f} ps, skew {skew:+.1f} ps, {launch} -> {capture}")


def branch(stage, launch, capture):
    """Prints both clock paths from the cell where they part."""
    chains = [stage.registers[cell]["chain"] for cell in (launch, capture)]
    common = 0
    while common < min(map(len, chains)) and chains[0][common] == chains[1][common]:
        common += 1
    parted = chains[0][common - 1] if common else "the port"
    print(f"  {stage.name}: the clock paths part after {parted}")
    for label, cell, chain in zip(("launch", "capture"), (launch, capture), chains):
        steps = []
        for name in chain[common:]:
            entry = stage.tree.get(name)
            late = "-" if entry is None or entry["late"] is None else f"{entry['late']:.1f}"
            master = entry["master"].replace("_ASAP7_75t", "") if entry else "?"
            where = f"({entry['x']:.1f}, {entry['y']:.1f})" if entry else ""
            steps.append(f"{name} {master} {where} {late}")
        sink = stage.registers[cell]
        print(f"    {label} depth {len(chain)}, arrival {sink['middle']:.1f} ps: " + " > ".join(steps))


def compare(first, second):
    print(f"compare {first.name} -> {second.name}")
    both = sorted(set(first.registers) & set(second.registers))
    deltas = [second.registers[cell]["middle"] - first.registers[cell]["middle"] for cell in both]
    if not deltas:
        fail("no register in both stages")
    print(f"  registers in both: {len(both)}; arrival change {min(deltas):+.1f} / {statistics.mean(deltas):+.1f} / "
          f"{max(deltas):+.1f} ps (min / mean / max), standard deviation {statistics.pstdev(deltas):.1f} ps")
    for limit in (2, 5, 10):
        count = sum(1 for delta in deltas if abs(delta - statistics.mean(deltas)) > limit)
        print(f"    off the mean change by more than {limit} ps: {count}")
    branches = {}
    for cell, delta in zip(both, deltas):
        chain = second.registers[cell]["chain"]
        branches.setdefault(chain[min(3, len(chain) - 1)], []).append(delta)
    moved_most = sorted(branches.items(), key=lambda item: -abs(statistics.mean(item[1])))
    for name, values in moved_most[:4]:
        print(f"    below {name}: {len(values)} registers, change {statistics.mean(values):+.1f} ps on average, "
              f"{min(values):+.1f} to {max(values):+.1f} ps")
    rehung = [cell for cell in both if first.registers[cell]["chain"] != second.registers[cell]["chain"]]
    print(f"  registers on another clock path: {len(rehung)}")
    for cell in rehung[:5]:
        print(f"    {cell}: {first.registers[cell]['chain'][-1]} -> {second.registers[cell]['chain'][-1]}")
    macros = {sink["cell"] + "/" + pin.rsplit("/", 1)[1]: sink for pin, sink in first.sinks.items()
              if sink["kind"] == "macro"}
    for pin, sink in sorted(macros.items()):
        later = second.sinks.get(pin)
        if later:
            print(f"    macro {pin}: {sink['late']:.1f} -> {later['late']:.1f} ps late")

    cells = set(first.tree) | set(second.tree)
    only_first = sorted(set(first.tree) - set(second.tree))
    only_second = sorted(set(second.tree) - set(first.tree))
    resized = [cell for cell in sorted(set(first.tree) & set(second.tree))
               if first.tree[cell]["master"] != second.tree[cell]["master"]]
    moved = [cell for cell in sorted(set(first.tree) & set(second.tree))
             if (first.tree[cell]["x"], first.tree[cell]["y"]) != (second.tree[cell]["x"], second.tree[cell]["y"])]
    print(f"  clock cells: {len(cells)}, only in {first.name} {len(only_first)}, only in {second.name} "
          f"{len(only_second)}, resized {len(resized)}, moved {len(moved)}")
    for cell in only_first[:5] + only_second[:5] + resized[:10] + moved[:10]:
        old, new = first.tree.get(cell), second.tree.get(cell)
        describe = lambda entry: "-" if entry is None else f"{entry['master']} ({entry['x']:.3f}, {entry['y']:.3f})"
        print(f"    {cell}: {describe(old)} -> {describe(new)}")

    # Skew of the later stage's register paths, with each stage's arrivals.
    later = second.skews()
    earlier = second.skews(first.registers)
    if later and earlier:
        print(f"  skew on {second.name}'s {len(later)} register paths: {min(later)[0]:+.1f} to {max(later)[0]:+.1f} ps "
              f"with its own arrivals, {min(earlier)[0]:+.1f} to {max(earlier)[0]:+.1f} ps with {first.name}'s")
        paired = {(path[1], path[2]): path[0] for path in earlier}
        moves = [skew - paired[(launch, capture)] for skew, launch, capture, _ in later if (launch, capture) in paired]
        print(f"    change of each path's skew: {min(moves):+.1f} to {max(moves):+.1f} ps, "
              f"standard deviation {statistics.pstdev(moves):.1f} ps")
    interp = second.worst_interp()
    if interp:
        launch, capture, slack = interp
        print(f"  z lerp worst path of {second.name} (slack {slack:.1f} ps): {launch} -> {capture}")
        for stage in (first, second):
            if launch in stage.registers and capture in stage.registers:
                skew = stage.registers[capture]["middle"] - stage.registers[launch]["middle"]
                print(f"    {stage.name}: launch {stage.registers[launch]['middle']:.1f}, capture "
                      f"{stage.registers[capture]['middle']:.1f}, skew {skew:+.1f} ps")
        for stage in (first, second):
            if launch in stage.registers and capture in stage.registers:
                branch(stage, launch, capture)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefixes", nargs="+", help="table prefixes written by clock_arrivals.tcl")
    parser.add_argument("--compare", action="store_true", help="compare the first prefix with each later one")
    parser.add_argument("--pair", nargs=2, metavar=("LAUNCH", "CAPTURE"), help="a register path to follow")
    args = parser.parse_args()
    stages = [Stage(prefix) for prefix in args.prefixes]
    if args.pair:
        launch, capture = args.pair
        for stage in stages:
            if launch not in stage.registers or capture not in stage.registers:
                fail(f"{stage.name} has no clock arrival at {launch} or {capture}")
            skew = stage.registers[capture]["middle"] - stage.registers[launch]["middle"]
            print(f"{stage.name}: launch {stage.registers[launch]['middle']:.1f}, capture "
                  f"{stage.registers[capture]['middle']:.1f}, skew {skew:+.1f} ps")
        return
    for stage in stages:
        summary(stage)
    if args.compare:
        for stage in stages[1:]:
            compare(stages[0], stage)


if __name__ == "__main__":
    main()
