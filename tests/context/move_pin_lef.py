#!/usr/bin/env python3

import argparse
import sys

# Layer of a pin on each edge, as the flow places them
EDGE_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
PIN_DEPTH = 0.084
PIN_WIDTH = 0.024


def edge_rect(edge, width, height):
    middle_x, middle_y = width / 2, height / 2
    return {
        "north": (middle_x - PIN_WIDTH / 2, height - PIN_DEPTH, middle_x + PIN_WIDTH / 2, height),
        "south": (middle_x - PIN_WIDTH / 2, 0.0, middle_x + PIN_WIDTH / 2, PIN_DEPTH),
        "west": (0.0, middle_y - PIN_WIDTH / 2, PIN_DEPTH, middle_y + PIN_WIDTH / 2),
        "east": (width - PIN_DEPTH, middle_y - PIN_WIDTH / 2, width, middle_y + PIN_WIDTH / 2),
    }[edge]


def main():
    parser = argparse.ArgumentParser(
        description="Copy a block's LEF with one pin moved to the middle of another edge, to show that the "
                    "column context's pin check fails on it.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", default="vrs_sampler")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--edge", choices=sorted(EDGE_LAYERS), default="north")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as lef:
        lines = lef.read().split("\n")

    size = None
    inside = False
    pin = None
    moved = False
    dropping = False
    out = []
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            inside = words[1] == args.cell
        elif inside and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif inside and words[:1] == ["PIN"]:
            pin = words[1]
        elif inside and words[:1] == ["END"] and words[1:] == [pin]:
            pin = None

        # The pin's ports are replaced by one shape on the new edge.
        if pin == args.pin and words[:1] == ["PORT"]:
            if not moved:
                if size is None:
                    sys.exit(f"move_pin_lef: no SIZE ahead of pin {args.pin} in {args.lef}")
                rect = edge_rect(args.edge, *size)
                indent = line[:len(line) - len(line.lstrip())]
                out += [line, f"{indent}  LAYER {EDGE_LAYERS[args.edge]} ;",
                        f"{indent}    RECT  {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ;", f"{indent}END"]
                moved = True
            dropping = True
            continue
        if dropping:
            dropping = words != ["END"]
            continue
        out.append(line)

    if not moved:
        sys.exit(f"move_pin_lef: no pin {args.pin} with a port in {args.cell} of {args.lef}")
    with open(args.out, "w") as lef:
        lef.write("\n".join(out))
    print(f"move_pin_lef: {args.pin} moved to the middle of the {args.edge} edge in {args.out}")


if __name__ == "__main__":
    main()
