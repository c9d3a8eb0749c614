#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCRIPT = "macro_slack"
COLUMNS = ["pin", "setup_ps", "hold_ps"]
CLOCK_LINE = re.compile(r"^macro clock (\S+)\s+(-?[\d.]+) ps,\s+([-+][\d.]+) ps against the clk registers, slew ([\d.]+) ps")


def fail(message):
    print(f"{SCRIPT}: FAIL: {message}", flush=True)
    sys.exit(1)


def read_slack(path):
    """Worst setup and hold of each macro, in ps, from an endpoint slack table of its input pins."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: header is not '{' '.join(COLUMNS)}' separated by tabs")
    worst = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: expected 3 fields")
        macro = fields[0].rsplit("/", 1)[0]
        try:
            setup, hold = float(fields[1]), float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: slack is not a number")
        old = worst.get(macro, (setup, hold))
        worst[macro] = (min(old[0], setup), min(old[1], hold))
    if not worst:
        fail(f"{path}: no pin")
    return worst


def read_clocks(path):
    """Clock arrival, offset against the registers and slew at each macro clock pin, from a closure report."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    clocks = {}
    for line in lines:
        if line.startswith("macro clock"):
            found = CLOCK_LINE.match(line)
            if not found:
                fail(f"{path}: cannot read '{line}'")
            clocks[found.group(1)] = tuple(float(found.group(index)) for index in (2, 3, 4))
    if len(clocks) != 12:
        fail(f"{path}: {len(clocks)} macro clock pins, not 12")
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"),
                        help="a release and its folder of slack_CORNER.tsv and clocks_CORNER.log")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    for corner in args.corners:
        slack = {name: read_slack(Path(folder) / f"slack_{corner}.tsv") for name, folder in args.release}
        clocks = {name: read_clocks(Path(folder) / f"clocks_{corner}.log") for name, folder in args.release}
        names = [name for name, _ in args.release]
        print(f"Macro clock pins at {corner}: arrival, offset against the clk registers and slew, ps")
        print(f"  {'pin':48}" + "".join(f" {name + ' arrival':>14} {'offset':>7} {'slew':>6}" for name in names))
        for pin in sorted(clocks[names[0]]):
            row = f"  {pin:48}"
            for name in names:
                if pin not in clocks[name]:
                    fail(f"{name} has no clock at {pin} at {corner}")
                arrival, offset, slew = clocks[name][pin]
                row += f" {arrival:14.1f} {offset:+7.1f} {slew:6.1f}"
            print(row)
        print(f"Macro input pins at {corner}: worst setup and hold, ps")
        print(f"  {'macro':48}" + "".join(f" {name + ' setup':>12} {'hold':>7}" for name in names))
        for macro in sorted(slack[names[0]]):
            row = f"  {macro:48}"
            for name in names:
                if macro not in slack[name]:
                    fail(f"{name} has no pins of {macro} at {corner}")
                setup, hold = slack[name][macro]
                row += f" {setup:12.1f} {hold:7.1f}"
            print(row)
        worst_slew = {name: max(value[2] for value in clocks[name].values()) for name in names}
        worst_hold = {name: min(value[1] for value in slack[name].values()) for name in names}
        print(f"{SCRIPT}: {corner}: " + ", ".join(f"{name} worst macro clock slew {worst_slew[name]:.1f} ps and worst "
                                                  f"macro hold {worst_hold[name]:+.1f} ps" for name in names))


if __name__ == "__main__":
    main()
