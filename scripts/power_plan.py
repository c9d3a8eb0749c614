#!/usr/bin/env python3
import argparse
import glob
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

SCRIPT = "power_plan"
ROOT = Path(__file__).resolve().parent.parent

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "bench_cycles"]
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"(DFF|SDF)")
CLOCK_BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
GATE = re.compile(r"ICG")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^(){}\s]*)\s*\)")


def fail(message):
    print(f"{SCRIPT}: FAIL: {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"no file at {path}")
    return Path(path)


# SIGN-OFF OUTPUTS

def read_figures(folder):
    try:
        report = json.loads(need(folder / "report.json").read_text())
    except json.JSONDecodeError as error:
        fail(f"{folder / 'report.json'}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{folder / 'report.json'} has no figure {', '.join(missing)}")
    return report.get("name", folder.name), figures


def read_instances(path):
    rows = need(path).read_text().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not begin with the instance power header")
    power = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            fail(f"{path}:{number}: cannot read '{row[:80]}'")
    return power


def read_activity(path):
    activity = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        # The lines after the table hand it to the power tool.
        if line.startswith("foreach"):
            break
        match = ACTIVITY.fullmatch(line)
        try:
            rate, high = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: cannot read activity line '{line[:80]}'")
        if rate < 0 or not 0 <= high <= 1:
            fail(f"{path}:{number}: activity out of range '{line[:80]}'")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, high)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# NETLIST

