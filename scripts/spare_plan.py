"""Plans release 1.3's spare clusters from release 1.1's routed layout, ECO 1's resynthesised patch and the
hold profile at FF. Writes the plan that the spare stage reads."""
import argparse
import math
import os
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

SCRIPT = "spare_plan"


def fail(message):
    layout_db.fail(SCRIPT, message)


def read_table(path, columns):
    rows = []
    header = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t") if "\t" in line else line.split()
        if header is None:
            header = fields
            missing = [column for column in columns if column not in header]
            if missing:
                fail(f"{path} has no column {missing}")
            continue
        if len(fields) != len(header):
            fail(f"{path}: cannot read '{line}'")
        rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def centre(block, inst):
    box = inst.getBBox()
    return (layout_db.microns(block, box.xMin() + box.xMax()) / 2, layout_db.microns(block, box.yMin() + box.yMax()) / 2)


# CLOCK LEAVES
def clock_source(net):
    """The port that a clock net comes from through buffers and inverters, or None behind any other cell."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return [bterm.getName() for bterm in net.getBTerms()][0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if not name.startswith(("BUF", "INV", "CKINV")):
            return None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def clock_leaves(block, tight, spot, keepout):
    """Nets of clk's tree that reach register clock pins, with the centre and count of their sinks. A leaf
    that clocks a least-margin hold endpoint, or whose buffer stands within keepout of the drop spot, is
    left out: a spare flop's stub delays the leaf and adds to its buffer's current."""
    leaves = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK" and not net.getName().startswith("clknet"):
            continue
        # A leaf drives flops alone: a net that also feeds a clock gate, a buffer or a macro lies higher
        # in the tree, and a flop there would be clocked early against its neighbours.
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() or iterm.getIoType() == "INPUT"]
        sinks = [iterm for iterm in loads if iterm.getInst().getMaster().isSequential()
                 and not iterm.getInst().getMaster().getName().startswith("ICG")]
        if not sinks or len(sinks) != len(loads) or clock_source(net) != "clk":
            continue
        if any(iterm.getInst().getName().replace("\\", "") in tight for iterm in sinks):
            continue
        driver = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()][0]
        x, y = centre(block, driver)
        if abs(x - spot[0]) + abs(y - spot[1]) < keepout:
            continue
        points = [centre(block, iterm.getInst()) for iterm in sinks]
        leaves[net.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points),
                                 len(sinks))
    if not leaves:
        fail("no ungated leaf net of clk found")
    return leaves


# CLUSTER CENTRES
def choose_centres(block, cells, reach, step):
    """Greedy cover: every standard cell within reach (Manhattan) of a centre. Centres lie in the rows,
    clear of the macros by 3 um. A centre in a channel between macros counts half, since the macros' pins
    face those channels; cells deep in a channel still need one there. Returns the centres and those in
    channels."""
    core = block.getCoreArea()
    x_low, y_low = layout_db.microns(block, core.xMin()), layout_db.microns(block, core.yMin())
    x_high, y_high = layout_db.microns(block, core.xMax()), layout_db.microns(block, core.yMax())
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append([layout_db.microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
    candidates = []
    for x in numpy.arange(x_low + step / 2, x_high, step):
        for y in numpy.arange(y_low + step / 2, y_high, step):
            if any(box[0] - 3 < x < box[2] + 3 and box[1] - 3 < y < box[3] + 3 for box in macros):
                continue
            candidates.append((round(float(x), 3), round(float(y), 3)))

    def in_channel(x, y):
        left = [box for box in macros if box[2] <= x and box[1] - 3 <= y <= box[3]]
        right = [box for box in macros if box[0] >= x and box[1] - 3 <= y <= box[3]]
        return bool(left and right and min(box[0] for box in right) - max(box[2] for box in left) < 20)

    channel = {point for point in candidates if in_channel(*point)}
    points = numpy.array(cells)
    uncovered = numpy.ones(len(points), dtype=bool)
    chosen = []
    while uncovered.any():
        best = None
        for x, y in candidates:
            near = (numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y) <= reach) & uncovered
            count = int(near.sum()) * (0.5 if (x, y) in channel else 1.0)
            if best is None or count > best[0]:
                best = (count, x, y, near)
        if best is None or best[0] == 0:
            fail(f"{int(uncovered.sum())} cells lie out of reach of every candidate centre")
        chosen.append((best[1], best[2]))
        uncovered &= ~best[3]

    # A centre whose cells all lie within reach of others goes, the latest chosen first.
    for centre_point in list(reversed(chosen)):
        rest = [point for point in chosen if point != centre_point]
        covered = numpy.zeros(len(points), dtype=bool)
        for x, y in rest:
            covered |= numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y) <= reach
        if covered.all():
            chosen = rest
    return sorted(chosen), channel


def leaf_plan(args, block, plan, names, centres, least):
    """Each cluster's spare flop on an ungated leaf of clk near it, the longest stub as short as it can be."""
    tight = {name.rsplit("/", 1)[0] for name, (slack, _, _) in least.items() if slack < args.leaf_hold_limit}
    spot = [float(value) for value in args.drop_spot.split(",")]
    leaves = clock_leaves(block, tight, spot, args.drop_keepout)
    # Cluster and leaf pairs are taken nearest first over the whole block, each leaf up to its share.
    distance = {}
    for name, (x, y) in zip(names, centres):
        if plan[name]["DFF"]:
            for net in leaves:
                distance[(name, net)] = abs(leaves[net][0] - x) + abs(leaves[net][1] - y)
    # The longest stub is kept as short as it can be: the smallest distance bound under which every
    # cluster finds a leaf, each leaf taking up to its share, by bipartite matching over leaf slots.
    def match(bound):
        owner = {}

        def place(name, seen):
            for net in sorted(leaves, key=lambda net: distance[(name, net)]):
                if distance[(name, net)] > bound:
                    break
                for slot in range(args.flops_per_leaf):
                    if (net, slot) in seen:
                        continue
                    seen.add((net, slot))
                    if (net, slot) not in owner or place(owner[(net, slot)], seen):
                        owner[(net, slot)] = name
                        return True
            return False

        for name in [name for name in names if plan[name]["DFF"]]:
            if not place(name, set()):
                return None
        return {name: net for (net, _), name in owner.items()}

    chosen_leaf = {}
    for bound in sorted(set(distance.values())):
        found = match(bound)
        if found is not None:
            chosen_leaf = found
            break
    missing = [name for name in names if plan[name]["DFF"] and name not in chosen_leaf]
    if missing:
        fail(f"no ungated leaf net is left for the spare flops of {', '.join(missing)}")
    worst_leaf = max(((distance[(name, net)], name, net) for name, net in chosen_leaf.items()), default=(0.0, "", ""))
    return chosen_leaf, leaves, worst_leaf


