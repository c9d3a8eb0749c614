import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_finder  # noqa: E402

SCRIPT = "check_spares"
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")
TIE_SUFFIX = "_tie"
CHUNK = 4096


class Report:
    def __init__(self):
        self.faults = Counter()

    def fail(self, check, message):
        self.faults[check] += 1
        print(f"{SCRIPT}: FAIL: {check}: {message}", flush=True)


def stop(message):
    print(f"{SCRIPT}: FAIL: {message}", flush=True)
    sys.exit(1)


# LIST AND PLAN
def is_used(row):
    return row["use"] == "used"


def check_list(report, spares, ties, plan, prefix, tie_kinds, clock_port):
    marked = spares[0]["use"] is not None
    for row in spares + ties:
        if not row["instance"].startswith(prefix):
            report.fail("list", f"{row['line']}: {row['instance']} does not start with {prefix}")

    # Use of every row
    if marked:
        for row in ties:
            if row["use"] != "tie":
                report.fail("list", f"{row['line']}: tie cell {row['instance']} is marked {row['use']}, not tie")
        for row in spares:
            if row["use"] not in ("free", "used"):
                report.fail("list", f"{row['line']}: spare {row['instance']} is marked {row['use']}, not free or "
                                    f"used")
            if is_used(row) and (row["tie_nets"] or row["clock_net"] != "-"):
                report.fail("list", f"{row['line']}: used spare {row['instance']} names a tie or clock net")

    # Kinds and masters
    plan_masters = {}
    for row in plan:
        if row["kind"] in tie_kinds:
            report.fail("plan", f"{row['line']}: the plan counts tie cells ({row['kind']})")
        if plan_masters.setdefault(row["kind"], row["master"]) != row["master"]:
            report.fail("plan", f"{row['line']}: {row['kind']} is {row['master']} here and "
                                f"{plan_masters[row['kind']]} above")
    tie_masters = {}
    for row in ties:
        if tie_masters.setdefault(row["kind"], row["master"]) != row["master"]:
            report.fail("list", f"{row['line']}: {row['kind']} is {row['master']} here and "
                                f"{tie_masters[row['kind']]} above")
    for row in spares:
        if row["kind"] not in plan_masters:
            report.fail("counts", f"{row['line']}: the plan has no kind {row['kind']}")
        elif row["master"] != plan_masters[row["kind"]]:
            report.fail("counts", f"{row['line']}: {row['instance']} is {row['master']}, the plan's {row['kind']} is "
                                  f"{plan_masters[row['kind']]}")

    # Clusters
    places = {}
    for row in plan:
        place = places.setdefault(row["cluster"], (row["x_um"], row["y_um"]))
        if place != (row["x_um"], row["y_um"]):
            report.fail("plan", f"{row['line']}: cluster {row['cluster']} is at {place[0]}, {place[1]} above")

    # Counts against the plan
    planned = {(row["cluster"], row["kind"]): row["count"] for row in plan}
    listed = Counter((row["cluster"], row["kind"]) for row in spares)
    kinds = sorted({kind for _, kind in set(planned) | set(listed)})
    clusters = sorted({cluster for cluster, _ in set(planned) | set(listed)})
    if marked:
        print_uses(spares, planned, listed, places, kinds, clusters)
    else:
        print(f"{'kind':8} {'plan':>6} {'list':>6}")
        for kind in kinds:
            print(f"{kind:8} {sum(n for (_, k), n in planned.items() if k == kind):6d} "
                  f"{sum(n for (_, k), n in listed.items() if k == kind):6d}")
        print(f"{'cluster':8} {'plan':>6} {'list':>6} {'x um':>9} {'y um':>9}")
        for cluster in clusters:
            x, y = places.get(cluster, (float("nan"), float("nan")))
            print(f"{cluster:8} {sum(n for (c, _), n in planned.items() if c == cluster):6d} "
                  f"{sum(n for (c, _), n in listed.items() if c == cluster):6d} {x:9.3f} {y:9.3f}")
        print(f"{'total':8} {sum(planned.values()):6d} {len(spares):6d}")
    for cluster, kind in sorted(set(planned) | set(listed)):
        if planned.get((cluster, kind), 0) != listed[(cluster, kind)]:
            report.fail("counts", f"cluster {cluster} lists {listed[(cluster, kind)]} {kind} spares, the plan "
                                  f"{planned.get((cluster, kind), 0)}")

    # Clock nets: a kind is clocked where the plan gives it one. A plan made before the clock tree names the
    # clock port, and any leaf of that clock serves; the layout check holds the leaf to its rules.
    clocked = {row["kind"] for row in plan if row["clock_net"] != "-"}
    plan_clock = {(row["cluster"], row["kind"]): row["clock_net"] for row in plan}
    for row in plan:
        if row["kind"] in clocked and row["clock_net"] == "-":
            report.fail("plan", f"{row['line']}: {row['kind']} in {row['cluster']} has no clock net")
    for row in spares:
        if is_used(row):
            continue
        wanted = plan_clock.get((row["cluster"], row["kind"]))
        if row["kind"] in clocked and row["clock_net"] == "-":
            report.fail("list", f"{row['line']}: {row['kind']} spare {row['instance']} has no clock net")
        elif row["kind"] not in clocked and row["clock_net"] != "-":
            report.fail("list", f"{row['line']}: {row['instance']} names clock net {row['clock_net']}, "
                                f"but {row['kind']} takes none")
        elif wanted not in (None, clock_port, row["clock_net"]):
            report.fail("counts", f"{row['line']}: {row['instance']} is on clock net {row['clock_net']}, the plan "
                                  f"puts {row['kind']} in {row['cluster']} on {wanted}")

    # Tie nets
    tie_owner = {}
    for row in ties:
        if len(row["tie_nets"]) != 1:
            report.fail("list", f"{row['line']}: tie cell {row['instance']} must name exactly its output net")
            continue
        if row["clock_net"] != "-":
            report.fail("list", f"{row['line']}: tie cell {row['instance']} names a clock net")
        net = row["tie_nets"][0]
        if net in tie_owner:
            report.fail("list", f"{row['line']}: tie net {net} is also the net of {tie_owner[net]}")
        tie_owner[net] = row["instance"]
    users = defaultdict(list)
    for row in spares:
        if is_used(row):
            continue
        if not row["tie_nets"]:
            report.fail("list", f"{row['line']}: spare {row['instance']} names no tie net")
        for net in row["tie_nets"]:
            if net not in tie_owner:
                report.fail("list", f"{row['line']}: spare {row['instance']} names tie net {net}, which is the "
                                    f"net of no listed tie cell")
            users[net].append(row["instance"])
    # A used spare keeps its tie cell, and the tie net then feeds no spare.
    listed_ties = {row["instance"] for row in ties}
    used_ties = set()
    for row in spares:
        if is_used(row):
            used_ties.add(row["instance"] + TIE_SUFFIX)
            if row["instance"] + TIE_SUFFIX not in listed_ties:
                report.fail("list", f"{row['line']}: used spare {row['instance']} has no listed tie cell "
                                    f"{row['instance']}{TIE_SUFFIX}")
    for net, owner in sorted(tie_owner.items()):
        if not users[net] and owner in used_ties:
            continue
        if not users[net]:
            report.fail("list", f"tie net {net} of {owner} is named by no spare")
        elif len(set(users[net])) > 1:
            report.fail("list", f"tie net {net} of {owner} is shared by {', '.join(sorted(set(users[net])))}")
    return plan_masters


