import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

SCRIPT = "report_utilization"
BANK = "fakeram7_256x32"


def clipped(box, low, high, axis):
    """Area of a box between low and high along x (axis 0) or y (axis 1)."""
    span = min(box[axis + 2], high) - max(box[axis], low)
    return max(span, 0.0) * (box[3 - axis] - box[1 - axis])


def regions_from_banks(block, core):
    """West, bank group W, centre, bank group E and east, split at the banks. On a core taller than wide,
    north of the banks, the banks' rows and south of them."""
    banks = sorted(
        (inst for inst in block.getInsts() if inst.getMaster().getName() == BANK),
        key=lambda inst: inst.getBBox().xMin(),
    )
    if len(banks) < 2:
        return None
    if core[3] - core[1] > core[2] - core[0]:
        top = layout_db.microns(block, max(inst.getBBox().yMax() for inst in banks))
        bottom = layout_db.microns(block, min(inst.getBBox().yMin() for inst in banks))
        return [("south", core[1], bottom), ("banks", bottom, top), ("north", top, core[3])]
    half = len(banks) // 2
    edges = []
    for group in (banks[:half], banks[half:]):
        edges.append(layout_db.microns(block, min(inst.getBBox().xMin() for inst in group)))
        edges.append(layout_db.microns(block, max(inst.getBBox().xMax() for inst in group)))
    names = ["west", "bank group W", "centre", "bank group E", "east"]
    bounds = [core[0]] + edges + [core[2]]
    return [(name, bounds[i], bounds[i + 1]) for i, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    layout_db.add_design_arguments(parser)
    parser.add_argument("--slices", type=int, default=5, help="equal slices where the layout has no banks")
    args = parser.parse_args()

    _, block = layout_db.load_design(SCRIPT, args)
    box = block.getCoreArea()
    core = [layout_db.microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        layout_db.fail(SCRIPT, "the layout has no core area")

    # Cells, taps and macros count. Fill and decap do not.
    shapes = []
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        bbox = inst.getBBox()
        shapes.append(([layout_db.microns(block, v) for v in (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())],
                       master.isBlock()))
    if unplaced:
        layout_db.fail(SCRIPT, f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    regions = regions_from_banks(block, core)
    axis = 1 if core[3] - core[1] > core[2] - core[0] else 0
    if regions is None:
        step = (core[2] - core[0]) / args.slices
        regions = [(f"slice {n}", core[0] + n * step, core[0] + (n + 1) * step) for n in range(args.slices)]

    letter = "xy"[axis]
    print(f"{'region':14} {letter + ' from':>8} {letter + ' to':>8} {'cells um2':>10} {'macros um2':>11} {'utilization':>12}")
    overfull = []
    for name, left, right in regions:
        area = (right - left) * (core[3 - axis] - core[1 - axis])
        if area <= 0:
            layout_db.fail(SCRIPT, f"region {name} from {left:.2f} to {right:.2f} um is empty")
        cells = sum(clipped(b, left, right, axis) for b, is_macro in shapes if not is_macro)
        macros = sum(clipped(b, left, right, axis) for b, is_macro in shapes if is_macro)
        percent = 100.0 * (cells + macros) / area
        if percent > 100.0:
            overfull.append(name)
        print(f"{name:14} {left:8.2f} {right:8.2f} {cells:10.1f} {macros:11.1f} {percent:11.1f}%")

    cells = sum((b[2] - b[0]) * (b[3] - b[1]) for b, is_macro in shapes if not is_macro)
    macros = sum((b[2] - b[0]) * (b[3] - b[1]) for b, is_macro in shapes if is_macro)
    print(f"{'core':14} {core[axis]:8.2f} {core[axis + 2]:8.2f} {cells:10.1f} {macros:11.1f} "
          f"{100.0 * (cells + macros) / core_area:11.1f}%")
    if overfull:
        layout_db.fail(SCRIPT, f"cells overlap in {', '.join(overfull)}")
    print(f"{SCRIPT}: core {100.0 * (cells + macros) / core_area:.1f}% of {core_area:.0f} um2")


if __name__ == "__main__":
    main()
