#!/usr/bin/env python3
"""Tables the setup and hold arcs of a block's input pins in several Liberty views, by port."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCRIPT = "lib_arcs"
PIN = re.compile(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', re.S)
ARC = re.compile(r'timing_type : (hold_rising|setup_rising);\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);'
                 r'\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);', re.S)


def read_arcs(path):
    arcs = {}
    for name, body in PIN.findall(Path(path).read_text()):
        if "direction : input;" not in body:
            continue
        found = {kind: max(float(rise), float(fall)) for kind, rise, fall in ARC.findall(body)}
        if found:
            arcs[name] = found
    if not arcs:
        print(f"{SCRIPT}: FAIL: {path} has no input arcs", flush=True)
        sys.exit(1)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", metavar="LABEL=LIB")
    parser.add_argument("--ports", nargs="*", default=[], help="ports to table, by bus name; all if none")
    args = parser.parse_args()
    views = [(label, read_arcs(path)) for label, path in (item.split("=", 1) for item in args.views)]
    buses = defaultdict(list)
    for pin in views[0][1]:
        buses[pin.split("[")[0]].append(pin)
    names = [bus for bus in sorted(buses) if not args.ports or bus in args.ports]
    labels = "".join(f" {label + ' hold':>13} {label + ' setup':>13}" for label, _ in views)
    print(f"{'port':14}{labels}")
    for bus in names:
        cells = ""
        for label, arcs in views:
            pins = [arcs[pin] for pin in buses[bus] if pin in arcs]
            if len(pins) != len(buses[bus]):
                print(f"{SCRIPT}: FAIL: view {label} lacks pins of {bus}", flush=True)
                sys.exit(1)
            hold = max(pin.get("hold_rising", float("-inf")) for pin in pins)
            setup = max(pin.get("setup_rising", float("-inf")) for pin in pins)
            cells += f" {hold:13.1f} {setup:13.1f}"
        print(f"{bus:14}{cells}")


if __name__ == "__main__":
    main()
