"""Writes bad copies of release 2.0's placed DEF for the floorplan check: a ray pin on the north edge, a
register file turned R180, and two bits of ray_data swapped along the west edge."""
import re
import sys
from pathlib import Path


def pin_place(lines, name):
    start = lines.index(next(line for line in lines if line.startswith(f"    - {name} + NET {name} ")))
    for index in range(start, start + 6):
        if "+ FIXED (" in lines[index] or "+ PLACED (" in lines[index]:
            return index
    sys.exit(f"make_floorplan_cases: no place for pin {name}")


def main():
    good, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    lines = good.read_text().splitlines()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(lines[:200]))
    if not die:
        sys.exit("make_floorplan_cases: no DIEAREA")

    north = list(lines)
    index = pin_place(north, "ray_data[3]")
    north[index] = re.sub(r"\( -?\d+ -?\d+ \) \w+", f"( {int(die.group(3)) // 2} {int(die.group(4)) - 42} ) N", north[index])
    (out / "north_port.def").write_text("\n".join(north) + "\n")

    turned = [re.sub(r"^(    - u_ray_queue\.u_regfile_lo\.u_mem fakeregfile_128x64 \+ FIXED \( \d+ \d+ \)) N ;$", r"\1 S ;", line)
              for line in lines]
    if turned == lines:
        sys.exit("make_floorplan_cases: the register file u_regfile_lo does not stand R0")
    (out / "regfile_r180.def").write_text("\n".join(turned) + "\n")

    swapped = list(lines)
    first, second = pin_place(swapped, "ray_data[3]"), pin_place(swapped, "ray_data[4]")
    swapped[first], swapped[second] = lines[second], lines[first]
    (out / "bus_order.def").write_text("\n".join(swapped) + "\n")


if __name__ == "__main__":
    main()
