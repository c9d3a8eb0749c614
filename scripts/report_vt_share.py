import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

SCRIPT = "report_vt_share"
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    layout_db.add_design_arguments(parser)
    parser.add_argument("--max-pct", type=float, default=32.0, help="highest SLVT share of the cells")
    args = parser.parse_args()

    _, block = layout_db.load_design(SCRIPT, args)

    # Taps, fill and decap carry no logic and are left out of the count.
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    areas = {flavor: 0.0 for flavor in FLAVORS.values()}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not layout_db.is_standard_cell(master) or layout_db.is_physical_only(master):
            continue
        match = re.search(r"_ASAP7_75t_(SRAM|SL|L|R)$", master.getName())
        if not match:
            layout_db.fail(SCRIPT, f"{inst.getName()} ({master.getName()}) has no known threshold flavor")
        flavor = FLAVORS[match.group(1)]
        counts[flavor] += 1
        areas[flavor] += layout_db.microns(block, master.getWidth()) * layout_db.microns(block, master.getHeight())

    total = sum(counts.values())
    if total == 0:
        layout_db.fail(SCRIPT, "no standard cells")
    total_area = sum(areas.values())
    print(f"{'flavor':8} {'cells':>8} {'share':>8} {'area um2':>10} {'share':>8}")
    for flavor in FLAVORS.values():
        print(f"{flavor:8} {counts[flavor]:8d} {100.0 * counts[flavor] / total:7.1f}% "
              f"{areas[flavor]:10.1f} {100.0 * areas[flavor] / total_area:7.1f}%")
    print(f"{'total':8} {total:8d} {'':8} {total_area:10.1f}")

    share = 100.0 * counts["SLVT"] / total
    if share > args.max_pct:
        layout_db.fail(SCRIPT, f"SLVT cells are {share:.1f}% of {total}, above {args.max_pct}%")
    print(f"{SCRIPT}: SLVT cells are {share:.1f}% of {total}, within {args.max_pct}%")


if __name__ == "__main__":
    main()
