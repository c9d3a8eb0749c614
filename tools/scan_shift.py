#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    if not path.is_file():
        fail(f"no chain list at {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
    except (ValueError, KeyError) as error:
        fail(f"chain list {path} cannot be read ({error})")
    if not chains:
        fail(f"chain list {path} holds no chain")
    for chain in chains:
        for key in ("index", "clock", "scan_in", "scan_out", "length", "inversions", "flops"):
            if key not in chain:
                fail(f"chain {chain.get('index', '?')} in {path} has no '{key}'")
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops but gives length {chain['length']}")
    return chains


def read_top_ports(netlist, top):
    text = netlist.read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {netlist}")
    body = match.group(1)
    ports = []
    for direction, width, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M
    ):
        for name in names.split(","):
            ports.append((direction, width.replace(" ", ""), name.strip()))
    cells = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M))
    return ports, cells


def write_cell_models(model_dir, cells, path):
    # The kit ships RVT models only, and each file repeats the same primitives.
    # Other flavors are copies under their own suffix, and each primitive is
    # written once.
    primitives = {}
    modules = {}
    for source in sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [model_dir / "empty.v"]:
        text = source.read_text()
        for block, name in re.findall(r"^(primitive\s+(\w+).*?^endprimitive)", text, re.S | re.M):
            primitives.setdefault(name, block)
        for block, name in re.findall(r"^(module\s+(\w+).*?^endmodule)", text, re.S | re.M):
            modules.setdefault(name, block)
    lines = ["`timescale 1ns/10ps"]
    lines += [f"\n{block}\n" for block in primitives.values()]
    missing = []
    for cell in sorted(cells):
        suffix = CELL_SUFFIX.search(cell)
        if not suffix:
            continue
        base = cell[: suffix.start()] + "_ASAP7_75t_R"
        if base not in modules:
            missing.append(cell)
            continue
        lines.append("\n" + modules[base].replace(base, cell, 1) + "\n")
    if missing:
        fail(f"no cell model for {', '.join(missing)}")
    path.write_text("".join(lines))


def write_testbench(path, top, ports, chains, period_ns, hold_high):
    clocks = sorted({chain["clock"] for chain in chains})
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 64
    lines = ["`timescale 1ns/10ps", "module tb_scan_shift;"]
    for direction, width, name in ports:
        declared = f"{width} {name}" if width else name
        if direction == "input":
            start = "'1" if name in hold_high else "'0"
            lines.append(f"  logic {declared} = {start};")
        else:
            lines.append(f"  wire {declared};")
    lines.append(f"  {top} dut (.*);")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam realtime HALF = {period_ns / 2.0}ns;")
    lines.append("  int length [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};")
    lines.append("  int inversions [CHAINS] = '{" + ", ".join(str(c["inversions"]) for c in chains) + "};")
    lines.append("  bit sent [CHAINS][CYCLES];")
    lines.append("  logic seen [CHAINS][CYCLES];")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always #HALF {clock} = ~{clock};")
    lines.append("")
    lines.append("  task automatic drive(int chain, bit value);")
    lines.append("    case (chain)")
    for chain in chains:
        lines.append(f"      {chain['index']}: {chain['scan_in']} = value;")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")
    lines.append("  function automatic logic sample(int chain);")
    lines.append("    case (chain)")
    for chain in chains:
        lines.append(f"      {chain['index']}: return {chain['scan_out']};")
    lines.append("    endcase")
    lines.append("    return 1'bx;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("""  initial begin
    int failed;
    int matched;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        drive(chain, sent[chain][cycle]);
      end
      #(HALF / 2);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = sample(chain);
      #(HALF * 3 / 2);
    end

    // Inputs change on the falling edge and outputs are read a quarter period
    // later, so a bit driven in cycle t is read in cycle t + length.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      for (int cycle = length[chain]; cycle < CYCLES; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ inversions[chain][0]))
          errors++;
      if (errors == 0) begin
        $display("scan_shift: chain %0d: %0d flops, %0d inversions: pass", chain, length[chain], inversions[chain]);
        continue;
      end
      failed++;
      matched = 0;
      for (int delay = 1; delay < CYCLES - 16 && !matched; delay++)
        for (int polarity = 0; polarity < 2 && !matched; polarity++) begin
          automatic int wrong = 0;
          for (int cycle = delay; cycle < CYCLES; cycle++)
            if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity[0]))
              wrong++;
          if (wrong == 0) begin
            matched = 1;
            $error("scan_shift: chain %0d: shifts as %0d flops with %s polarity, the list gives %0d flops and %0d inversions",
                   chain, delay, polarity ? "odd" : "even", length[chain], inversions[chain]);
          end
        end
      if (!matched)
        $error("scan_shift: chain %0d: %0d of %0d bits differ, and no length or polarity explains them",
               chain, errors, CYCLES - length[chain]);
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end
endmodule""")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="macro models")
    parser.add_argument("--cell-models", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "verilog/stdcell")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--hold-high", nargs="*", default=["rst_n", "hresetn"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default="poppy")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if not args.netlist.is_file():
        fail(f"no netlist at {args.netlist}")
    for model in args.models:
        if not model.is_file():
            fail(f"no macro model at {model}")
    ports, cells = read_top_ports(args.netlist, args.top)
    names = {name for _, _, name in ports}
    for needed in ["scan_en", "scan_mode"] + sorted({c["clock"] for c in chains}):
        if needed not in names:
            fail(f"{args.top} has no port {needed}")

    args.work.mkdir(parents=True, exist_ok=True)
    cell_file = args.work / "cells.v"
    write_cell_models(args.cell_models, cells, cell_file)
    bench = args.work / "tb_scan_shift.sv"
    write_testbench(bench, args.top, ports, chains, args.period_ns, set(args.hold_high))
    file_list = args.work / "files.f"
    file_list.write_text("\n".join(str(p.resolve()) for p in [cell_file, *args.models, args.netlist, bench]) + "\n")

    command = [args.simulator, "sim", "-f", str(file_list), "--top", "tb_scan_shift",
               "--seed", str(args.seed), "-nospecify", "--threads", "4"]
    print("scan_shift: " + " ".join(command))
    log_path = args.work / "scan_shift.log"
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if "scan_shift:" in line or " passed, " in line]
    print("\n".join(verdicts))
    summary = [line for line in result.stdout.splitlines() if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
    if result.returncode != 0 or not summary or not summary[-1].strip().endswith(" 0 failed"):
        print(result.stdout[-3000:])
        fail(f"simulation exit {result.returncode}, log in {log_path}")
    print(f"scan_shift: all {len(chains)} chains shift, log in {log_path}")


if __name__ == "__main__":
    main()
