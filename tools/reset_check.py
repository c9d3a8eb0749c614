#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from scan_shift import read_top_ports, write_cell_models

SUMMARY = re.compile(r"(\d+) passed, (\d+) failed")
RELEASES = ("both", "rst_n", "hresetn")


def fail(message):
    print(f"reset_check: FAIL: {message}")
    sys.exit(1)


def run_release(args, file_list, release):
    command = [args.simulator, "sim", "-f", str(file_list), "--top", args.top, "--seed", str(args.seed),
               "--threads", "4", f"+release={release}"]
    if args.netlist:
        command.append("-nospecify")
    print("reset_check: " + " ".join(command))
    log_path = args.work / f"release_{release}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output, code = result.stdout, result.returncode
    except FileNotFoundError:
        fail(f"no simulator {args.simulator} on the path")
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        code = None
    log_path.write_text(output)

    # The bench prints its summary last, so anything after it or a missing one means the run broke off.
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    summary = SUMMARY.fullmatch(lines[-1]) if lines else None

    # Messages of the design's own assertions can run to one a cycle, so only the first few are shown.
    other_errors = 0
    for line in lines:
        if "reset_x:" in line:
            print(f"  {line}")
        elif line.startswith(("ERROR", "FATAL")):
            other_errors += 1
            if other_errors <= 3:
                print(f"  {line}")
    if other_errors > 3:
        print(f"  ({other_errors - 3} more errors in {log_path})")
    if code is None:
        return f"release {release}: no result within {args.timeout} s, log in {log_path}"
    if not summary:
        print("\n".join(f"  {line}" for line in lines[-5:]))
        return f"release {release}: exit {code} and no summary as the last line, log in {log_path}"
    passed, failed = int(summary.group(1)), int(summary.group(2))
    if code != 0 or failed or not passed:
        return f"release {release}: {lines[-1]}, exit {code}, log in {log_path}"
    print(f"reset_check: release {release}: {lines[-1]}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--top", default="vrs_reset_x_tb")
    parser.add_argument("--design-top", default="vrs_sampler")
    parser.add_argument("--rtl", nargs="*", default=[], type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="simulation models of cells and macros")
    parser.add_argument("--cell-models", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "verilog/stdcell")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--release", nargs="+", default=list(RELEASES), choices=RELEASES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    parser.add_argument("--simulator", default="poppy")
    args = parser.parse_args()

    if bool(args.rtl) == bool(args.netlist):
        fail("give either RTL files or one netlist")
    for path in [args.bench, *args.rtl, *args.models] + ([args.netlist] if args.netlist else []):
        if not path.is_file():
            fail(f"no file at {path}")

    # CELL MODELS
    # A netlist runs on the kit's own cell models, written as for the scan shift simulation.
    args.work.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        _, cells = read_top_ports(args.netlist, args.design_top)
        cell_file = args.work / "cells.v"
        write_cell_models(args.cell_models, cells, cell_file)
        design = [cell_file, *args.models, args.netlist]
    else:
        design = [*args.models, *args.rtl]
    file_list = args.work / "files.f"
    file_list.write_text("\n".join(str(path.resolve()) for path in [*design, args.bench]) + "\n")

    # RUNS
    failures = [message for release in args.release if (message := run_release(args, file_list, release))]
    for message in failures:
        print(f"reset_check: FAIL: {message}")
    if failures:
        sys.exit(1)
    print(f"reset_check: {len(args.release)} runs pass on {args.netlist or 'the RTL'}")


if __name__ == "__main__":
    main()
