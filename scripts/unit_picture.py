import argparse
import json
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

SCRIPT = "unit_picture"

# UNITS
# The first pattern that matches the start of a cell's path wins. Compaction has no cells of its own name and
# is found from the lanes afterwards.
UNITS = [
    ("lanes", r"u_march\.g_lane\[(\d+)\]\."),
    ("compaction", None),
    ("occupancy", r"u_march\.u_occupancy\."),
    ("queue and setup", r"u_march\.u_setup\.|u_ray_queue\.|u_batch_fifo\.|u_batch_ctrl\."),
    ("arbiter and G0", r"u_march\."),                  # the rest: G0, terminator queue, status
    ("gather and bank logic", r"u_path\.(u_addr|u_group_[we]|g_field|field_|stage_|u_field_gate)"),
    ("interpolator", r"u_path\.u_interp\."),
    ("output FIFO and sample sender", r"u_path\.u_tx\."),
    ("ray receiver", r"u_ray_rx\."),
    ("brick receiver and skid", r"u_brick_rx\."),
    ("AHB and crossings", r"u_fabric\.|u_core_regs\.|u_rst_"),
]
BUFFERS = "clock tree and repair buffers"
FILL = "taps, decap and fill"
CLASSES = [unit for unit, _ in UNITS] + [BUFFERS, FILL, "unassigned"]

# Cells the flow adds after synthesis: clock tree, hold and timing repair, port and scan buffers.
FLOW_BUFFER = re.compile(r"(clkbuf|clkload|hold|rebuffer|split|wire|max_cap|load_slew|input|output|"
                         r"scan_in_buf|scan_out_buf)[_\d]")
SCAN_PINS = {"SI", "SE"}
MAX_UNASSIGNED = 0.10


def unit_of(name):
    """Unit and lane of a cell from its path, or None for a name that synthesis made up."""
    for unit, pattern in UNITS:
        match = re.match(pattern, name) if pattern else None
        if match:
            return unit, int(match.group(1)) if unit == "lanes" else None
    return None


def build_graph(block):
    """Cells that carry logic and the driver-to-sink edges of their signal nets."""
    cells = []
    index_of = {}
    fill = []
    for inst in block.getInsts():
        if layout_db.is_physical_only(inst.getMaster()):
            fill.append(inst)
            continue
        index_of[inst.getName()] = len(cells)
        cells.append(inst)

    sinks = [[] for _ in cells]
    drivers = [[] for _ in cells]
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "RESET", "SCAN"):
            continue
        sources = []
        loads = []
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() == "CLOCK" or mterm.getName() in SCAN_PINS:
                continue
            cell = index_of.get(iterm.getInst().getName())
            if cell is None:
                continue
            if mterm.getIoType() == "OUTPUT":
                sources.append(cell)
            elif mterm.getIoType() == "INPUT":
                loads.append(cell)
        for source in sources:
            for load in loads:
                if load != source:
                    sinks[source].append(load)
                    drivers[load].append(source)
    return cells, fill, sinks, drivers


def spread(labels, neighbours, reverse):
    """Gives each unlabelled cell the most common label among its labelled neighbours, one layer a round."""
    frontier = [cell for cell, label in enumerate(labels) if label is not None]
    changed = 0
    while frontier:
        candidates = set()
        for cell in frontier:
            candidates.update(reverse[cell])
        updates = {}
        for cell in candidates:
            if labels[cell] is not None:
                continue
            votes = Counter(labels[other] for other in neighbours[cell] if labels[other] is not None)
            if not votes:
                continue
            top = max(votes.values())
            best = sorted(label for label, count in votes.items() if count == top)
            # State moves down the lanes, so logic that two lanes share computes the upper lane's state.
            updates[cell] = best[-1] if all(unit == "lanes" for unit, _ in best) else best[0]
        for cell, label in updates.items():
            labels[cell] = label
        changed += len(updates)
        frontier = list(updates)
    return changed


