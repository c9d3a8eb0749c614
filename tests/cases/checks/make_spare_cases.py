#!/usr/bin/env python3
import argparse
from pathlib import Path

UNITS = 1000
ROW = 270
SITE = 54
WIDTH = {
    "TAPCELL_ASAP7_75t_L": 108,
    "FILLERxp5_ASAP7_75t_L": 54,
    "DECAPx1_ASAP7_75t_L": 216,
    "INVx1_ASAP7_75t_L": 162,
    "NAND2xp5_ASAP7_75t_L": 216,
    "BUFx12_ASAP7_75t_L": 864,
    "DFFHQNx1_ASAP7_75t_L": 1080,
    "ICGx1_ASAP7_75t_L": 972,
    "TIELOx1_ASAP7_75t_L": 162,
    "NAND2x1_ASAP7_75t_L": 324,
    "SDFHx1_ASAP7_75t_L": 1350,
}
KINDS = {
    "NAND2": ("NAND2x1_ASAP7_75t_L", ["A", "B"]),
    "INV": ("INVx1_ASAP7_75t_L", ["A"]),
    "DFF": ("SDFHx1_ASAP7_75t_L", ["D", "SI", "SE"]),
}
CLUSTERS = {"c01": 8000, "c02": 30000}
LOGIC_ROWS = 10
ROWS = 16
CHAIN = 280


