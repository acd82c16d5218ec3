"""Draws the unit picture from the boxes that flow/unit_boxes.tcl writes."""

import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

# Unit colours, in data-flow order, then SRAMs, the keep-out and cells of no unit
COLOURS = {
    "control": 0x4FC3F7,
    "phase": 0xFFEE58,
    "weights": 0xE53935,
    "cache": 0xAB47BC,
    "lane0": 0x9CCC65,
    "lane1": 0x00897B,
    "rotator": 0xFB8C00,
    "output": 0x3949AB,
    "other": 0x757575,
    "sram": 0x9E9E9E,
    "channel": 0x424242,
    "keep-out": 0xD32F2F,
    "outlined": 0xFFFFFF,
    "marked": 0xFFFFFF,
}
UNITS = [kind for kind in COLOURS if kind not in ("sram", "channel", "keep-out", "outlined", "marked")]
# A marked cell is drawn at least this wide and high (nm), so that one cell shows at the picture's scale
MARK_SIZE = 1200


def mark(box, size=MARK_SIZE):
    centre = box.center()
    half_x = max(box.width(), size) // 2
    half_y = max(box.height(), size) // 2
    return db.Box(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--marked-label", default="marked", help="legend of the marked cells")
    parser.add_argument("--marked-size", type=float, default=MARK_SIZE / 1000, help="least side of a mark, um")
    parser.add_argument("--outlined", help="boxes file whose marked cells are outlined as groups (spare clusters)")
    parser.add_argument("--outlined-label", default="outlined", help="legend of the outlined groups")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(COLOURS)}
    labels = layout.layer(100, 0)
    die = None
    centres = {}
    marked = 0

    with open(args.boxes) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            box = db.Box(int(row["x1"]), int(row["y1"]), int(row["x2"]), int(row["y2"]))
            kind = row["kind"]
            if kind == "die":
                die = box
            elif kind == "cell":
                unit = row["label"]
                if unit not in layers:
                    sys.exit(f"unit_picture: unknown unit {unit}")
                top.shapes(layers[unit]).insert(box)
                sums = centres.setdefault(unit, [0, 0, 0])
                sums[0] += box.center().x
                sums[1] += box.center().y
                sums[2] += 1
            elif kind == "marked":
                top.shapes(layers[kind]).insert(mark(box, round(args.marked_size * 1000)))
                marked += 1
            elif kind in ("sram", "channel", "keep-out"):
                top.shapes(layers[kind]).insert(box)
                if kind != "channel":
                    rotation = db.Trans.R90 if box.height() > 2 * box.width() else db.Trans.R0
                    text = db.Text(row["label"], db.Trans(rotation, box.center()))
                    long_side = max(box.width(), box.height())
                    text.size = min(4500, int(0.9 * long_side / len(row["label"])))
                    text.halign = db.HAlign.HAlignCenter
                    text.valign = db.VAlign.VAlignCenter
                    top.shapes(labels).insert(text)
            else:
                sys.exit(f"unit_picture: unknown kind {kind}")

    if die is None:
        sys.exit("unit_picture: no die box")

    # Marked cells of the second file, merged where their marks touch, drawn as outlines
    groups = 0
    if args.outlined:
        region = db.Region()
        with open(args.outlined) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                if row["kind"] == "marked":
                    region.insert(mark(db.Box(int(row["x1"]), int(row["y1"]), int(row["x2"]), int(row["y2"]))))
        if region.is_empty():
            sys.exit(f"unit_picture: {args.outlined} marks no cell")
        for polygon in region.merged().each():
            top.shapes(layers["outlined"]).insert(polygon)
            groups += 1

    missing = [unit for unit in UNITS if unit != "other" and unit not in centres]
    if missing:
        sys.exit(f"unit_picture: no cells for {', '.join(missing)}")
    outline = layout.layer(101, 0)
    top.shapes(outline).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2,
                                        db.Point(die.right, die.bottom), die.p1], 200))

    # Legend under the die, with each unit's cell count
    for number, unit in enumerate(UNITS):
        x = die.left + (number % 3) * 92000
        y = die.bottom - 10000 - (number // 3) * 10000
        top.shapes(layers[unit]).insert(db.Box(x, y - 3000, x + 7000, y + 3000))
        count = centres.get(unit, (0, 0, 0))[2]
        text = db.Text(f"{unit} ({count} cells)", db.Trans(db.Vector(x + 10000, y)))
        text.size = 4000
        text.valign = db.VAlign.VAlignCenter
        top.shapes(labels).insert(text)
    marks = []
    if groups:
        marks.append(("outlined", f"{args.outlined_label} ({groups})"))
    if marked:
        marks.append(("marked", f"{args.marked_label} ({marked} cells)"))
    for number, (kind, legend) in enumerate(marks):
        x = die.left + number * 138000
        y = die.bottom - 40000
        top.shapes(layers[kind]).insert(db.Box(x, y - 3000, x + 7000, y + 3000))
        text = db.Text(legend, db.Trans(db.Vector(x + 10000, y)))
        text.size = 4000
        text.valign = db.VAlign.VAlignCenter
        top.shapes(labels).insert(text)
    frame = db.Box(die.left - 4000, die.bottom - (48000 if marks else 38000), die.right + 4000, die.top + 4000)

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.clear_layers()
    for kind, colour in COLOURS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[kind]).layer}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = {"sram": 5, "keep-out": 5, "outlined": 1}.get(kind, 0)
        node.width = 2 if kind == "outlined" else 0
        view.insert_layer(view.end_layers(), node)
    for layer, colour in ((100, 0xFFFFFF), (101, 0xFFFFFF)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(frame.to_dtype(layout.dbu))
    height = int(args.width * frame.height() / frame.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
