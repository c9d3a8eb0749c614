"""Writes the cases of the metal-only change's own checks into a build folder: two small GDS files whose M2
and M5 differ, and router reports with and without a violation on a changed net. Needs a Python that has
KLayout's module."""
import sys
from pathlib import Path

import klayout.db as db

HERE = Path(sys.argv[1])
HERE.mkdir(parents=True, exist_ok=True)


def gds(name, m2_right, m5_top):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mask_case")
    for number, box in ((19, db.Box(0, 0, 1000, 18)), (20, db.Box(0, 100, m2_right, 118)),
                        (50, db.Box(0, 200, 24, m5_top)), (70, db.Box(0, 300, 2000, 340))):
        top.shapes(layout.layer(number, 0)).insert(box)
    layout.write(str(HERE / name))


def route_case(name, items):
    report = "".join(f"violation type: {kind}\n\tsrcs: {sources}\n\tbbox = (1.0000, 2.0000) - (1.0100, 2.0100) "
                     f"on Layer M2\n" for kind, sources in items)
    (HERE / f"{name}_drc.rpt").write_text(report)
    (HERE / f"{name}_route.txt").write_text(f"[INFO DRT-0199]   Number of violations = {len(items)}.\n")


gds("mask_before.gds", 1000, 900)
gds("mask_after.gds", 1200, 950)
(HERE / "route_nets.txt").write_text("eco_net\nkept_net\n")
(HERE / "route_branches.txt").write_text("kept_net\n")
route_case("route_good", [("Min Area", "net:held_a"), ("Corner Spacing", "net:held_a net:held_b"),
                          ("Short", "net:kept_net net:eco2_branch_kept_net")])
route_case("route_bad", [("Min Area", "net:held_a"), ("Lef58EolKeepOut", "net:held_b net:eco_net")])
