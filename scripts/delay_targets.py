#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCRIPT = "delay_targets"
PATH_COLUMNS = ["endpoint", "step", "pin", "cell", "arrival_ps", "slew_ps", "load_ff", "slack_ps"]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)\s*;")


def fail(message):
    print(f"{SCRIPT}: FAIL: {message}", flush=True)
    sys.exit(1)


# INPUTS
def read_places(path):
    """Lower left corner of every component in um, by its name without DEF escapes."""
    places = {}
    units = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        found = UNITS.match(line)
        if found:
            units = int(found.group(1))
        found = COMPONENT.match(line)
        if found:
            places[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if not places:
        fail(f"{path}: no placed component")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def read_slack(path):
    """Worst setup slack at each endpoint, from the path table of scripts/spare_wire_delay.tcl."""
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != PATH_COLUMNS:
        fail(f"{path}: header is not '{' '.join(PATH_COLUMNS)}' separated by tabs")
    slack = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(PATH_COLUMNS):
            fail(f"{path}:{number}: expected {len(PATH_COLUMNS)} fields")
        try:
            slack[fields[0]] = float(fields[7])
        except ValueError:
            fail(f"{path}:{number}: slack '{fields[7]}' is not a number")
    return slack


# TABLES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True, help="one data pin a line, instance/pin")
    parser.add_argument("--paths", required=True, help="path table of the same endpoints at SS")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that holds the endpoints")
    parser.add_argument("--delay-ps", type=float, required=True, help="delay of the spare delay cell itself")
    parser.add_argument("--prefix", default="delay")
    parser.add_argument("--gates", required=True, help="gate table to write")
    parser.add_argument("--slack", required=True, help="slack table to write")
    args = parser.parse_args()

    endpoints = [line.strip() for line in Path(args.endpoints).read_text().splitlines() if line.strip()]
    if not endpoints:
        fail(f"{args.endpoints}: no endpoint")
    places = read_places(args.def_file)
    slack = read_slack(args.paths)

    gates = ["gate\tkind\tx_um\ty_um"]
    slacks = ["gate\tslack_ps\tdelay_ps"]
    for index, endpoint in enumerate(endpoints):
        instance = endpoint.rsplit("/", 1)[0]
        if instance not in places:
            fail(f"{endpoint}: {instance} is not placed in {args.def_file}")
        if endpoint not in slack:
            fail(f"{endpoint}: no path in {args.paths}")
        x, y = places[instance]
        gates.append(f"{args.prefix}{index}\tDLY\t{x:.3f}\t{y:.3f}")
        slacks.append(f"{args.prefix}{index}\t{slack[endpoint]:.1f}\t{args.delay_ps:.1f}")
    Path(args.gates).write_text("\n".join(gates) + "\n")
    Path(args.slack).write_text("\n".join(slacks) + "\n")
    print(f"{SCRIPT}: {len(endpoints)} delay cells placed at their endpoints' registers, worst slack "
          f"{min(slack[endpoint] for endpoint in endpoints):.1f} ps")


if __name__ == "__main__":
    main()
