import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402
import odb  # noqa: E402

SCRIPT = "check_floorplan"
PIN_SIDES = [
    ("north", ["ray_*", "brick_*"]),
    ("south", ["smp_*"]),
    ("west", ["clk", "rst_n", "hclk", "hresetn", "hsel", "hwrite", "hready", "haddr*", "htrans*",
              "hsize*", "hburst*", "hprot*", "hwdata*", "hrdata*", "hreadyout", "hresp", "irq", "scan_*"]),
]
# The column slot of release 2.0: links to the west and east, nothing to the north.
COLUMN_PIN_SIDES = [
    ("west", ["ray_*", "brick_*"]),
    ("east", ["smp_*"]),
    ("south", PIN_SIDES[2][1]),
]
LINK_PINS = ["ray_*", "brick_*", "smp_*"]
# A link pin faces a macro's back when the macro spans its place along the edge this near the core edge.
LINK_REACH_UM = 10.0
BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")

# Repair leaves nets of a few dozen loads in the scan enable tree, while a
# missing tree puts every enable pin (thousands) on one net.
SCAN_ENABLE_FANOUT = 200


class Broken(Exception):
    pass


def read_settings(paths):
    """Reads plain assignments of make files, later files over earlier ones. Environment variables win."""
    settings = {}
    for path in paths or []:
        if not path.is_file():
            raise Broken(f"no settings file at {path}")
        for line in path.read_text().splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*(\?=|:=|=)\s*(.*?)\s*(#.*)?$", line)
            if not match:
                continue
            name, operator, value = match.group(1), match.group(2), match.group(3)
            if operator == "?=" and name in settings:
                continue
            value = re.sub(r"\$\(([A-Z0-9_]+)\)", lambda m: settings.get(m.group(1), m.group(0)), value)
            settings[name] = value
    for name, value in os.environ.items():
        if re.fullmatch(r"[A-Z0-9_]+", name):
            settings[name] = value
    return settings


def setting(settings, name):
    value = settings.get(name)
    if value is None or value == "":
        raise Broken(f"the flow settings give no {name}")
    if "$(" in value:
        raise Broken(f"{name} = {value} cannot be read without make")
    return value


def box_um(block, box):
    return [layout_db.microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macros_of(block):
    return sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getBBox().xMin())


def macro_rows(block):
    """Macros grouped by their span north to south, each row west to east."""
    rows = {}
    for inst in macros_of(block):
        box = inst.getBBox()
        rows.setdefault((box.yMin(), box.yMax()), []).append(inst)
    return [rows[key] for key in sorted(rows, reverse=True)]


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            yield decoder.getLayer()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            yield decoder.getTechVia().getTopLayer()


def signal_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def reach(net, found, seen, inversions=0, cells=0):
    """Scan pins and output ports that a net reaches through buffers and
    inverters, each with the inversions and the cells on the way."""
    if net is None or net.getId() in seen:
        return
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append((bterm.getName(), inversions, cells))
    for iterm in signal_loads(net):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append((inst.getName(), inversions, cells))
        elif BUFFERS.match(master) or INVERTERS.match(master):
            output = inst.getFirstOutput()
            step = 1 if INVERTERS.match(master) else 0
            reach(output.getNet() if output else None, found, seen, inversions + step, cells + 1)


class Checks:
    def __init__(self, args):
        self.args = args
        self.settings = None
        self.block = None
        self.floorplan = None
        self.chains = None
        self.spares = set()

    def load(self):
        self.settings = read_settings(self.args.settings)
        _, self.block = layout_db.load_design(SCRIPT, self.args)
        floorplan = self.args.floorplan
        if not floorplan.is_file():
            raise Broken(f"no floorplan at {floorplan}")
        view = argparse.Namespace(odb=floorplan if floorplan.suffix == ".odb" else None,
                                  def_file=floorplan if floorplan.suffix != ".odb" else None,
                                  lef=self.args.lef, platform=self.args.platform)
        _, self.floorplan = layout_db.load_design(SCRIPT, view)
        if not self.args.chains.is_file():
            raise Broken(f"no chain list at {self.args.chains}")
        try:
            self.chains = json.loads(self.args.chains.read_text())["chains"]
        except (ValueError, KeyError) as error:
            raise Broken(f"chain list {self.args.chains} cannot be read ({error})")
        # Spare flops stay out of the chains and off scan_en until a metal change stitches them in.
        if self.args.spares:
            if not self.args.spares.is_file():
                raise Broken(f"no spare list at {self.args.spares}")
            for line in self.args.spares.read_text().splitlines():
                fields = line.split("\t")
                if line.startswith("#") or fields[0] == "instance":
                    continue
                if len(fields) < 2:
                    raise Broken(f"spare list {self.args.spares} cannot be read at '{line}'")
                if self.block.findInst(fields[0]) is None:
                    raise Broken(f"spare {fields[0]} is not in the layout")
                self.spares.add(fields[0])
        spares = f", {len(self.spares)} spare cells exempt" if self.spares else ""
        return f"{self.block.getName()}, {len(self.block.getInsts())} instances, {len(self.chains)} chains listed{spares}"

    # FLOORPLAN
    def utilization(self):
        block = self.floorplan
        core = box_um(block, block.getCoreArea())
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = 0.0
        scan_extra = 0.0
        db = block.getDb()
        for inst in block.getInsts():
            master = inst.getMaster()
            if layout_db.is_physical_only(master):
                continue
            size = layout_db.microns(block, master.getWidth()) * layout_db.microns(block, master.getHeight())
            area += size
            plain = re.sub(r"^SDFHx(\d+)_", r"DFFHQNx\1_", master.getName())
            if plain != master.getName():
                twin = db.findMaster(plain)
                if twin is None:
                    raise Broken(f"no {plain} to weigh {master.getName()} against")
                size -= layout_db.microns(block, twin.getWidth()) * layout_db.microns(block, twin.getHeight())
                scan_extra += size
        # The core is sized before the flops are swapped, so the target holds
        # for the area without what scan adds.
        before_scan = 100.0 * (area - scan_extra) / core_area
        target = self.args.utilization
        if abs(before_scan - target) > 3.0:
            raise Broken(f"{before_scan:.1f}% of the core before scan, target {target}% within 3 points")
        return f"{before_scan:.1f}% before scan, {100.0 * area / core_area:.1f}% with scan flops"

    def aspect(self):
        core = box_um(self.block, self.block.getCoreArea())
        width, height = core[2] - core[0], core[3] - core[1]
        if self.args.slot == "column":
            ratio = height / width
            if abs(ratio - self.args.aspect) > 0.02 * self.args.aspect:
                raise Broken(f"core {width:.1f} x {height:.1f} um is {ratio:.3f}:1 north-south, "
                             f"target {self.args.aspect}:1 within 2%")
            return f"core {width:.3f} x {height:.3f} um, {ratio:.3f}:1 north-south"
        ratio = width / height
        if abs(ratio - self.args.aspect) > 0.05 * self.args.aspect:
            raise Broken(f"core {width:.1f} x {height:.1f} um is {ratio:.2f}:1, target {self.args.aspect}:1 east-west")
        return f"core {width:.1f} x {height:.1f} um, {ratio:.2f}:1 east-west"

    def routing_layers(self):
        low = setting(self.settings, "MIN_ROUTING_LAYER")
        high = setting(self.settings, "MAX_ROUTING_LAYER")
        if high != "M7" or low not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
            raise Broken(f"signals route on {low} to {high}, where M1 to M7 with M7 on top is planned")
        top = 0
        wired = 0
        for net in self.block.getNets():
            wire = net.getWire()
            if net.getSigType() in ("POWER", "GROUND") or wire is None:
                continue
            wired += 1
            for layer in wire_layers(wire):
                top = max(top, layer.getRoutingLevel())
        if top > SIGNAL_LAYERS.index(high) + 1:
            raise Broken(f"signal wires reach M{top}")
        routed = f", {wired} routed nets up to M{top}" if wired else ", nothing routed yet"
        return f"signals on {low} to {high}{routed}"

    # MACROS
    def macro_placement(self):
        macros = macros_of(self.block)
        if len(macros) != self.args.macros:
            raise Broken(f"{len(macros)} macros, {self.args.macros} planned")
        core = box_um(self.block, self.block.getCoreArea())
        for inst in macros:
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                raise Broken(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            box = box_um(self.block, inst.getBBox())
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                raise Broken(f"{inst.getName()} at {box} leaves the core {core}")
        if self.args.slot == "column":
            rows = macro_rows(self.block)
            return f"{len(macros)} macros fixed inside the core in {len(rows)} rows"
        tops = {round(box_um(self.block, inst.getBBox())[3], 3) for inst in macros}
        if len(tops) != 1:
            raise Broken(f"macro north edges differ: {sorted(tops)}")
        gap = core[3] - tops.pop()
        if gap > 10.0:
            raise Broken(f"the macro row stands {gap:.2f} um below the core's north edge")
        return f"{len(macros)} macros fixed in one row, {gap:.2f} um below the north edge"

    def macro_pairs(self):
        macros = macros_of(self.block)
        if len(macros) % 2:
            raise Broken(f"{len(macros)} macros cannot form mirrored pairs")
        for inst in macros:
            if inst.getOrient() not in ("R0", "MY"):
                raise Broken(f"{inst.getName()} stands {inst.getOrient()}, where only R0 and MY are planned")
        pairs = []
        for row in macro_rows(self.block):
            if len(row) % 2:
                raise Broken(f"a row of {len(row)} macros from {row[0].getName()} cannot form mirrored pairs")
            pairs += list(zip(row[0::2], row[1::2]))
        for left, right in pairs:
            names = f"{left.getName()} and {right.getName()}"
            if left.getMaster().getName() != right.getMaster().getName():
                raise Broken(f"{names} are different macros")
            orients = (left.getOrient(), right.getOrient())
            if set(orients) != {"R0", "MY"}:
                raise Broken(f"{names} stand {orients[0]} and {orients[1]}, not R0 and MY")
            for inst, side in ((left, "east"), (right, "west")):
                box = inst.getBBox()
                centre = (box.xMin() + box.xMax()) / 2
                pins = [it.getBBox() for it in inst.getITerms()
                        if it.getSigType() not in ("POWER", "GROUND") and it.getMTerm().getMPins()]
                if not pins:
                    raise Broken(f"{inst.getName()} has no signal pin shapes")
                mean = sum((p.xMin() + p.xMax()) / 2 for p in pins) / len(pins)
                facing = "east" if mean > centre else "west"
                if facing != side:
                    raise Broken(f"{names}: the pins of {inst.getName()} face {facing}, away from the shared channel")
        return f"{len(macros) // 2} mirrored pairs with pins facing their channels"

    def macro_keepouts(self):
        halo_x = float(setting(self.settings, "MACRO_ROWS_HALO_X"))
        halo_y = float(setting(self.settings, "MACRO_ROWS_HALO_Y"))
        if halo_x <= 0 or halo_y <= 0:
            raise Broken(f"macro keep-out of {halo_x} x {halo_y} um")
        rows = [box_um(self.block, row.getBBox()) for row in self.block.getRows()]
        cells = [(inst.getName(), box_um(self.block, inst.getBBox())) for inst in self.block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()]
        for inst in macros_of(self.block):
            box = box_um(self.block, inst.getBBox())
            zone = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
            shrunk = [zone[0] + 1e-3, zone[1] + 1e-3, zone[2] - 1e-3, zone[3] - 1e-3]
            for row in rows:
                if overlaps(row, shrunk):
                    raise Broken(f"a row at {row} enters the keep-out of {inst.getName()}")
            for name, cell in cells:
                if overlaps(cell, shrunk):
                    raise Broken(f"{name} stands in the keep-out of {inst.getName()}")
        return f"no row or cell within {halo_x} x {halo_y} um of a macro"

    # PINS
    def pin_sides(self):
        die = box_um(self.block, self.block.getDieArea())
        counts = {}
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            sides = COLUMN_PIN_SIDES if self.args.slot == "column" else PIN_SIDES
            wanted = next((side for side, patterns in sides
                           if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
            if wanted is None:
                raise Broken(f"port {name} has no planned side")
            box = bterm.getBBox()
            if not bterm.getBPins() or box.xMax() == box.xMin() == 0:
                raise Broken(f"port {name} is not placed")
            box = box_um(self.block, box)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            side = min(distances, key=distances.get)
            if side != wanted:
                raise Broken(f"port {name} is on the {side} edge, planned {wanted}")
            counts[side] = counts.get(side, 0) + 1
        return ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))

    def link_pins(self):
        spans = [box_um(self.block, inst.getBBox()) for inst in macros_of(self.block)]
        core = box_um(self.block, self.block.getCoreArea())
        checked = 0
        for bterm in self.block.getBTerms():
            if not any(fnmatch.fnmatchcase(bterm.getName(), p) for p in LINK_PINS):
                continue
            box = box_um(self.block, bterm.getBBox())
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            for span in spans:
                if self.args.slot == "column":
                    near = span[0] - core[0] < LINK_REACH_UM if x < core[0] else core[2] - span[2] < LINK_REACH_UM
                    if span[1] < y < span[3] and near:
                        raise Broken(f"link pin {bterm.getName()} at y = {y:.2f} um faces the back of a macro")
                elif span[0] < x < span[2]:
                    raise Broken(f"link pin {bterm.getName()} at x = {x:.2f} um stands over a macro")
            checked += 1
        if self.args.slot == "column":
            return f"{checked} link pins, none behind a macro within {LINK_REACH_UM} um of its edge"
        return f"{checked} link pins over standard cells"

    def pin_order(self):
        die = box_um(self.block, self.block.getDieArea())
        edges = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = box_um(self.block, bterm.getBBox())
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            side = min(distances, key=distances.get)
            edges.setdefault(side, []).append((y if side in ("west", "east") else x, bterm.getName()))
        buses = 0
        for side, pins in edges.items():
            pins.sort()
            names = [name for _, name in pins]
            members = {}
            for position, name in enumerate(names):
                match = BUS_BIT.match(name)
                if match:
                    members.setdefault(match.group(1), []).append((position, int(match.group(2))))
            for bus, bits in members.items():
                first, last = bits[0][0], bits[-1][0]
                strangers = [name for name in names[first:last + 1] if not name.startswith(bus + "[")]
                if strangers:
                    raise Broken(f"{strangers[0]} stands among the bits of {bus} on the {side} edge")
                indices = [index for _, index in bits]
                if indices != sorted(indices) and indices != sorted(indices, reverse=True):
                    step = next(n for n in range(1, len(indices)) if (indices[n] - indices[n - 1]) * (indices[1] - indices[0]) < 0)
                    raise Broken(f"{bus}[{indices[step]}] follows {bus}[{indices[step - 1]}] out of order on the {side} edge")
                buses += 1
        return f"{buses} buses, each with its bits together and in order along its edge"

    # SCAN
    def chain_plan(self):
        limit = int(setting(self.settings, "SCAN_MAX_FLOPS"))
        if len(self.chains) != 16:
            raise Broken(f"{len(self.chains)} chains, 16 planned")
        for index, chain in enumerate(self.chains):
            clock = "hclk" if index == 15 else "clk"
            if chain.get("index") != index or chain.get("clock") != clock:
                raise Broken(f"chain {index} is listed as {chain.get('index')} on {chain.get('clock')}, planned on {clock}")
            if chain.get("length") != len(chain.get("flops", [])) or not 0 < chain["length"] <= limit:
                raise Broken(f"chain {index} holds {len(chain.get('flops', []))} flops (length {chain.get('length')}), at most {limit}")
        lengths = [chain["length"] for chain in self.chains[:15]]
        if max(lengths) - min(lengths) > 1:
            raise Broken(f"clk chains range from {min(lengths)} to {max(lengths)} flops")
        return f"clk chains of {min(lengths)} to {max(lengths)} flops, hclk chain of {self.chains[15]['length']}"

    def chain_members(self):
        scan_flops = {inst.getName() for inst in self.block.getInsts()
                      if inst.getMaster().getName().startswith("SDFH")}
        listed = {}
        for chain in self.chains:
            for name in chain["flops"]:
                if "sync_q" in name:
                    raise Broken(f"synchronizer flop {name} in chain {chain['index']}")
                if name in listed:
                    raise Broken(f"{name} is in chains {listed[name]} and {chain['index']}")
                if name in self.spares:
                    raise Broken(f"spare {name} is in chain {chain['index']}")
                if name not in scan_flops:
                    raise Broken(f"{name} of chain {chain['index']} is no scan flop of the layout")
                listed[name] = chain["index"]
        missing = sorted(scan_flops - set(listed) - self.spares)
        if missing:
            raise Broken(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
        exempt = len(scan_flops & self.spares)
        return f"{len(listed)} scan flops, each in one chain" + (f", {exempt} spare flops in none" if exempt else "")

    def chain_wiring(self):
        block = self.block
        total = 0
        paired = []
        for chain in self.chains:
            index = chain["index"]
            port = block.findBTerm(chain["scan_in"])
            if port is None or port.getNet() is None:
                raise Broken(f"{chain['scan_in']} is not connected")
            net = port.getNet()
            inversions = 0
            steps = list(chain["flops"]) + [chain["scan_out"]]
            for position, expected in enumerate(steps):
                found = []
                reach(net, found, set())
                targets = [name for name, _, _ in found if not block.findBTerm(name) or name.startswith("scan_out")]
                if targets != [expected]:
                    raise Broken(f"chain {index} step {position} reaches {targets[:3]}, the list gives {expected}")
                _, step_inversions, cells = found[[name for name, _, _ in found].index(expected)]
                inversions += step_inversions
                if (position == 0 or expected == chain["scan_out"]) and cells == 0:
                    raise Broken(f"chain {index} joins {expected if position else chain['scan_in']} with no port buffer")
                if expected == chain["scan_out"]:
                    break
                inversions += 1
                inst = block.findInst(expected)
                net = inst.findITerm("QN").getNet()
            # Repair may move a scan input onto an inverter pair, which leaves
            # the polarity alone, so only the parity is compared.
            if inversions % 2 != chain["inversions"] % 2:
                raise Broken(f"chain {index} inverts {inversions} times, the list gives {chain['inversions']}")
            if inversions != chain["inversions"]:
                paired.append(index)
            total += len(chain["flops"])
        pairs = f", inverter pairs added in chains {paired}" if paired else ""
        return f"{total} flops traced from buffered scan_in to buffered scan_out, polarity as listed{pairs}"

    def scan_enable_tree(self):
        port = self.block.findBTerm("scan_en")
        if port is None or port.getNet() is None:
            raise Broken("scan_en is not connected")
        pending = [(port.getNet(), 0)]
        buffers = 0
        widest = 0
        reached = set()
        while pending:
            net, inversions = pending.pop()
            loads = signal_loads(net)
            widest = max(widest, len(loads))
            for iterm in loads:
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SE" and (master.startswith("SDFH") or master.startswith("ICG")):
                    if inst.getName() in self.spares:
                        raise Broken(f"scan_en reaches the spare {inst.getName()}, whose enable should be tied")
                    if inversions % 2:
                        raise Broken(f"scan_en reaches {inst.getName()} inverted")
                    reached.add(inst.getName())
                elif BUFFERS.match(master) or INVERTERS.match(master):
                    buffers += 1
                    pending.append((inst.getFirstOutput().getNet(), inversions + (1 if INVERTERS.match(master) else 0)))
                else:
                    raise Broken(f"scan_en drives {inst.getName()}/{iterm.getMTerm().getName()} ({master})")
        expected = {inst.getName() for inst in self.block.getInsts()
                    if inst.getMaster().getName().startswith(("SDFH", "ICG")) and inst.getName() not in self.spares}
        if expected - reached:
            raise Broken(f"{len(expected - reached)} scan flops or clock gates miss scan_en, such as {sorted(expected - reached)[0]}")
        if widest > SCAN_ENABLE_FANOUT:
            raise Broken(f"a scan_en net drives {widest} loads, so it has no buffer tree")
        return f"{len(reached)} enable pins under {buffers} buffers, at most {widest} loads a net"


def main():
    parser = argparse.ArgumentParser()
    layout_db.add_design_arguments(parser)
    parser.add_argument("--floorplan", required=True, type=Path, help="floorplan stage, as DEF or .odb")
    parser.add_argument("--settings", type=Path, nargs="+", help="the flow's make settings, base first")
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--spares", type=Path, help="spare list, whose flops are exempt from the chain checks")
    parser.add_argument("--utilization", type=float, default=48.0)
    parser.add_argument("--aspect", type=float, default=4.0)
    parser.add_argument("--slot", choices=["strip", "column"], default="strip",
                        help="the chip slot: the 4:1 strip of releases 1.0 to 1.5 or the 2:1 column of 2.0")
    parser.add_argument("--macros", type=int, default=10)
    args = parser.parse_args()

    checks = Checks(args)
    steps = [
        ("design and chain list", checks.load),
        ("core utilization at the floorplan", checks.utilization),
        ("core aspect", checks.aspect),
        ("signal routing layers", checks.routing_layers),
        ("macro row", checks.macro_placement),
        ("macro orientation", checks.macro_pairs),
        ("macro keep-outs", checks.macro_keepouts),
        ("pin sides", checks.pin_sides),
        ("link pins", checks.link_pins),
        ("pin order", checks.pin_order),
        ("scan chain plan", checks.chain_plan),
        ("scan chain members", checks.chain_members),
        ("scan chain wiring", checks.chain_wiring),
        ("scan enable tree", checks.scan_enable_tree),
    ]
    # The strip's pins were placed before buses were held in order.
    if args.slot == "strip":
        steps = [step for step in steps if step[0] != "pin order"]
    for position, (title, step) in enumerate(steps):
        try:
            detail = step()
        except Broken as error:
            print(f"FAIL     {title}: {error}", flush=True)
            for later, _ in steps[position + 1:]:
                print(f"not run  {later}")
            sys.exit(1)
        print(f"pass     {title}: {detail}", flush=True)
    print(f"{SCRIPT}: all {len(steps)} checks pass")


if __name__ == "__main__":
    main()
