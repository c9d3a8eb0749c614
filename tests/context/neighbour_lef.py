#!/usr/bin/env python3

import argparse
import re
import sys

OPPOSITE = {"INPUT": "OUTPUT", "OUTPUT": "INPUT", "INOUT": "INOUT"}

# Cell, pin pattern and facing edge of each neighbour
NEIGHBOURS = [
    ("vrs_column_west", r"(ray|brick)_\w+(\[\d+\])?", "east"),
    ("vrs_column_east", r"smp_\w+(\[\d+\])?", "west"),
]

# The flow places the block's side pins on M4 at its minimum width and an 84 nm depth, and the
# neighbours take the same shape.
PIN_LAYER = "M4"
PIN_DEPTH = 0.084
PIN_WIDTH = 0.024


def read_macro(lef_path, cell):
    size = None
    pins = {}
    order = []
    inside = False
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == cell
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "rects": []}
                order.append(name)
            elif words[0] == "DIRECTION" and name:
                pins[name]["direction"] = words[1]
            elif words[0] == "RECT" and name:
                pins[name]["rects"].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "OBS":
                name = None
            elif words[0] == "END" and words[1:] == [cell]:
                break
    if size is None or not pins:
        sys.exit(f"neighbour_lef: no macro {cell} with a size and pins in {lef_path}")
    return size, [(pin, pins[pin]) for pin in order]


# A neighbour pin stands on the neighbour's facing edge at the height of the planned pin's centre, kept
# inside the edge, so that a planned pin on the wrong edge of the block leaves a long link.
def neighbour_pin(rects, facing, width, height):
    low = min(rect[1] for rect in rects)
    high = max(rect[3] for rect in rects)
    centre = min(max((low + high) / 2, PIN_WIDTH / 2), height - PIN_WIDTH / 2)
    x_low, x_high = (width - PIN_DEPTH, width) if facing == "east" else (0.0, PIN_DEPTH)
    return (x_low, centre - PIN_WIDTH / 2, x_high, centre + PIN_WIDTH / 2)


def write_lef(path, neighbours, width, height):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    for cell, pins in neighbours:
        lines += [f"MACRO {cell}", "  CLASS BLOCK ;", f"  FOREIGN {cell} 0 0 ;", "  ORIGIN 0 0 ;",
                  f"  SIZE {width:.3f} BY {height:.3f} ;"]
        for name, direction, rect in pins:
            lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      f"      LAYER {PIN_LAYER} ;", "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
                      "    END", f"  END {name}"]
        lines += [f"END {cell}", ""]
    lines.append("END LIBRARY")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Write the column context's west and east neighbours as LEF abstracts, each pin facing the "
                    "block's pin of its name.")
    parser.add_argument("--lef", required=True, help="the block's LEF")
    parser.add_argument("--plan", help="the LEF whose pins the neighbours face, the block's own by default")
    parser.add_argument("--cell", default="vrs_sampler")
    parser.add_argument("--width", type=float, default=30.0, help="width of each neighbour, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (_, height), block_pins = read_macro(args.lef, args.cell)
    _, plan_pins = read_macro(args.plan or args.lef, args.cell)
    plan = dict(plan_pins)

    neighbours = []
    for cell, pattern, facing in NEIGHBOURS:
        links = [(name, pin) for name, pin in block_pins if re.fullmatch(pattern, name)]
        if not links:
            sys.exit(f"neighbour_lef: no pin of {args.cell} in {args.lef} faces {cell}")
        missing = [name for name, _ in links if name not in plan or not plan[name]["rects"]]
        if missing:
            sys.exit(f"neighbour_lef: {' '.join(missing[:5])} not placed in {args.plan or args.lef}")
        pins = []
        for name, pin in links:
            rect = neighbour_pin(plan[name]["rects"], facing, args.width, height)
            pins.append((name, OPPOSITE[pin["direction"]], rect))
        neighbours.append((cell, pins))
        print(f"neighbour_lef: {cell} has {len(pins)} pins on its {facing} edge")

    write_lef(args.out, neighbours, args.width, height)
    print(f"neighbour_lef: written to {args.out}")


if __name__ == "__main__":
    main()
