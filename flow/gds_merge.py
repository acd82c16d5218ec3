"""Streams the routed DEF with the layouts of the cells into one GDS file."""

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt names its LEF files relative to a folder of its own, and KLayout resolves them
    # from the DEF's folder. A LEF that is not found only costs the vias, with a warning, so
    # the files are given here by their full paths.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.def_file} has no cell {args.top}")

    # Cells as the DEF reader made them from their LEF abstracts are emptied and filled from
    # the GDS files. Vias and fill written into the DEF keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the design's own tree goes into the output.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"No layout for {cell.name}, which stays an empty cell")
        else:
            missing.append(cell.name)
    if missing:
        fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # Every via layer from V1 to V6 must carry shapes, or a LEF went unread.
    via_layers = dict(re.findall(r"'(V[1-6]) : (\d+/\d+)'", open(args.tech).read()))
    for via, number in sorted(via_layers.items()):
        layer, datatype = (int(part) for part in number.split("/"))
        index = merged.find_layer(layer, datatype)
        if index is None or merged_top.begin_shapes_rec(index).at_end():
            fail(f"no {via} shapes ({number}) in the merged layout")
    if len(via_layers) != 6:
        fail(f"{args.tech} maps {len(via_layers)} of the via layers V1 to V6")

    merged.write(args.out)
    print(f"Wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
