"""Compares two GDS layouts layer by layer, drawn shapes merged, and lists the layers that differ, which are
the masks that a change makes anew."""
import argparse
import sys

import klayout.db as db

# ASAP7's drawn layers in the GDS
LAYERS = {"V0": 18, "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
          "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}


def region(layout, top, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that must not differ")
    args = parser.parse_args()
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            print(f"mask_diff: FAIL: {path} has {len(layout.top_cells())} top cells", flush=True)
            sys.exit(1)
        layouts.append(layout)
    changed = []
    print(f"{'layer':6} {'shapes before':>14} {'after':>8} {'xor shapes':>11} {'xor area um2':>13}")
    for name, number in LAYERS.items():
        before = region(layouts[0], layouts[0].top_cells()[0], number)
        after = region(layouts[1], layouts[1].top_cells()[0], number)
        xor = before ^ after
        area = xor.area() * layouts[0].dbu ** 2
        print(f"{name:6} {before.count():14d} {after.count():8d} {xor.count():11d} {area:13.4f}")
        if not xor.is_empty():
            changed.append(name)
    print(f"mask_diff: changed layers {' '.join(changed) or 'none'}")
    frozen = [name for name in args.frozen if name in changed]
    if frozen:
        print(f"mask_diff: FAIL: frozen layers changed: {' '.join(frozen)}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
