#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = [
    ("link inputs", r"(ray|brick)_(valid|eop|eob|data\[\d+\])"),
    ("smp_ready", r"smp_ready"),
    ("link outputs", r"(ray_ready|brick_ready|smp_(valid|eop|eob|data\[\d+\]))"),
    ("AHB inputs", r"(hsel|hwrite|hready|haddr|htrans|hsize|hburst|hprot|hwdata)(\[\d+\])?"),
    ("AHB outputs", r"(hrdata\[\d+\]|hreadyout|hresp|irq)"),
    ("scan", r"scan_(in|out)\[\d+\]|scan_en|scan_mode"),
    ("resets", r"rst_n|hresetn"),
    ("clocks", r"clk|hclk"),
    ("supplies", r"VDD|VSS"),
]
SIDES = ("setup", "hold")

# The block bounds its resets with a maximum delay from the port that leaves clock latency out, which no
# arc of a model relative to the clock pin can carry.
NOT_COMPARED = {"resets": "asynchronous, bounded by a maximum delay from the port inside the block"}

# At an output the context may be pessimistic by any amount. A clock-to-output arc holds one delay, the late
# one, which the context derates for early analysis by the smallest ratio over all outputs. For setup, the
# block's output budgets count from a reference register whose clock shares the launching register's path,
# and the shared part's derate cancels in the block, while the view's arc carries it in full.
OUTPUT_GROUPS = ("link outputs", "AHB outputs")


def is_output(port):
    return group_of(port) in OUTPUT_GROUPS or port.startswith("scan_out")


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return "other"


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "setup", "hold"]:
            sys.exit(f"compare_slack: {path} does not begin with the slack table header")
        rows = {}
        for line in table:
            port, _, setup, hold = line.rstrip("\n").split("\t")
            rows[port] = {"setup": None if setup == "-" else float(setup),
                          "hold": None if hold == "-" else float(hold)}
        return rows


# Bus bits as ranges, so that a list of untimed ports stays short.
def compact(ports):
    buses = {}
    singles = []
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(port)
    words = list(singles)
    for name, bits in buses.items():
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            words.append(f"{name}[{start}]" if start == previous else f"{name}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return " ".join(sorted(words, key=str.lower))


def compare(corner, block, context, tolerance):
    failures = []
    missing = sorted(set(block) ^ set(context))
    for port in missing:
        where = "block" if port in block else "context"
        failures.append((float("inf"), f"{corner} {port}: only in the {where} table"))

    print(f"{corner}: block against context, slack in ps, tolerance {tolerance:g} ps")
    print(f"  {'side':5}  {'group':12}  {'ports':>5}  {'timed':>5}  {'block worst':>11}  "
          f"{'context worst':>13}  {'max |diff|':>10}  at port")
    untimed = {}
    for side in SIDES:
        for group, _ in GROUPS + [("other", None)]:
            ports = [port for port in block if port in context and group_of(port) == group]
            if not ports:
                continue
            timed = []
            for port in ports:
                ours, theirs = block[port][side], context[port][side]
                if ours is None and theirs is None:
                    untimed.setdefault(group, set()).add(port)
                elif ours is None or theirs is None:
                    where = "block" if ours is not None else "context"
                    failures.append((float("inf"), f"{corner} {side} {port}: timed in the {where} only"))
                else:
                    timed.append(port)
                    difference = theirs - ours
                    if group in NOT_COMPARED or (difference < 0 and is_output(port)):
                        continue
                    if abs(difference) > tolerance:
                        failures.append((abs(difference),
                                         f"{corner} {side} {port}: block {ours:.2f}, context {theirs:.2f} ps"))
            if not timed:
                print(f"  {side:5}  {group:12}  {len(ports):5}  {0:5}  {'-':>11}  {'-':>13}  {'-':>10}")
                continue
            block_worst = min(block[port][side] for port in timed)
            context_worst = min(context[port][side] for port in timed)
            widest = max(timed, key=lambda port: abs(context[port][side] - block[port][side]))
            difference = context[widest][side] - block[widest][side]
            print(f"  {side:5}  {group:12}  {len(ports):5}  {len(timed):5}  {block_worst:11.1f}  "
                  f"{context_worst:13.1f}  {abs(difference):10.1f}  {widest} ({difference:+.1f})")

    for group, reason in NOT_COMPARED.items():
        print(f"  not held to the tolerance, {group}: {reason}")
    print("  context may be below the block without limit: outputs (late arcs, derated early; shared clock path)")
    for group, ports in untimed.items():
        whole = [port for port in ports if all(block[port][side] is None and context[port][side] is None
                                               for side in SIDES)]
        if whole:
            print(f"  untimed in both, {group}: {compact(whole)}")
        for side in SIDES:
            partial = [port for port in ports if port not in whole
                       and block[port][side] is None and context[port][side] is None]
            if partial:
                print(f"  {side} untimed in both, {group}: {compact(partial)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the port slack of the block with that of its context.")
    parser.add_argument("--pair", nargs=3, action="append", metavar=("CORNER", "BLOCK", "CONTEXT"), required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest |difference| accepted, ps")
    parser.add_argument("--list", type=int, default=10, help="failing ports listed per corner")
    args = parser.parse_args()

    status = 0
    for corner, block_path, context_path in args.pair:
        failures = compare(corner, read_table(block_path), read_table(context_path), args.tolerance)
        if failures:
            status = 1
            print(f"  FAIL: {len(failures)} port checks out of tolerance or timed on one side only")
            failures.sort(key=lambda failure: -failure[0])
            for _, failure in failures[:args.list]:
                print(f"    {failure}")
            if len(failures) > args.list:
                print(f"    and {len(failures) - args.list} more")
        else:
            print("  PASS")
        print()
    sys.exit(status)


if __name__ == "__main__":
    main()