def print_uses(spares, planned, listed, places, kinds, clusters):
    used = Counter((row["cluster"], row["kind"]) for row in spares if is_used(row))

    def total(counts, cluster=None, kind=None):
        return sum(n for (c, k), n in counts.items() if cluster in (None, c) and kind in (None, k))

    print(f"{'kind':8} {'plan':>6} {'list':>6} {'used':>6} {'free':>6}")
    for kind in kinds:
        print(f"{kind:8} {total(planned, kind=kind):6d} {total(listed, kind=kind):6d} {total(used, kind=kind):6d} "
              f"{total(listed, kind=kind) - total(used, kind=kind):6d}")
    print(f"{'cluster':8} {'plan':>6} {'list':>6} {'used':>6} {'free':>6} {'x um':>9} {'y um':>9}")
    for cluster in clusters:
        x, y = places.get(cluster, (float("nan"), float("nan")))
        print(f"{cluster:8} {total(planned, cluster):6d} {total(listed, cluster):6d} {total(used, cluster):6d} "
              f"{total(listed, cluster) - total(used, cluster):6d} {x:9.3f} {y:9.3f}")
    print(f"{'total':8} {sum(planned.values()):6d} {len(spares):6d} {sum(used.values()):6d} "
          f"{len(spares) - sum(used.values()):6d}")