class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", need(path).read_text(), flags=re.S)
        self.inputs, self.cells, self.pins, self.drivers, self.loads = set(), {}, {}, {}, {}
        for statement in text.split(";"):
            statement = statement.strip()
            word = statement.split(None, 1)[0] if statement else ""
            if word in ("", "module", "endmodule", "wire", "assign", "output", "inout"):
                continue
            if word == "input":
                self.read_input(statement)
                continue
            match = INSTANCE.fullmatch(statement)
            if not match or PIN.sub("", match.group(3)).replace(",", "").strip():
                fail(f"{path}: cannot read '{statement[:80]}'")
            cell, name = match.group(1), match.group(2).lstrip("\\")
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in PIN.findall(match.group(3)):
                net = net.strip().lstrip("\\")
                if not net or net.startswith("{"):
                    continue
                self.pins[name][pin] = net
                self.loads.setdefault(net, []).append(f"{name}.{pin}")
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
        if not self.cells:
            fail(f"{path} holds no instances")

    def read_input(self, statement):
        match = re.fullmatch(r"input\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
        for name in match.group(3).split(","):
            name = name.strip().lstrip("\\")
            if match.group(1):
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                self.inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                self.inputs.add(name)

    def activity(self, net, activity):
        for key in ([net] if net in self.inputs else []) + self.loads.get(net, []):
            if key in activity:
                return activity[key]
        return None

    def origin(self, net):
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            inst = self.drivers[net][0]
            if not CLOCK_BUFFER.match(self.cells[inst]):
                return net, inst
            net = self.pins[inst].get("A")
        return net, ""

    def trace(self, net, owner):
        gate, seen = "", set()
        while True:
            net, inst = self.origin(net)
            if net in self.inputs:
                return net, gate
            if not inst or inst in seen or not GATE.match(self.cells[inst]):
                fail(f"cannot trace the clock of {owner}: net {net} is driven by "
                     f"{f'{inst} ({self.cells[inst]})' if inst else 'nothing'}")
            seen.add(inst)
            gate = gate or inst
            net = self.pins[inst].get("CLK")


# LIBERTY

def block(text, start):
    depth, at = 1, start
    while depth:
        close = text.index("}", at)
        open_ = text.find("{", at, close)
        if open_ >= 0:
            depth, at = depth + 1, open_ + 1
        else:
            depth, at = depth - 1, close + 1
    return text[start:at - 1]


class Library:
    def __init__(self, path):
        self.path = path
        self.text = need(path).read_text()
        units = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)', self.text)
        time = re.search(r'time_unit\s*:\s*"1(\w+)"', self.text)
        volts = re.search(r'voltage_unit\s*:\s*"1V"', self.text)
        scale = {"ff": 1e-15, "pf": 1e-12}
        if not units or not time or not volts or units.group(1) not in scale or time.group(1) not in ("ps", "ns"):
            fail(f"{path}: cannot read the units")
        self.joules = scale[units.group(1)]
        self.seconds = 1e-12 if time.group(1) == "ps" else 1e-9
        self.cells = {m.group(1): m.end() for m in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', self.text)}

    def pin_bodies(self, cell):
        body = block(self.text, self.cells[cell])
        return {m.group(1): block(body, m.end()) for m in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)}

    def clock_pins(self, cell):
        return [pin for pin, body in self.pin_bodies(cell).items() if re.search(r"\bclock\s*:\s*true", body)]

    # joules per clock cycle, rise plus fall
    def cycle_energy(self, cell, pin, slew_ps):
        body = self.pin_bodies(cell).get(pin)
        if body is None:
            fail(f"{self.path}: {cell} has no pin {pin}")
        # Take the costliest state for each supply: in these cells it is the held state, the one a gate saves.
        costliest = {}
        for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
            group = block(body, group.end())
            supply = re.search(r"related_pg_pin\s*:\s*\"?(\w+)", group)
            supply = supply.group(1) if supply else ""
            energy = sum(self.table(group, edge, slew_ps * 1e-12 / self.seconds) for edge in ("rise", "fall"))
            costliest[supply] = max(costliest.get(supply, 0.0), energy)
        if not costliest:
            fail(f"{self.path}: {cell}/{pin} has no internal power")
        return sum(costliest.values()) * self.joules

    def table(self, group, edge, slew):
        match = re.search(rf"{edge}_power\s*\(\s*\w+\s*\)\s*\{{", group)
        if not match:
            fail(f"{self.path}: an internal power group has no {edge}_power")
        table = block(group, match.end())
        values = [float(v) for v in re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', table).group(1).split(",")]
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
        if len(values) == 1 or not index:
            return values[0]
        points = [float(v) for v in index.group(1).split(",")]
        return values[min(range(len(points)), key=lambda i: abs(points[i] - slew))]


def read_libraries(folder, macro_cells):
    libraries = {}
    for path in sorted(glob.glob(str(folder / "asap7sc7p5t_SEQ_*_TT_nldm_*.lib"))):
        library = Library(Path(path))
        for cell in library.cells:
            libraries[cell] = library
    for cell in macro_cells:
        libraries[cell] = Library(folder / f"{cell}.lib")
    return libraries


# OUTPUT

def emit(out, name, title, header, rows):
    def cells(digits):
        return [[f"{v:.{digits}g}" if isinstance(v, float) else str(v) for v in row] for row in rows]

    (out / f"{name}.tsv").write_text("\n".join("\t".join(row) for row in [header] + cells(6)) + "\n")
    if not title:
        return
    text = cells(4)
    widths = [max(len(row[i]) for row in [header] + text) for i in range(len(header))]
    print(f"\n{title}")
    for row in [header] + text:
        print("  " + "  ".join(v.rjust(w) if i else v.ljust(w) for i, (v, w) in enumerate(zip(row, widths))))


def register_of(name):
    path, _, leaf = name.rpartition(".")
    kind = leaf.partition("$")[2].strip("_")
    leaf = re.sub(r"(\[\d+\])+$", "", leaf.partition("$")[0])
    return (f"{path}.{leaf}" if path else leaf), kind


def main():
    parser = argparse.ArgumentParser(description="Power by group, macro enable duty and clock gating estimates.")
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the release")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of the release")
    parser.add_argument("--out", type=Path, help="folder for the TSVs (build/power-plan/<release>)")
    parser.add_argument("--activity", type=Path, help="activity file, if not the sign-off one")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/vrs_sampler.limits.toml")
    parser.add_argument("--liberty", type=Path, default=Path("/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    parser.add_argument("--clock-slew-ps", type=float, default=20.0, help="clock slew for the Liberty tables")
    parser.add_argument("--min-flops", type=int, default=16, help="smallest register worth a gate")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    # INPUTS
    release, figures = read_figures(args.signoff)
    activity = read_activity(args.activity or args.signoff / "activity/activity.tcl")
    power = read_instances(args.signoff / "power/instances.tsv")
    netlist = Netlist(args.netlist)
    try:
        fixed = tomllib.loads(need(args.limits).read_text())["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{args.limits}: no [power] macro_mw ({error})")
    macros = sorted(name for name, cell in netlist.cells.items() if "_ASAP7_" not in cell)
    libraries = read_libraries(args.liberty, {netlist.cells[name] for name in macros})
    out = args.out or ROOT / "build/power-plan" / release
    out.mkdir(parents=True, exist_ok=True)
    print(f"{SCRIPT}: {release}, netlist {args.netlist}, workload {figures['workload_ns']:.1f} ns, "
          f"{figures['bench_cycles']:.0f} bench cycles")

    def rate_of(port):
        if port not in activity:
            fail(f"clock port {port} has no activity")
        return activity[port][0]

    # POWER BY GROUP
    emit(out, "groups", "Power by group (report.json)", ["group", "mW"],
         [[name.removesuffix("_mw"), figures[name]] for name in FIGURES[:8]])

    # MACRO POWER
    rows, total = [], [0.0] * 5
    for name in macros:
        if name not in power:
            fail(f"macro {name} is not in instances.tsv")
        cell, internal, switching, leakage, sum_w = power[name]
        if cell not in fixed:
            fail(f"{args.limits} gives no macro_mw for {cell}")
        values = [internal * 1e3, switching * 1e3, leakage * 1e3, fixed[cell], sum_w * 1e3 + fixed[cell]]
        total = [a + b for a, b in zip(total, values)]
        rows.append([name, cell, *values])
    rows.append(["total", "", *total])
    emit(out, "macros", f"Macro power, mW (fixed: the specification's adder per macro; report macro figure "
         f"{figures['macro_power_mw']:.3f})", ["instance", "cell", "internal", "switching", "leakage", "fixed",
                                                "total"], rows)

    # MACRO CLOCK PINS
    rows, macro_saving = [], 0.0
    for name in macros:
        cell, internal = power[name][0], power[name][1]
        library, pins = libraries[cell], []
        for pin in library.clock_pins(cell):
            if pin not in ENABLES:
                fail(f"{cell} clock pin {pin} has no known enable")
            net, enable = netlist.pins[name].get(pin), netlist.pins[name].get(ENABLES[pin])
            if not net or not enable:
                fail(f"{name}: no net on {pin if not net else ENABLES[pin]}")
            clock, duty = netlist.activity(net, activity), netlist.activity(enable, activity)
            if clock is None or duty is None:
                fail(f"{name}: no activity on net {net if clock is None else enable}")
            root, gate = netlist.trace(net, f"{name}/{pin}")
            source = netlist.origin(enable)[1]
            energy = library.cycle_energy(cell, pin, args.clock_slew_ps)
            registered = "yes" if source and FLOP.match(netlist.cells[source]) else "no"
            pins.append([name, pin, net, root, gate or "-", clock[0], clock[0] / rate_of(root), ENABLES[pin], enable,
                         source or "port", registered, duty[1], energy * clock[0] / 2 * 1e3])
        liberty_mw = sum(row[-1] for row in pins)
        for row in pins:
            # instances.tsv has one internal figure per macro; split it between the clock pins as Liberty does.
            pin_mw = internal * 1e3 * row[-1] / liberty_mw if liberty_mw else 0.0
            saving = 0.0 if row[4] != "-" else pin_mw * (1 - row[11])
            macro_saving += saving
            rows.append(row + [pin_mw, saving])
    emit(out, "macro_clocks", "Macro clock pins: toggles per second and per root toggle, enable duty from "
         "the register behind the enable, gating saving (mW)",
         ["instance", "pin", "net", "root", "gate", "toggles", "of_root", "enable", "enable_net", "source",
          "registered", "duty", "liberty_mw", "pin_mw", "saving_mw"], rows)

    # FLOP CLOCKS
    flops = []
    for name, cell in sorted(netlist.cells.items()):
        if not FLOP.match(cell):
            continue
        if "CLK" not in netlist.pins[name]:
            fail(f"flop {name} has no clock net")
        root, gate = netlist.trace(netlist.pins[name]["CLK"], name)
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if output is None:
            fail(f"flop {name} has no output activity")
        data = activity.get(f"{name}.D")
        register, kind = register_of(name)
        flops.append({"name": name, "cell": cell, "root": root, "gate": gate, "register": register, "kind": kind,
                      "changes": output[0] / (rate_of(root) / 2),
                      "idle": output[0] == 0 and data is not None and data[0] == 0})
    if not flops:
        fail(f"{args.netlist} holds no flops")

    # counts per clock root
    rows = []
    for root in sorted({flop["root"] for flop in flops}):
        on_root = [flop for flop in flops if flop["root"] == root]
        gated = sum(1 for flop in on_root if flop["gate"])
        gates = len({flop["gate"] for flop in on_root if flop["gate"]})
        rows.append([root, rate_of(root) / 2e9, len(on_root), gated, len(on_root) - gated, gates,
                     gated / len(on_root)])
    gated = sum(1 for flop in flops if flop["gate"])
    rows.append(["all", "", len(flops), gated, len(flops) - gated, "", gated / len(flops)])
    emit(out, "clock_gating", "Flops behind a clock gate", ["root", "GHz", "flops", "gated", "ungated", "gates",
                                                             "share"], rows)
    emit(out, "flops", "", ["flop", "cell", "register", "kind", "root", "gate", "changes_per_cycle"],
         [[f["name"], f["cell"], f["register"], f["kind"], f["root"], f["gate"] or "-", f["changes"]] for f in flops])

    # FLOP CLOCK ENERGY
    ungated = [flop for flop in flops if not flop["gate"]]
    energy, rows = {}, []
    for cell in sorted({flop["cell"] for flop in ungated}):
        if cell not in libraries:
            fail(f"no TT Liberty under {args.liberty} holds {cell}")
        liberty = libraries[cell].cycle_energy(cell, "CLK", args.clock_slew_ps)
        # Flops whose Q and D never move spend their internal power on the clock pin alone.
        idle = [power[f["name"]][1] / (rate_of(f["root"]) / 2) for f in ungated
                if f["cell"] == cell and f["idle"] and f["name"] in power]
        measured = statistics.mean(idle) if idle else None
        energy[cell] = measured if idle else liberty
        rows.append([cell, sum(1 for f in ungated if f["cell"] == cell), liberty * 1e15,
                     measured * 1e15 if idle else "-", len(idle), "measured" if idle else "liberty"])
    emit(out, "flop_clock_energy", f"Clock-pin energy per ungated flop, fJ per cycle (Liberty at "
         f"{args.clock_slew_ps:g} ps; measured: mean instances.tsv internal power of idle ungated flops)",
         ["cell", "ungated", "liberty", "measured", "idle", "used"], rows)

    # UNGATED REGISTERS
    gates = [p[1] + p[3] for p in power.values() if p[0].startswith("ICGx1_")]
    if not gates:
        fail("instances.tsv holds no ICGx1 cell to price a gate")
    gate_w = max(gates)
    # registers by path and root
    groups = {}
    for flop in ungated:
        groups.setdefault((flop["register"], flop["root"]), []).append(flop)
    rows = []
    for (register, root), members in groups.items():
        changes = [f["changes"] for f in members]
        clock_w = sum(energy[f["cell"]] * rate_of(root) / 2 for f in members)
        # The enable is high whenever any bit changes, so the busiest bit bounds its duty better than the mean.
        saving_w = clock_w * (1 - max(changes)) - gate_w
        kinds = ",".join(sorted({f["kind"] for f in members})) or "-"
        rows.append([register, root, kinds, len(members), statistics.mean(changes), max(changes),
                     clock_w * 1e6, saving_w * 1e6])
    rows.sort(key=lambda row: -row[-1])
    header = ["register", "root", "kind", "flops", "mean_changes", "max_changes", "clock_uw", "saving_uw"]
    emit(out, "registers", "", header, rows)
    emit(out, "registers_top", f"Ungated registers by estimated saving, top {args.top} (gate "
         f"{gate_w * 1e6:.2f} uW: costliest ICGx1 internal + leakage in instances.tsv)", header, rows[:args.top])

    paying = [row for row in rows if row[3] >= args.min_flops and row[-1] > 0]
    register_saving = sum(row[-1] for row in paying) / 1e3
    ungated_mw = sum(row[6] for row in rows) / 1e3

    # SUMMARY
    total_mw = figures["power_mw"]
    rows = [["power", total_mw],
            ["macro gating saving", macro_saving],
            ["power with macro gating", total_mw - macro_saving],
            [f"register gating saving ({len(paying)} registers of {args.min_flops}+ flops)", register_saving],
            ["power with macro and register gating", total_mw - macro_saving - register_saving],
            ["clock-pin power of all ungated flops", ungated_mw],
            ["flops behind a gate (share, not mW)", gated / len(flops)]]
    emit(out, "summary", f"Summary, mW ({release})", ["item", "value"], rows)
    print(f"\n{SCRIPT}: tables in {out}")


if __name__ == "__main__":
    main()