def source_label(cell, labels, drivers, neutral):
    """Label of the logic behind a chain of flow buffers."""
    for _ in range(32):
        if not neutral[cell] or len(drivers[cell]) != 1:
            break
        cell = drivers[cell][0]
    return labels[cell]


def microns(block, box):
    return [round(layout_db.microns(block, value), 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def main():
    parser = argparse.ArgumentParser()
    layout_db.add_design_arguments(parser)
    parser.add_argument("--out", type=Path, required=True, help="JSON of the cell boxes and their units")
    args = parser.parse_args()

    start = time.time()
    _, block = layout_db.load_design(SCRIPT, args)
    cells, fill, sinks, drivers = build_graph(block)

    # LABELS FROM NAMES
    names = [inst.getName().replace("\\", "") for inst in cells]
    neutral = [FLOW_BUFFER.match(name) is not None for name in names]
    labels = [None if neutral[cell] else unit_of(name) for cell, name in enumerate(names)]
    named = [label is not None for label in labels]
    if not any(named):
        layout_db.fail(SCRIPT, "no cell carries a path of the design's units")

    # LABELS BY CONNECTIVITY
    # Flow buffers pass labels on but keep their own class. Fan-out goes first, so a gate belongs to the
    # registers it feeds, and fan-in then picks up the logic that drives only ports.
    while spread(labels, sinks, drivers) + spread(labels, drivers, sinks):
        pass

    # COMPACTION
    # A lane gate fed straight from another lane, or from the setup's output registers for the top lane,
    # belongs to the compaction network.
    compaction = []
    for cell, label in enumerate(labels):
        if named[cell] or neutral[cell] or label is None or label[0] != "lanes":
            continue
        for driver in drivers[cell]:
            other = source_label(driver, labels, drivers, neutral)
            if other is not None and other != label and other[0] in ("lanes", "queue and setup"):
                compaction.append(cell)
                break
    for cell in compaction:
        labels[cell] = ("compaction", None)

    # TABLE
    counts = Counter()
    areas = Counter()
    lanes = Counter()
    boxes = []
    for cell, inst in enumerate(cells):
        if not layout_db.is_standard_cell(inst.getMaster()):
            continue
        if neutral[cell]:
            unit = BUFFERS
        elif labels[cell] is None:
            unit = "unassigned"
        else:
            unit, lane = labels[cell]
            if unit == "lanes":
                lanes[lane] += 1
        box = microns(block, inst.getBBox())
        counts[unit] += 1
        areas[unit] += (box[2] - box[0]) * (box[3] - box[1])
        boxes.append(box + [unit])
    for inst in fill:
        master = inst.getMaster()
        counts[FILL] += 1
        areas[FILL] += layout_db.microns(block, master.getWidth()) * layout_db.microns(block, master.getHeight())

    print(f"{'unit':32} {'cells':>7} {'area um2':>10}")
    for unit in CLASSES:
        print(f"{unit:32} {counts[unit]:7d} {areas[unit]:10.1f}")
    print(f"{'total':32} {sum(counts.values()):7d} {sum(areas.values()):10.1f}")
    if lanes:
        print("cells per lane: " + ", ".join(f"{lane}: {lanes[lane]}" for lane in sorted(lanes)))
    logic = len(boxes) - counts[BUFFERS]
    print(f"{SCRIPT}: {sum(named)} cells named by path, {counts['unassigned']} of {logic} logic cells unassigned")
    if logic == 0 or counts["unassigned"] > MAX_UNASSIGNED * logic:
        layout_db.fail(SCRIPT, f"{counts['unassigned']} of {logic} logic cells stay unassigned")

    # BOXES
    macros = [{"name": inst.getName().replace("\\", ""), "box": microns(block, inst.getBBox())}
              for inst in cells if inst.getMaster().isBlock()]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps({
        "design": block.getName(),
        "die": microns(block, block.getDieArea()),
        "core": microns(block, block.getCoreArea()),
        "units": [{"name": unit, "cells": counts[unit]} for unit in CLASSES if counts[unit]],
        "macros": macros,
        "cells": boxes,
    }))
    print(f"{SCRIPT}: wrote {args.out} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
