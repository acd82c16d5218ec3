"""Reads the hand-off LEF abstract back and holds it to the routed DEF and the floorplan."""

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

# Pin edges of the floorplan; west and east pins are on the horizontal pin layer, north pins on the vertical one
PIN_EDGES = [
    (r"fill_.*|vis_.*", "west"),
    (r"pred_.*", "east"),
    (r"cfg_.*|core_clk|core_rst_n|scan_.*", "north"),
]
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
FIRST_OPEN_LEVEL = 5


class Checker:
    def __init__(self):
        self.failures = []

    def require(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def contains(box, inner):
    return box[0] <= inner[0] and box[1] <= inner[1] and box[2] >= inner[2] and box[3] >= inner[3]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def covered_area(boxes, region):
    """Area of region covered by the union of boxes, by coordinate compression."""
    boxes = [(max(b[0], region[0]), max(b[1], region[1]), min(b[2], region[2]), min(b[3], region[3])) for b in boxes]
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def edge_of(box, die):
    x1, y1, x2, y2 = die
    edges = [name for name, touches in (("west", box[0] == x1), ("east", box[2] == x2),
                                        ("south", box[1] == y1), ("north", box[3] == y2)) if touches]
    return edges[0] if len(edges) == 1 else "+".join(edges) or "inside"


def expected_edge(name):
    for pattern, edge in PIN_EDGES:
        if re.fullmatch(pattern, name):
            return edge
    return None


def read_views(lef, def_file):
    """The abstract as a library cell beside the kit's, and the routed block, in one database.

    The tech and design objects are returned with the block, because the database goes when they are collected."""
    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for library_lef in os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split():
        tech.readLef(library_lef)
    tech.readLef(lef)
    master = tech.getDB().findMaster(os.environ["DESIGN_NAME"])
    if master is None:
        sys.exit(f"FAIL {lef} holds no macro {os.environ['DESIGN_NAME']}")
    design = Design(tech)
    design.readDef(def_file)
    return master, (tech, design), design.getBlock()


def pin_shapes(mterm):
    return sorted((box.getTechLayer().getName(), *corners(box)) for mpin in mterm.getMPins()
                  for box in mpin.getGeometry())


def def_pin_shapes(bterm):
    return sorted((box.getTechLayer().getName(), *corners(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes())


def check_outline(check, master, block):
    die = corners(block.getDieArea())
    check.require(master.getType() == "BLOCK", f"class {master.getType()}, not BLOCK")
    check.require((0, 0, master.getWidth(), master.getHeight()) == die,
                  f"size {master.getWidth()} x {master.getHeight()} against the die {die}")
    return die


def check_signal_pins(check, master, block, die, hole):
    horizontal, vertical = os.environ["IO_PLACER_H"], os.environ["IO_PLACER_V"]
    lef_pins = {mterm.getName(): mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"}
    def_pins = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"}
    for name in sorted(set(def_pins) - set(lef_pins)):
        check.require(False, f"pin {name} of the DEF is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        check.require(False, f"pin {name} is not in the DEF")
    edges = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        mterm, bterm = lef_pins[name], def_pins[name]
        check.require(mterm.getIoType() == bterm.getIoType(),
                      f"pin {name} is {mterm.getIoType()} against {bterm.getIoType()} in the DEF")
        shapes = pin_shapes(mterm)
        check.require(shapes == def_pin_shapes(bterm), f"pin {name} shapes {shapes} differ from the DEF's")
        edge = expected_edge(name)
        layer = horizontal if edge in ("west", "east") else vertical
        for layer_name, *box in shapes:
            actual = edge_of(box, die)
            edges[actual] = edges.get(actual, 0) + 1
            check.require(actual == edge and layer_name == layer,
                          f"pin {name} on {layer_name} at the {actual} edge, the floorplan puts it on {layer} at the {edge} edge")
            check.require(not overlaps(box, hole), f"pin {name} lies in the keep-out")
        check.require(bool(shapes), f"pin {name} has no shape")
    print(f"signal pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF; shapes by edge "
          + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))


def def_stripes(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        return []
    return [(box.getTechLayer().getName(), *corners(box)) for swire in net.getSWires() for box in swire.getWires()
            if not box.isVia() and box.getTechLayer().getName() in SUPPLY_LAYERS]


def is_strap(box, die):
    return box[2] - box[0] >= (die[2] - die[0]) / 2 or box[3] - box[1] >= (die[3] - die[1]) / 2


def check_supply_pins(check, master, block, die):
    for name, use in SUPPLY_USE.items():
        mterm = master.findMTerm(name)
        if not check.require(mterm is not None, f"no supply pin {name}"):
            continue
        check.require(mterm.getSigType() == use, f"pin {name} is {mterm.getSigType()}, not {use}")
        shapes = pin_shapes(mterm)
        stripes = def_stripes(block, name)
        layers = sorted({shape[0] for shape in shapes})
        check.require(layers == list(SUPPLY_LAYERS), f"pin {name} on {', '.join(layers)}, not on {' and '.join(SUPPLY_LAYERS)}")
        check.require(bool(stripes), f"the DEF has no {name} straps on {' or '.join(SUPPLY_LAYERS)}")
        strays = [shape for shape in shapes
                  if not any(stripe[0] == shape[0] and contains(stripe[1:], shape[1:]) for stripe in stripes)]
        check.require(not strays, f"{len(strays)} shapes of pin {name} lie on no {name} strap, first {strays[:1]}")
        bare = [stripe for stripe in stripes if is_strap(stripe[1:], die)
                and not any(shape[0] == stripe[0] and contains(shape[1:], stripe[1:]) for shape in shapes)]
        check.require(not bare, f"{len(bare)} {name} straps of the DEF are not pins, first {bare[:1]}")
        counts = {layer: sum(1 for stripe in stripes if stripe[0] == layer and is_strap(stripe[1:], die))
                  for layer in SUPPLY_LAYERS}
        print(f"{name}: {len(shapes)} pin shapes on {', '.join(layers)}, over "
              + " and ".join(f"{count} {layer} straps" for layer, count in counts.items())
              + f" ({len(stripes)} pieces of metal)")


def check_obstructions(check, master, die, hole, open_layers):
    by_layer = {}
    for box in master.getObstructions():
        by_layer.setdefault(box.getTechLayer(), []).append(corners(box))
    outline_area = (die[2] - die[0]) * (die[3] - die[1])
    hole_area = covered_area([hole], die)
    for layer in master.getDb().getTech().getLayers():
        if layer.getType() != "ROUTING" or layer.getName() == "Pad":
            continue
        boxes = by_layer.get(layer, [])
        covered = covered_area(boxes, die)
        if layer.getName() in open_layers:
            check.require(covered == outline_area - hole_area,
                          f"{layer.getName()} obstructions cover {covered / 1e6:.1f} um2 of the outline less the keep-out, "
                          f"{(outline_area - hole_area) / 1e6:.1f} um2")
        else:
            check.require(covered == outline_area, f"{layer.getName()} obstructions cover {covered / 1e6:.1f} um2 "
                          f"of the outline's {outline_area / 1e6:.1f} um2")
    for layer, boxes in by_layer.items():
        if layer.getRoutingLevel() >= FIRST_OPEN_LEVEL:
            continue
        blocked = [box for box in boxes if overlaps(box, hole)]
        check.require(not blocked, f"{layer.getName()} obstruction {blocked[:1]} covers the keep-out")
    print("obstructions: " + ", ".join(f"{layer.getName()} {len(boxes)}" for layer, boxes in by_layer.items()))


def check_keep_out_clear(check, block, hole, open_layers):
    """The layout itself holds nothing in the keep-out that the LEF leaves open."""
    cells = [inst.getName() for inst in block.getInsts() if overlaps(corners(inst.getBBox()), hole)]
    check.require(not cells, f"{len(cells)} instances in the keep-out, first {cells[:3]}")

    def low(layer):
        return layer is not None and layer.getName() in open_layers

    shapes = []
    scanned = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = [box.getTechVia().getBottomLayer()] if box.isVia() and box.getTechVia() else [box.getTechLayer()]
                if any(low(layer) for layer in layers) and overlaps(corners(box), hole):
                    shapes.append(net.getName())
        wire = net.getWire()
        if wire is None:
            continue
        paths, path, piece = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                scanned += 1
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layer = via.getBottomLayer() if via else None
                else:
                    layer = shape.getTechLayer()
                if low(layer) and overlaps((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), hole):
                    shapes.append(net.getName())
    check.require(not shapes, f"{len(shapes)} wires or vias below M5 in the keep-out, on nets {sorted(set(shapes))[:3]}")
    check.require(scanned > 0, "the DEF has no routed wires to look at")
    print(f"keep-out in the layout: {len(cells)} instances, {len(shapes)} of {scanned} routed shapes "
          f"on {', '.join(sorted(open_layers))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    dbu = 1000
    hole = tuple(int(round(float(word) * dbu)) for word in os.environ["KEEP_OUT_AREA"].split())
    open_layers = set(os.environ["KEEP_OUT_LAYERS"].split())
    master, session, block = read_views(arguments.lef, arguments.def_file)

    check = Checker()
    die = check_outline(check, master, block)
    check_signal_pins(check, master, block, die, hole)
    check_supply_pins(check, master, block, die)
    check_obstructions(check, master, die, hole, open_layers)
    check_keep_out_clear(check, block, hole, open_layers)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"abstract check {'failed' if check.failures else 'passed'}: {arguments.lef}")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
