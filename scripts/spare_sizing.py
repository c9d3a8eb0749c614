"""Writes an ECO's patch as a netlist of its own, for synthesis to the spare kinds, and counts the result."""
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

SCRIPT = "spare_sizing"
OUTPUT_PINS = {"Y", "CON", "SN", "Q", "QN"}  # the library's output pin names


def fail(message):
    print(f"{SCRIPT}: FAIL: {message}", flush=True)
    sys.exit(1)


def read_kinds(path):
    kinds = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "kind":
            continue
        if len(fields) != 2:
            fail(f"{path}: cannot read '{line}'")
        kinds[fields[1]] = fields[0]
    if not kinds:
        fail(f"{path} names no spare kind")
    return kinds


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_patch(plan_path, out, module):
    plan = json.loads(Path(plan_path).read_text())
    if not plan.get("cells"):
        fail(f"{plan_path} holds no cells")
    driven = set()
    read = set()
    for cell in plan["cells"]:
        for pin, net in cell["pins"].items():
            name = net.get("new") or net.get("layout")
            if "new" in net and pin in OUTPUT_PINS:
                driven.add(name)
            else:
                read.add(name)
    outputs = sorted({item["net"]["new"] for item in plan["reconnect"] if "new" in item["net"]})
    if not outputs:
        fail(f"{plan_path} reconnects no pin to a new net")
    inputs = sorted(read - driven)
    lines = [f"module {module} ("]
    ports = [f"  input {escaped(name)}" for name in inputs] + [f"  output {escaped(name)}" for name in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for name in sorted(driven - set(outputs)):
        lines.append(f"  wire {escaped(name)};")
    for cell in plan["cells"]:
        pins = ", ".join(f".{pin}({escaped(net.get('new') or net.get('layout'))})" for pin, net in cell["pins"].items())
        lines.append(f"  {cell['master']} {escaped(cell['name'])} ({pins});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    masters = Counter(cell["master"] for cell in plan["cells"])
    print(f"{SCRIPT}: patch of {len(plan['cells'])} gates, {len(inputs)} inputs, {len(outputs)} outputs")
    for master, count in sorted(masters.items()):
        print(f"{SCRIPT}: patch {master} {count}")


def write_dont_use(models, kinds, out):
    cells = re.findall(r"^module (\S+?)\s*\(", Path(models).read_text(), re.M)
    if not cells:
        fail(f"{models} holds no cell models")
    missing = set(kinds) - set(cells)
    if missing:
        fail(f"no model for the spare masters {sorted(missing)}")
    Path(out).write_text("".join(f"{cell}\n" for cell in sorted(set(cells) - set(kinds))))


def count(netlist, kinds, out):
    text = Path(netlist).read_text()
    found = Counter()
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M):
        if master == "module":
            continue
        if master not in kinds:
            fail(f"the synthesized patch holds {master}, which is no spare kind")
        found[kinds[master]] += 1
    if not found:
        fail(f"{netlist} holds no gate")
    rows = ["kind\tmaster\tcount"]
    by_kind = {kind: master for master, kind in kinds.items()}
    for kind in sorted(found):
        rows.append(f"{kind}\t{by_kind[kind]}\t{found[kind]}")
        print(f"{SCRIPT}: {kind} {found[kind]}")
    print(f"{SCRIPT}: {sum(found.values())} gates in spare kinds")
    Path(out).write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kinds", required=True, help="spare kinds and their masters")
    sub = parser.add_subparsers(dest="step", required=True)
    patch = sub.add_parser("patch")
    patch.add_argument("--plan", required=True)
    patch.add_argument("--models", required=True)
    patch.add_argument("--out", required=True)
    patch.add_argument("--dont-use", required=True)
    patch.add_argument("--module", default="eco1_patch")
    counted = sub.add_parser("count")
    counted.add_argument("--netlist", required=True)
    counted.add_argument("--out", required=True)
    args = parser.parse_args()
    kinds = read_kinds(args.kinds)
    if args.step == "patch":
        write_patch(args.plan, args.out, args.module)
        write_dont_use(args.models, kinds, args.dont_use)
    else:
        count(args.netlist, kinds, args.out)


if __name__ == "__main__":
    main()