def check_previous(report, rows, previous):
    """A metal-only ECO moves, adds and removes no spare or tie cell."""
    current = {row["instance"]: row for row in rows}
    for row in previous:
        now = current.get(row["instance"])
        if now is None:
            report.fail("previous", f"{row['line']}: {row['instance']} is missing from the list")
            continue
        for column in ("kind", "master", "cluster"):
            if now[column] != row[column]:
                report.fail("previous", f"{now['line']}: {row['instance']} is {column} {now[column]}, "
                                        f"{row[column]} before")
        if (now["x_um"], now["y_um"]) != (row["x_um"], row["y_um"]):
            report.fail("previous", f"{now['line']}: {row['instance']} is listed at {now['x_um']:.3f}, "
                                    f"{now['y_um']:.3f}, at {row['x_um']:.3f}, {row['y_um']:.3f} before")
    for name in sorted(set(current) - {row["instance"] for row in previous}):
        report.fail("previous", f"{current[name]['line']}: {name} was not listed before")
    print(f"previous: {len(previous)} rows before, {len(rows)} now")


# LAYOUT
def centre(block, inst):
    box = inst.getBBox()
    units = block.getDbUnitsPerMicron()
    return (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units


def pins(inst, io_type, sig_types):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getIoType() == io_type and iterm.getMTerm().getSigType() in sig_types]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() in ("OUTPUT", "INOUT")]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "INPUT"]