class Layout:
    def __init__(self, name, width):
        self.name = name
        self.width = width
        self.cells = []
        self.nets = {}
        self.net_use = set()
        self.ports = []

    def place(self, name, master, row, x):
        x -= x % SITE
        self.cells.append((name, master, x, row * ROW, "N" if row % 2 == 0 else "FS"))
        return x + WIDTH[master]

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def port(self, name, direction, use="SIGNAL"):
        self.ports.append((name, direction, use))
        self.connect(name, "PIN", name)

    def centre(self, name):
        _, master, x, y, _ = next(cell for cell in self.cells if cell[0] == name)
        return (x + WIDTH[master] / 2) / UNITS, (y + ROW / 2) / UNITS

    def write(self, path):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {self.width} {ROWS * ROW} ) ;"]
        for row in range(ROWS):
            lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {'N' if row % 2 == 0 else 'FS'} "
                         f"DO {self.width // SITE} BY 1 STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.cells)} ;")
        for name, master, x, y, orient in self.cells:
            lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports)} ;")
        for index, (name, direction, use) in enumerate(self.ports):
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}")
            lines.append(f"      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 {540 + 540 * index} ) E ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, members in self.nets.items():
            text = " ".join(f"( {inst} {pin} )" for inst, pin in members)
            use = " + USE CLOCK" if net in self.net_use else ""
            lines.append(f"    - {net} {text}{use} ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        Path(path).write_text("\n".join(lines) + "\n")


def functional(name, width, gate_clock="clknet_0"):
    layout = Layout(name, width)
    for port, direction in (("din", "INPUT"), ("en", "INPUT"), ("dout", "OUTPUT")):
        layout.port(port, direction)
    layout.port("clk", "INPUT", "CLOCK")

    # Taps and fill
    for row in range(ROWS):
        layout.place(f"tap_{row}", "TAPCELL_ASAP7_75t_L", row, 0)
        layout.place(f"fill_{row}", "FILLERxp5_ASAP7_75t_L" if row % 2 else "DECAPx1_ASAP7_75t_L", row, width - 270)

    # Logic chain from din to dout
    per_row = CHAIN // LOGIC_ROWS
    step = (width - 1500) // per_row
    driver = "din"
    for index in range(CHAIN):
        cell = f"u_f{index:03d}"
        master = "NAND2xp5_ASAP7_75t_L" if index % 3 == 0 else "INVx1_ASAP7_75t_L"
        layout.place(cell, master, index // per_row, 400 + step * (index % per_row))
        layout.connect(driver, cell, "A")
        if master.startswith("NAND2"):
            layout.connect("en", cell, "B")
        driver = f"n{index:03d}" if index < CHAIN - 1 else "dout"
        layout.connect(driver, cell, "Y")

    # Clock tree with one gated branch
    layout.net_use = {"clk", "clknet_0", "clknet_1_0", "clknet_1_1", "gclk"}
    layout.place("clkbuf_0", "BUFx12_ASAP7_75t_L", 10, 19000)
    layout.connect("clk", "clkbuf_0", "A")
    layout.connect("clknet_0", "clkbuf_0", "Y")
    for branch, x in ((0, 9000), (1, 29000)):
        layout.place(f"clkbuf_1_{branch}", "BUFx12_ASAP7_75t_L", 11, x)
        layout.connect("clknet_0", f"clkbuf_1_{branch}", "A")
        layout.connect(f"clknet_1_{branch}", f"clkbuf_1_{branch}", "Y")
    layout.place("u_icg", "ICGx1_ASAP7_75t_L", 12, 31000)
    layout.connect(gate_clock, "u_icg", "CLK")
    layout.connect("en", "u_icg", "ENA")
    layout.place("u_tielo", "TIELOx1_ASAP7_75t_L", 12, 33000)
    layout.connect("logic0", "u_tielo", "L")
    layout.connect("logic0", "u_icg", "SE")
    layout.connect("gclk", "u_icg", "GCLK")

    # Registers off the chain, their outputs back into it
    for index, (clock, x) in enumerate((("clknet_1_0", 6000), ("clknet_1_0", 12000), ("clknet_1_1", 27000),
                                         ("gclk", 33000))):
        register = f"u_r{index}"
        layout.place(register, "DFFHQNx1_ASAP7_75t_L", 13, x)
        layout.connect(f"n{50 * (index + 1):03d}", register, "D")
        layout.connect(clock, register, "CLK")
        target = f"u_f{60 * (index + 1):03d}"
        layout.nets["en"].remove((target, "B"))
        layout.connect(f"q{index}", register, "QN")
        layout.connect(f"q{index}", target, "B")
    return layout


def add_spares(layout, plan):
    """Places each cluster's spares, each with a tie cell of its own, and returns their list rows."""
    rows = []
    for cluster, x in CLUSTERS.items():
        cursor = {14: x - 1500, 15: x - 1500}
        for kind, (master, inputs) in KINDS.items():
            clock = plan.get((cluster, kind))
            if clock is None:
                continue
            row = 15 if kind == "DFF" else 14
            spare = f"spare_{cluster}_{kind.lower()}_0"
            tie = f"{spare}_tie"
            net = f"{spare}_lo"
            cursor[row] = layout.place(tie, "TIELOx1_ASAP7_75t_L", row, cursor[row]) + SITE
            cursor[row] = layout.place(spare, master, row, cursor[row]) + 2 * SITE
            layout.connect(net, tie, "L")
            for pin in inputs:
                layout.connect(net, spare, pin)
            if clock != "-":
                layout.connect(clock, spare, "CLK")
            rows.append([spare, kind, master, *layout.centre(spare), cluster, net, clock])
            rows.append([tie, "TIELO", "TIELOx1_ASAP7_75t_L", *layout.centre(tie), cluster, net, "-"])
    return rows


def use_spare(layout, spare, inputs, output, load):
    """Moves the spare's inputs from its tie net to functional nets and hands it a load of its own."""
    for pin, net in inputs.items():
        layout.nets[f"{spare}_lo"].remove((spare, pin))
        layout.connect(net, spare, pin)
    for members in layout.nets.values():
        if load in members:
            members.remove(load)
    net = "eco_" + spare[len("spare_"):]
    layout.connect(net, spare, output)
    layout.connect(net, *load)


def write_list(path, rows, used=None):
    """With used given, the list has the use column, and a used spare names no tie or clock net."""
    lines = ["instance\tkind\tmaster\tx_um\ty_um\tcluster\ttie_nets\tclock_net" + ("\tuse" if used else "")]
    for name, kind, master, x, y, cluster, nets, clock in rows:
        line = f"{name}\t{kind}\t{master}\t{x:.3f}\t{y:.3f}\t{cluster}"
        if used is None:
            lines.append(f"{line}\t{nets}\t{clock}")
        elif name in used:
            lines.append(f"{line}\t-\t-\tused")
        else:
            lines.append(f"{line}\t{nets}\t{clock}\t{'tie' if kind == 'TIELO' else 'free'}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_plan(path, plan):
    lines = ["cluster\tx_um\ty_um\tkind\tmaster\tcount\tclock_net"]
    for (cluster, kind), clock in plan.items():
        lines.append(f"{cluster}\t{CLUSTERS[cluster] / UNITS:.3f}\t4.050\t{kind}\t{KINDS[kind][0]}\t1\t{clock}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    args = parser.parse_args()

    # GOOD CASE
    plan = {("c01", "NAND2"): "-", ("c01", "INV"): "-", ("c01", "DFF"): "clknet_1_0",
            ("c02", "NAND2"): "-", ("c02", "INV"): "-", ("c02", "DFF"): "clknet_1_1"}
    functional("spares_good", 40000).write(args.out / "spares_good_start.def")
    layout = functional("spares_good", 40000)
    rows = add_spares(layout, plan)
    layout.write(args.out / "spares_good.def")
    write_list(args.out / "spares_good_list.tsv", rows)
    write_plan(args.out / "spares_good_plan.tsv", plan)

    # The list without c02's INV, a DFF without its clock net and a NAND2 on another spare's tie net
    bad_rows = [list(row) for row in rows if row[0] != "spare_c02_inv_0"]
    for row in bad_rows:
        if row[0] == "spare_c02_dff_0":
            row[7] = "-"
        if row[0] == "spare_c01_nand2_0":
            row[6] = "spare_c01_inv_0_lo"
    write_list(args.out / "spares_bad_list_only.tsv", bad_rows)

    # BAD CASE
    # No INV in c02 and cells out to 44 um, so the east end is beyond reach of the INV in c01.
    plan = {("c01", "NAND2"): "-", ("c01", "INV"): "-", ("c01", "DFF"): "clknet_1_0",
            ("c02", "NAND2"): "-", ("c02", "DFF"): "gclk"}
    # The clock gate hangs on c01's flop's net, which is then no leaf.
    layout = functional("spares_bad", 46000, gate_clock="clknet_1_0")
    rows = add_spares(layout, plan)

    # A spare input on a functional net
    layout.nets["spare_c01_nand2_0_lo"].remove(("spare_c01_nand2_0", "A"))
    layout.connect("n010", "spare_c01_nand2_0", "A")

    # A spare output with a load
    layout.nets["en"].remove(("u_f003", "B"))
    layout.connect("patch_y", "spare_c02_nand2_0", "Y")
    layout.connect("patch_y", "u_f003", "B")

    # A listed centre one site off
    for row in rows:
        if row[0] == "spare_c01_inv_0":
            row[3] += SITE / UNITS
    layout.write(args.out / "spares_bad.def")
    write_list(args.out / "spares_bad_list.tsv", rows)
    write_plan(args.out / "spares_bad_plan.tsv", plan)

    # USED SPARES, GOOD CASE
    # The good layout after a metal-only ECO. The used flop's scan enable goes to the block's own tie cell,
    # which is no spare tie cell, so it is accepted.
    plan = {("c01", "NAND2"): "-", ("c01", "INV"): "-", ("c01", "DFF"): "clknet_1_0",
            ("c02", "NAND2"): "-", ("c02", "INV"): "-", ("c02", "DFF"): "clknet_1_1"}
    layout = functional("spares_used_good", 40000)
    rows = add_spares(layout, plan)
    use_spare(layout, "spare_c01_nand2_0", {"A": "n010", "B": "n011"}, "Y", ("u_f003", "B"))
    use_spare(layout, "spare_c02_inv_0", {"A": "n020"}, "Y", ("u_f006", "B"))
    use_spare(layout, "spare_c01_dff_0", {"D": "n030", "SI": "n031", "SE": "logic0"}, "QN", ("u_f009", "B"))
    layout.write(args.out / "spares_used_good.def")
    used = {"spare_c01_nand2_0", "spare_c02_inv_0", "spare_c01_dff_0"}
    write_list(args.out / "spares_used_good_list.tsv", rows, used)

    # USED SPARES, BAD CASE
    layout = functional("spares_used_bad", 40000)
    rows = add_spares(layout, plan)

    # Listed as used, still on its tie net with an open output
    used = {"spare_c01_nand2_0"}

    # Listed as free, its input cut from its tie net
    layout.nets["spare_c02_inv_0_lo"].remove(("spare_c02_inv_0", "A"))

    # Used, its tie net also on a functional input
    use_spare(layout, "spare_c01_inv_0", {"A": "n020"}, "Y", ("u_f006", "B"))
    layout.nets["en"].remove(("u_f012", "B"))
    layout.connect("spare_c01_inv_0_lo", "u_f012", "B")
    used.add("spare_c01_inv_0")

    # Used, its tie cell removed
    use_spare(layout, "spare_c02_nand2_0", {"A": "n040", "B": "n041"}, "Y", ("u_f003", "B"))
    layout.cells = [cell for cell in layout.cells if cell[0] != "spare_c02_nand2_0_tie"]
    del layout.nets["spare_c02_nand2_0_lo"]
    rows = [row for row in rows if row[0] != "spare_c02_nand2_0_tie"]
    used.add("spare_c02_nand2_0")

    # Used, its tie cell moved one site and listed there
    use_spare(layout, "spare_c01_dff_0", {"D": "n030", "SI": "n031", "SE": "logic0"}, "QN", ("u_f009", "B"))
    layout.cells = [(name, master, x - SITE if name == "spare_c01_dff_0_tie" else x, y, orient)
                    for name, master, x, y, orient in layout.cells]
    for row in rows:
        if row[0] == "spare_c01_dff_0_tie":
            row[3] -= SITE / UNITS
    used.add("spare_c01_dff_0")
    layout.write(args.out / "spares_used_bad.def")
    write_list(args.out / "spares_used_bad_list.tsv", rows, used)


if __name__ == "__main__":
    main()
