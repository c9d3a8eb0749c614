#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import string
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")

# Findings of the reference after which an x of the RTL may take any value.
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def libraries():
    cells = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*")))
            if not found:
                sys.exit(f"equivalence: no {group} {vt} SS library in {LIB_DIR}")
            cells.append(found[0])
    macros = [os.path.join(LIB_DIR, name) for name in ("fakeram7_256x32.lib", "fakeregfile_128x64.lib")]
    return cells + macros


def strip_scan_outputs(source, target):
    """Copy a netlist with scan_out turned from a port into a plain wire."""
    text = open(source).read()
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    body, count = re.subn(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
    if count != 1:
        sys.exit(f"equivalence: found {count} scan_out declarations in {source}")
    open(target, "w").write(header + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL files, separated by spaces")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="vrs_sampler")
    parser.add_argument("--hints", default=None, help="stages folder of the synthesis run")
    parser.add_argument("--threads", default=os.environ.get("NUM_CORES", "4"))
    parser.add_argument("--budget", default="3600")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its working folder.
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries()
    rtl = args.rtl.split()
    if not rtl:
        sys.exit("equivalence: no RTL files")

    # REFERENCE
    ref = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "--remove-port", "scan_out", "-o", ref,
               "--findings", ref + ".found"]
    for lib in libs:
        command += ["--lib", lib]
    subprocess.run(command + rtl, check=True)
    kinds = {line.split()[0] for line in open(ref + ".found") if line.strip()}
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"
    print(f"equivalence: reference findings {sorted(kinds) or 'none'}, golden_x {golden_x}")

    # CANDIDATE
    strip_scan_outputs(args.netlist, os.path.join(inputs, "net.v"))

    hints = ""
    if args.hints:
        shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "stages"))
        hints = "'in/stages'"

    # JOB
    template = string.Template(open(os.path.join(HERE, "job.yaml")).read())
    job = template.substitute(top=args.top, liberty=", ".join(f"'{lib}'" for lib in libs), golden_x=golden_x,
                              hints=hints, threads=args.threads, budget=args.budget)
    open(os.path.join(out, "job.yaml"), "w").write(job)

    # Only exit 0 is a proof; 2 is no answer, which fails too.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "checker could not run")
    print(f"equivalence: {verdict} (exit {result.returncode}), see {out}/eqcheck.log")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