def trace_clock(net, clock_port):
    """Buffers and inverters from the clock port down to this net, or why the walk up stopped short."""
    stages = []
    seen = set()
    while True:
        if net.getName() in seen:
            return None, f"loops at net {net.getName()}"
        seen.add(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        sources = drivers(net)
        if ports and not sources:
            if ports == [clock_port]:
                return stages, None
            return None, f"reaches port {ports[0]}, not {clock_port}"
        if len(sources) + len(ports) != 1:
            return None, f"net {net.getName()} has {len(sources) + len(ports)} drivers"
        inst = sources[0].getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            return None, f"is behind the clock gate {inst.getName()} ({master})"
        if not CLOCK_BUFFER.match(master):
            return None, f"reaches {inst.getName()} ({master}), which is not a buffer or an inverter"
        inputs = pins(inst, "INPUT", ("SIGNAL", "CLOCK"))
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return None, f"reaches {inst.getName()} ({master}) with no single connected input"
        stages.append(inst.getName())
        net = inputs[0].getNet()


def check_start(report, args, prefix):
    import layout_db
    from openroad import Tech

    start = argparse.Namespace(def_file=args.start, odb=None, lef=args.lef, platform=args.platform)
    _, block = layout_db.load_design(SCRIPT, start, Tech())
    found = [inst.getName() for inst in block.getInsts() if inst.getName().startswith(prefix)]
    nets = [net.getName() for net in block.getNets() if net.getName().startswith(prefix)]
    if found:
        report.fail("start", f"the starting layout already holds {len(found)} instances named {prefix}*, "
                             f"such as {found[0]}")
    if nets:
        report.fail("start", f"the starting layout already holds {len(nets)} nets named {prefix}*, "
                             f"such as {nets[0]}")
    print(f"start: {len(block.getInsts())} instances, {len(found)} named {prefix}*")


def nearest(cells, places):
    """Distance in um from every cell to the nearest of the places, along x plus y."""
    import numpy

    distances = numpy.empty(len(cells))
    for first in range(0, len(cells), CHUNK):
        part = cells[first:first + CHUNK]
        gaps = numpy.abs(part[:, None, :] - places[None, :, :]).sum(axis=2)
        distances[first:first + CHUNK] = gaps.min(axis=1)
    return distances


def check_layout(report, args, spares, ties, plan_masters, tie_kinds):
    import numpy
    import layout_db

    marked = spares[0]["use"] is not None
    free = [row for row in spares if not is_used(row)]
    used = [row for row in spares if is_used(row)]

    if args.platform is None:
        args.platform = layout_db.default_platform()
    if args.start:
        check_start(report, args, args.prefix)
    _, block = layout_db.load_design(SCRIPT, args)
    rows = {row["instance"]: row for row in spares + ties}

    # Instances and nets
    placed = {}
    found = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith(args.prefix)}
    for name in sorted(set(rows) - set(found)):
        report.fail("instances", f"{name} is listed but not in the layout")
    for name in sorted(set(found) - set(rows)):
        report.fail("instances", f"{name} ({found[name].getMaster().getName()}) is in the layout but not listed")
    for name in sorted(set(rows) & set(found)):
        inst, row = found[name], rows[name]
        if inst.getMaster().getName() != row["master"]:
            report.fail("instances", f"{name} is {inst.getMaster().getName()}, listed as {row['master']}")
        if not inst.isPlaced():
            report.fail("instances", f"{name} is not placed")
            continue
        x, y = centre(block, inst)
        if abs(x - row["x_um"]) > 0.0005 + 1e-9 or abs(y - row["y_um"]) > 0.0005 + 1e-9:
            report.fail("instances", f"{name} is centred at {x:.4f}, {y:.4f}, listed at {row['x_um']:.3f}, "
                                     f"{row['y_um']:.3f}")
        placed[name] = inst
    tie_nets = {net for row in ties for net in row["tie_nets"]}
    for net in block.getNets():
        if net.getName().startswith(args.prefix) and net.getName() not in tie_nets:
            report.fail("instances", f"net {net.getName()} is not a listed tie net")
    print(f"instances: {len(found)} instances named {args.prefix}* in the layout, {len(rows)} listed")

    # Tie nets
    def is_tie(inst):
        row = rows.get(inst.getName())
        return row is not None and row["kind"] in tie_kinds

    def is_spare(inst):
        row = rows.get(inst.getName())
        return row is not None and row["kind"] not in tie_kinds

    bad_nets = set()
    for row in free:
        inst = placed.get(row["instance"])
        if inst is None:
            continue
        tied = set()
        for iterm in pins(inst, "INPUT", ("SIGNAL",)):
            net = iterm.getNet()
            if net is None:
                report.fail("ties", f"{pin_name(iterm)} is unconnected")
                continue
            sources = drivers(net)
            if net.getBTerms() or len(sources) != 1 or not is_tie(sources[0].getInst()):
                what = ", ".join([f"{pin_name(s)} ({s.getInst().getMaster().getName()})" for s in sources]
                                 + [f"port {bterm.getName()}" for bterm in net.getBTerms()]) or "nothing"
                report.fail("ties", f"{pin_name(iterm)} is on net {net.getName()}, driven by {what}, "
                                    f"not by a tie cell named {args.prefix}*")
                continue
            others = [load for load in loads(net) if not is_spare(load.getInst())]
            if others and net.getName() not in bad_nets:
                bad_nets.add(net.getName())
                report.fail("ties", f"tie net {net.getName()} also drives {pin_name(others[0])}")
            owners = {load.getInst().getName() for load in loads(net) if is_spare(load.getInst())}
            if len(owners) > 1 and net.getName() not in bad_nets:
                bad_nets.add(net.getName())
                report.fail("ties", f"tie net {net.getName()} is shared by {', '.join(sorted(owners))}")
            tied.add(net.getName())
        if tied != set(row["tie_nets"]):
            report.fail("ties", f"{row['instance']} is tied by {', '.join(sorted(tied)) or 'no net'}, listed with "
                                f"{', '.join(row['tie_nets']) or 'none'}")
    used_ties = {row["instance"] + TIE_SUFFIX: row["instance"] for row in used}
    for row in ties:
        inst = placed.get(row["instance"])
        if inst is None:
            continue
        nets = [iterm.getNet() for iterm in pins(inst, "OUTPUT", ("SIGNAL",)) if iterm.getNet() is not None]
        # The tie cell of a used spare stays in place and drives nothing.
        if row["instance"] in used_ties:
            driven = ", ".join(net.getName() for net in nets) or "no net"
            if [net.getName() for net in nets] != row["tie_nets"]:
                report.fail("used", f"tie cell {row['instance']} drives {driven}, listed with "
                                    f"{', '.join(row['tie_nets'])}")
            for net in nets:
                held = [pin_name(load) for load in loads(net)]
                held += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
                if held:
                    more = f" and {len(held) - 1} more" if len(held) > 1 else ""
                    report.fail("used", f"tie cell {row['instance']} of used spare {used_ties[row['instance']]} "
                                        f"still drives {held[0]}{more}")
            continue
        if not nets:
            report.fail("ties", f"tie cell {row['instance']} drives no net")
            continue
        if [net.getName() for net in nets] != row["tie_nets"]:
            report.fail("ties", f"tie cell {row['instance']} drives {nets[0].getName()}, listed with "
                                f"{', '.join(row['tie_nets'])}")
        if not any(is_spare(load.getInst()) for net in nets for load in loads(net)):
            report.fail("ties", f"tie cell {row['instance']} drives no spare input")
    if marked:
        print(f"ties: {len(ties)} tie cells for {len(free)} free and {len(used)} used spares")
    else:
        print(f"ties: {len(ties)} tie cells for {len(spares)} spares")

    # Used spares
    spare_ties = {net for row in ties for net in row["tie_nets"]}
    connected = 0
    for row in used:
        inst = placed.get(row["instance"])
        if inst is None:
            continue
        for iterm in pins(inst, "INPUT", ("SIGNAL",)):
            net = iterm.getNet()
            if net is None:
                report.fail("used", f"{pin_name(iterm)} of used spare {row['instance']} is unconnected")
                continue
            tied = [source.getInst().getName() for source in drivers(net) if source.getInst().getName() in rows
                    and rows[source.getInst().getName()]["kind"] in tie_kinds]
            if tied or net.getName() in spare_ties:
                report.fail("used", f"{pin_name(iterm)} of used spare {row['instance']} is still on tie net "
                                    f"{net.getName()}" + (f" of {tied[0]}" if tied else ""))
                continue
            connected += 1
        for iterm in pins(inst, "OUTPUT", ("SIGNAL", "CLOCK")):
            net = iterm.getNet()
            fanout = [] if net is None else [load for load in loads(net) if load.getInst().getName() != inst.getName()]
            if not fanout and (net is None or not net.getBTerms()):
                report.fail("used", f"{pin_name(iterm)} of used spare {row['instance']} drives nothing")
    if marked:
        print(f"used: {len(used)} used spares, {connected} inputs on functional nets")

    # Open outputs
    outputs = 0
    for row in free:
        inst = placed.get(row["instance"])
        if inst is None:
            continue
        for iterm in pins(inst, "OUTPUT", ("SIGNAL", "CLOCK")):
            outputs += 1
            net = iterm.getNet()
            if net is None:
                continue
            others = [pin_name(other) for other in net.getITerms() if other.getInst().getName() != inst.getName()]
            others += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
            if others:
                more = f" and {len(others) - 1} more" if len(others) > 1 else ""
                report.fail("outputs", f"{pin_name(iterm)} is not open: its net {net.getName()} also connects "
                                       f"{others[0]}{more}")
    print(f"outputs: {outputs} {'free ' if marked else ''}spare outputs")

    # Clock pins
    leaves = {}
    for row in free:
        inst = placed.get(row["instance"])
        if inst is None:
            continue
        clocks = pins(inst, "INPUT", ("CLOCK",))
        if not clocks and row["clock_net"] != "-":
            report.fail("clock", f"{row['instance']} ({row['master']}) has no clock pin for {row['clock_net']}")
        for iterm in clocks:
            net = iterm.getNet()
            if net is None:
                report.fail("clock", f"{pin_name(iterm)} is unconnected")
                continue
            if net.getName() != row["clock_net"]:
                report.fail("clock", f"{pin_name(iterm)} is on {net.getName()}, listed with {row['clock_net']}")
            if net.getName() not in leaves:
                leaves[net.getName()] = (net, [])
            leaves[net.getName()][1].append(row["instance"])
    if leaves:
        print(f"{'clock net':24} {'driver':28} {'sinks':>6} {'spares':>6} {'stages':>6}")
    for name, (net, owners) in sorted(leaves.items()):
        stages, reason = trace_clock(net, args.clock_port)
        if reason:
            report.fail("clock", f"clock net {name} of {', '.join(owners)} {reason}")
            continue
        if not stages:
            report.fail("clock", f"clock net {name} of {', '.join(owners)} comes straight from port {args.clock_port}")
            continue
        sinks = [load for load in loads(net) if not is_spare(load.getInst())]
        if not sinks:
            report.fail("clock", f"clock net {name} has no sink beside the spares")
        # A leaf drives flops alone. A net that also feeds a clock gate, a buffer or a macro lies higher in
        # the tree, so a flop there is clocked early against its neighbours.
        higher = [load.getInst() for load in sinks if not load.getInst().getMaster().isSequential()
                  or load.getInst().getMaster().getName().startswith("ICG")]
        if higher:
            report.fail("clock", f"clock net {name} of {', '.join(owners)} is no leaf: it also drives "
                        f"{higher[0].getName()} ({higher[0].getMaster().getName()})"
                        + (f" and {len(higher) - 1} more" if len(higher) > 1 else ""))
        print(f"{name:24} {stages[0]:28} {len(sinks):6d} {len(owners):6d} {len(stages):6d}")

    # Reach of every kind
    cells = []
    names = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if (not layout_db.is_standard_cell(master) or layout_db.is_physical_only(master)
                or master.getType() in TIE_TYPES or inst.getName().startswith(args.prefix)):
            continue
        cells.append(centre(block, inst))
        names.append(inst.getName())
    if not cells:
        report.fail("reach", "the layout holds no standard cells beside the spares")
        print(f"{SCRIPT}: FAIL: {sum(report.faults.values())} faults")
        sys.exit(1)
    cells = numpy.array(cells)
    print(f"{'kind':8} {'spares':>6} {'worst um':>9} {'beyond':>7}  cell")
    short = []
    for kind in sorted(plan_masters):
        places = numpy.array([centre(block, placed[row["instance"]]) for row in spares
                              if row["kind"] == kind and row["instance"] in placed])
        if len(places) == 0:
            report.fail("reach", f"the layout holds no {kind} spare")
            continue
        distances = nearest(cells, places)
        worst = int(numpy.argmax(distances))
        beyond = int((distances > args.reach + 1e-9).sum())
        print(f"{kind:8} {len(places):6d} {distances[worst]:9.3f} {beyond:7d}  {names[worst]}")
        if beyond:
            short.append(f"{beyond} cells are farther than {args.reach} um from the nearest {kind} spare, the worst "
                         f"{names[worst]} at {distances[worst]:.3f} um")
    for message in short:
        report.fail("reach", message)

    # Reach left to the free spares, reported only
    if marked:
        print(f"reach of the free spares alone, {args.reach} um:")
        print(f"{'kind':8} {'free':>6} {'worst um':>9} {'beyond':>7}  cell")
        for kind in sorted(plan_masters):
            places = numpy.array([centre(block, placed[row["instance"]]) for row in free
                                  if row["kind"] == kind and row["instance"] in placed])
            if len(places) == 0:
                print(f"{kind:8} {0:6d} {'-':>9} {len(cells):7d}  -")
                continue
            distances = nearest(cells, places)
            worst = int(numpy.argmax(distances))
            beyond = int((distances > args.reach + 1e-9).sum())
            print(f"{kind:8} {len(places):6d} {distances[worst]:9.3f} {beyond:7d}  {names[worst]}")

    # Share
    share = 100.0 * len(spares) / len(cells)
    print(f"share: {len(spares)} spares on {len(cells)} cells, {share:.2f}%")
    if not args.share_min <= share <= args.share_max:
        report.fail("share", f"spares are {share:.2f}% of {len(cells)} cells, outside {args.share_min}% to "
                             f"{args.share_max}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, help="final layout as DEF, read with the platform's LEF")
    parser.add_argument("--odb", type=Path, help="final layout as an OpenROAD database")
    parser.add_argument("--lef", nargs="*", default=[], type=Path, help="LEF beyond the platform's")
    parser.add_argument("--platform", type=Path)
    parser.add_argument("--start", type=Path, help="layout before the spares, as DEF")
    parser.add_argument("--list", required=True, help="spare list")
    parser.add_argument("--plan", required=True, help="spare plan")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--tie-kinds", default=spare_finder.TIE_KINDS)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--reach", type=float, default=30.0, help="farthest a cell may be from each kind, um")
    parser.add_argument("--share-min", type=float, default=1.0, help="percent of the cells")
    parser.add_argument("--share-max", type=float, default=3.0, help="percent of the cells")
    parser.add_argument("--list-only", action="store_true", help="check the list against the plan, no layout")
    parser.add_argument("--previous", help="spare list of the release a metal-only ECO started from")
    args = parser.parse_args()
    if args.list_only and (args.def_file or args.odb or args.start):
        parser.error("--list-only takes no layout")
    if not args.list_only and bool(args.def_file) == bool(args.odb):
        parser.error("give one of --def and --odb, or --list-only")
    if not args.list_only:
        try:
            import layout_db  # noqa: F401
            import numpy  # noqa: F401
        except ImportError as error:
            stop(f"the layout checks run in OpenROAD's python ({error}), or give --list-only")

    try:
        rows = spare_finder.read_spare_list(args.list)
        plan = spare_finder.read_plan(args.plan)
        previous = spare_finder.read_spare_list(args.previous) if args.previous else None
    except spare_finder.TableError as error:
        stop(str(error))
    tie_kinds = set(args.tie_kinds.split(","))
    spares = [row for row in rows if row["kind"] not in tie_kinds]
    ties = [row for row in rows if row["kind"] in tie_kinds]
    if not spares:
        stop(f"{args.list} lists no spares")

    report = Report()
    plan_masters = check_list(report, spares, ties, plan, args.prefix, tie_kinds, args.clock_port)
    if previous is not None:
        check_previous(report, rows, previous)
    if not args.list_only:
        check_layout(report, args, spares, ties, plan_masters, tie_kinds)

    if report.faults:
        checks = ", ".join(f"{check} {count}" for check, count in sorted(report.faults.items()))
        print(f"{SCRIPT}: FAIL: {sum(report.faults.values())} faults ({checks})")
        sys.exit(1)
    mode = "list" if args.list_only else "layout and list"
    count = f"{len(spares)} spares"
    if spares[0]["use"] is not None:
        used = sum(1 for row in spares if is_used(row))
        count += f" ({used} used, {len(spares) - used} free)"
    print(f"{SCRIPT}: PASS: {mode}, {count} and {len(ties)} tie cells in "
          f"{len({row['cluster'] for row in spares})} clusters")


if __name__ == "__main__":
    main()
