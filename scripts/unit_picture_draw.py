import argparse
import json
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SCRIPT = "unit_picture_draw"
COLORS = {
    "lanes": 0x3366CC,
    "compaction": 0x66CCEE,
    "occupancy": 0xEE3377,
    "queue and setup": 0x228833,
    "arbiter and G0": 0xCCBB44,
    "gather and bank logic": 0xEE7733,
    "interpolator": 0x7B3294,
    "output FIFO and sample sender": 0xCC3311,
    "ray receiver": 0x00A08A,
    "brick receiver and skid": 0x8C5A2B,
    "AHB and crossings": 0xF4A6C8,
    "clock tree and repair buffers": 0xA8A8A8,
    "unassigned": 0x000000,
}
CORE_FILL = 0xF2F2F2
INK = 0x202020
DBU = 0.001
TEXT = 2.6                    # legend text height, um
MACRO_TEXT = 1.7
LEGEND_COLUMN_UM = 95.0        # least width of a legend column


def fail(message):
    print(f"{SCRIPT}: FAIL: {message}", flush=True)
    sys.exit(1)


def box(corners):
    return db.DBox(*corners)


def text(string, x, y, height, rotate=False):
    """Text as polygons, so that it scales with the layout."""
    font = db.TextGenerator.default_generator()
    glyphs = font.text(string, DBU, height / font.dheight())
    if rotate:
        glyphs.transform(db.Trans(db.Trans.R90))
    return glyphs.moved(round(x / DBU), round(y / DBU))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes", type=Path, help="JSON written by unit_picture.py")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    args = parser.parse_args()

    if not args.boxes.is_file():
        fail(f"no file at {args.boxes}")
    data = json.loads(args.boxes.read_text())
    if not data.get("cells"):
        fail(f"{args.boxes} holds no cells")

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(data["design"])
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return top.shapes(layers[name])

    # FLOORPLAN
    die = box(data["die"])
    shapes("core").insert(box(data["core"]))
    for outline, width in ((die, 0.3), (box(data["core"]), 0.15)):
        corners = [outline.p1, db.DPoint(outline.left, outline.top), outline.p2, db.DPoint(outline.right, outline.bottom)]
        shapes("outline").insert(db.DPath(corners + corners[:1], width))

    # CELLS
    drawn = {unit["name"]: unit["cells"] for unit in data["units"] if unit["name"] in COLORS}
    for x0, y0, x1, y1, unit in data["cells"]:
        if unit in COLORS:
            shapes(unit).insert(db.DBox(x0, y0, x1, y1))

    # MACROS
    # Names run up the macro and break at the dots into as many lines as the height needs.
    for macro in data["macros"]:
        outline = box(macro["box"])
        shapes("macro").insert(outline)
        room = (outline.height() - 2.0) / DBU
        lines = []
        for part in macro["name"].split("."):
            joined = f"{lines[-1]}.{part}" if lines else part
            if lines and text(joined, 0, 0, MACRO_TEXT).bbox().width() <= room:
                lines[-1] = joined
            else:
                lines.append(part if not lines else "." + part)
        pitch = MACRO_TEXT * 1.4
        left = outline.center().x - ((len(lines) - 1) * pitch + MACRO_TEXT) / 2
        for row, line in enumerate(lines):
            shapes("label").insert(text(line, left + MACRO_TEXT + row * pitch, outline.bottom + 1.0, MACRO_TEXT, rotate=True))

    # LEGEND
    # The legend sits under the die in columns, so no text covers the block.
    entries = [name for name in COLORS if drawn.get(name)]
    columns = max(1, int(die.width() // LEGEND_COLUMN_UM))
    rows = -(-len(entries) // columns)
    column_width = die.width() / columns
    step = TEXT * 1.8
    legend_top = die.bottom - 4.0
    for index, name in enumerate(entries):
        column, row = divmod(index, rows)
        x = die.left + column * column_width
        y = legend_top - (row + 1) * step
        shapes(name).insert(db.DBox(x, y, x + TEXT * 1.6, y + TEXT))
        shapes("label").insert(text(f"{name} ({drawn[name]:,} cells)", x + TEXT * 2.2, y, TEXT))
    title = [f"{data['design']}: standard cells by unit, macros outlined in grey"]
    if text(title[0], 0, 0, TEXT).bbox().width() * DBU > die.width():
        title = [f"{data['design']}: standard cells by unit,", "macros outlined in grey"]
    for line, words in enumerate(reversed(title)):
        shapes("label").insert(text(words, die.left, die.top + 2.0 + line * step, TEXT))
    legend_bottom = legend_top - (rows + 0.6) * step

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    style = {"core": (CORE_FILL, CORE_FILL, 0, 0), "outline": (INK, INK, 0, 0),
             "macro": (0x909090, 0xE6E6E6, 0, 2), "label": (INK, INK, 0, 0)}
    for name, color in COLORS.items():
        style[name] = (color, color, 0, 0)
    order = ["core"] + list(COLORS) + ["macro", "outline", "label"]
    for name in order:
        if name not in layers:
            continue
        frame, fill, dither, width = style[name]
        props = lay.LayerPropertiesNode()
        props.source_layer_index = layers[name]
        props.source_cellview = 0
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        props.width = width
        props.name = name
        view.insert_layer(view.end_layers(), props)

    margin = 3.0
    target = db.DBox(die.left - margin, legend_bottom - margin, die.right + margin,
                     die.top + TEXT + 4.0 + (len(title) - 1) * step + margin)
    height = round(args.width * target.height() / target.width())
    args.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(args.out), args.width, height, 0, 2, 0, target, False)
    print(f"{SCRIPT}: wrote {args.out} ({args.width} x {height} px)")


if __name__ == "__main__":
    main()
