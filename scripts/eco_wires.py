#!/usr/bin/env python3
"""Sets the spare finder's distance for each gate of a metal-only ECO beside the routed length of the nets
on the spare that it got, from the final DEF."""
import argparse
import re
import sys
from pathlib import Path

SCRIPT = "eco_wires"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"{SCRIPT}: FAIL: {message}", flush=True)
    sys.exit(1)


def routed_lengths(def_path):
    """Routed length of every net in um, as the sum of its wire segments."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    lengths = {}
    for entry in text[start:text.index("\nEND NETS", start)].split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        total = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            for x, y in POINT.findall(statement.split("RECT")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            total += sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        lengths[name] = total / units
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--assignment", required=True, help="the spare finder's table")
    parser.add_argument("--table", required=True, help="the ECO's connection table")
    parser.add_argument("--def", dest="def_path", required=True, help="the final layout")
    args = parser.parse_args()
    lengths = routed_lengths(args.def_path)
    nets = {}
    for line in Path(args.table).read_text().splitlines()[2:]:
        step, instance, pin, net = line.split("\t")
        nets.setdefault(instance, {})[pin] = net
    rows = [line.split("\t") for line in Path(args.assignment).read_text().splitlines()[1:] if line.strip()]
    if not rows:
        fail(f"{args.assignment} has no rows")
    print(f"{'gate':10} {'spare':22} {'finder um':>9} {'output net um':>13} {'input nets um':>13}")
    worst = (0.0, "")
    for gate, kind, spare, cluster, x, y, distance in rows:
        pins = nets.get(spare)
        if not pins:
            fail(f"the table connects no pin of {spare}")
        missing = [net for net in pins.values() if net not in lengths]
        if missing:
            fail(f"the DEF has no net {missing[0]}")
        output = lengths[pins["Y"]]
        inputs = sum(lengths[net] for pin, net in pins.items() if pin != "Y")
        worst = max(worst, (output, spare))
        print(f"{gate:10} {spare:22} {float(distance):9.1f} {output:13.1f} {inputs:13.1f}")
    print(f"{SCRIPT}: {len(rows)} spares; longest output net {worst[0]:.1f} um at {worst[1]}")


if __name__ == "__main__":
    main()