def main():
    parser = argparse.ArgumentParser()
    layout_db.add_design_arguments(parser)
    parser.add_argument("--kinds", required=True, help="spare kinds and masters")
    parser.add_argument("--base", required=True, help="kinds and counts that every cluster holds")
    parser.add_argument("--patch", required=True, help="ECO 1's gates by spare kind after synthesis")
    parser.add_argument("--hold", nargs="*", default=[], help="hold profiles at FF")
    parser.add_argument("--hold-limit", type=float, default=11.0, help="least-margin endpoints, ps")
    parser.add_argument("--endpoints-per-delay", type=int, default=2)
    parser.add_argument("--sender", default="u_path.u_tx.", help="instance prefix of the sample sender")
    parser.add_argument("--sender-clusters", type=int, default=3)
    parser.add_argument("--reach", type=float, default=24.0, help="planned reach of a centre, um")
    parser.add_argument("--leaf-hold-limit", type=float, default=11.0,
                        help="no spare flop on a leaf that clocks a hold endpoint under this slack at FF, ps")
    parser.add_argument("--drop-spot", help="x,y of the worst static drop, um")
    parser.add_argument("--drop-keepout", type=float, default=15.0, help="no spare flop's leaf buffer this near it")
    parser.add_argument("--flops-per-leaf", type=int, default=3, help="spare flops on one leaf net at most")
    parser.add_argument("--step", type=float, default=2.7, help="grid of candidate centres, um")
    parser.add_argument("--least-flops", type=int, default=0, help="spare flops in the block at least")
    parser.add_argument("--flop-clock", help="port net of every spare flop, for a plan made before the tree")
    parser.add_argument("--source", default="release 1.1's layout", help="what the plan is made from, for its header")
    parser.add_argument("--generator", default="make spare-plan", help="the command that makes the plan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.flop_clock is None and args.drop_spot is None:
        fail("a plan on the leaves of a built tree needs --drop-spot")

    kinds = {row["kind"]: row["master"] for row in read_table(args.kinds, ["kind", "master"])}
    base = {row["kind"]: int(row["count"]) for row in read_table(args.base, ["kind", "count"])}
    patch = {row["kind"]: int(row["count"]) for row in read_table(args.patch, ["kind", "count"])}
    for kind in list(base) + list(patch):
        if kind not in kinds:
            fail(f"kind {kind} has no master")
    if set(kinds) - set(base):
        fail(f"kinds {sorted(set(kinds) - set(base))} are in no cluster's base set")
    _, block = layout_db.load_design(SCRIPT, args)

    # STANDARD CELLS AND THE SENDER
    cells = []
    sender = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not layout_db.is_standard_cell(master) or layout_db.is_physical_only(master):
            continue
        if inst.getName().startswith("spare_"):
            fail(f"{inst.getName()} already takes the spare prefix")
        cells.append(centre(block, inst))
        if inst.getName().startswith(args.sender) and master.isSequential():
            sender.append(centre(block, inst))
    if not sender:
        fail(f"no register of the sample sender ({args.sender}*)")
    sender_x = sum(p[0] for p in sender) / len(sender)
    sender_y = sum(p[1] for p in sender) / len(sender)
    print(f"{SCRIPT}: {len(cells)} standard cells, sample sender's {len(sender)} registers centred at "
          f"({sender_x:.1f}, {sender_y:.1f}) um")

    centres, channel = choose_centres(block, cells, args.reach, args.step)
    names = [f"c{index:02d}" for index in range(len(centres))]
    print(f"{SCRIPT}: {len(centres)} clusters cover every standard cell within {args.reach} um, "
          f"{sum(1 for centre_point in centres if centre_point in channel)} of them in channels between macros")
    plan = {name: Counter(base) for name in names}

    # A block with fewer clusters than the part's spare flops gives the rest to the clusters with most cells.
    if args.least_flops > sum(plan[name]["DFF"] for name in names):
        points = numpy.array(cells)
        load = {name: int(((numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)) <= args.reach).sum())
                for name, (x, y) in zip(names, centres)}
        for name in sorted(names, key=lambda name: (-load[name], name))[:args.least_flops - sum(plan[name]["DFF"] for name in names)]:
            plan[name]["DFF"] += 1

    # PATCH GATES
    # The clusters nearest the sender hold one whole patch between them, and the block twice that.
    by_sender = sorted(names, key=lambda name: abs(centres[names.index(name)][0] - sender_x)
                       + abs(centres[names.index(name)][1] - sender_y))
    near = [name for name in by_sender if centres[names.index(name)] not in channel][:args.sender_clusters]
    others = [name for name in by_sender if name not in near]
    for kind, count in patch.items():
        for index in range(max(0, count - sum(plan[name][kind] for name in near))):
            plan[near[index % len(near)]][kind] += 1
        for index in range(max(0, 2 * count - sum(plan[name][kind] for name in names))):
            plan[others[index % len(others)]][kind] += 1

    # DELAY CELLS
    # The least-margin hold endpoints at FF, each to its nearest cluster, one delay cell for every few.
    least = {}
    for path in args.hold:
        for row in read_table(path, ["endpoint", "slack_ps", "x_um", "y_um"]):
            slack = float(row["slack_ps"])
            if slack < args.hold_limit:
                previous = least.get(row["endpoint"])
                if previous is None or slack < previous[0]:
                    least[row["endpoint"]] = (slack, float(row["x_um"]), float(row["y_um"]))
    by_cluster = Counter()
    for slack, x, y in least.values():
        nearest = min(names, key=lambda name: abs(centres[names.index(name)][0] - x) + abs(centres[names.index(name)][1] - y))
        by_cluster[nearest] += 1
    for name, count in by_cluster.items():
        plan[name]["DLY"] += math.ceil(count / args.endpoints_per_delay)
    print(f"{SCRIPT}: {len(least)} hold endpoints below {args.hold_limit} ps at FF, "
          f"{sum(math.ceil(c / args.endpoints_per_delay) for c in by_cluster.values())} delay cells beside them")

    # FLOP CLOCKS
    rows = [f"# Generated by scripts/spare_plan.py ({args.generator}) from {args.source}; do not edit.",
            "cluster\tx_um\ty_um\tkind\tmaster\tcount\tclock_net"]
    if args.flop_clock:
        chosen_leaf = {name: args.flop_clock for name in names if plan[name]["DFF"]}
        leaves = {}
        worst_leaf = None
    else:
        chosen_leaf, leaves, worst_leaf = leaf_plan(args, block, plan, names, centres, least)
    for name, (x, y) in zip(names, centres):
        leaf = chosen_leaf.get(name, "-")
        for kind in kinds:
            if plan[name][kind]:
                rows.append(f"{name}\t{x:.3f}\t{y:.3f}\t{kind}\t{kinds[kind]}\t{plan[name][kind]}\t"
                            f"{leaf if kind == 'DFF' else '-'}")
    Path(args.out).write_text("\n".join(rows) + "\n")

    if worst_leaf is None:
        print(f"{SCRIPT}: every spare flop on the {args.flop_clock} port net, for the tree to take as a sink")
    else:
        print(f"{SCRIPT}: {len(leaves)} ungated leaf nets of clk; the farthest from its cluster is {worst_leaf[2]}, "
              f"whose sinks centre {worst_leaf[0]:.1f} um from {worst_leaf[1]}")
    totals = Counter()
    for name in names:
        totals.update(plan[name])
    spares = sum(totals.values())
    print(f"{SCRIPT}: {spares} spares ({100.0 * spares / len(cells):.2f}% of {len(cells)} cells), "
          f"{len({row.split()[6] for row in rows[2:] if row.split()[6] != '-'})} clock leaves")
    for kind in kinds:
        near_count = sum(plan[name][kind] for name in near)
        print(f"{SCRIPT}: {kind:6} {totals[kind]:4d} in the block, {near_count:3d} in {', '.join(near)} by the sender")


if __name__ == "__main__":
    main()
