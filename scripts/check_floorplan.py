"""Holds a placed layout of aquifer_dgr and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

from openroad import Design, Tech

# Targets of the design plan
UTILIZATION_PERCENT = 62.0
UTILIZATION_TOLERANCE = 3.0
ASPECT_RATIO = 4.0 / 3.0
KEEP_OUT = (0.0, 0.0, 40.0, 40.0)
KEEP_OUT_LAYERS = ("M1", "M2", "M3", "M4")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_PIN_LAYERS = ("M8", "M9")
RAIL_LAYERS = ("M1", "M2")
STACK_PAD_LENGTH = 2.0
SCAN_CHAINS = 18
SCAN_CHAIN_LIMIT = 1100

# Pin spans in um on a core 197 um high, scaled with the height
NOMINAL_HEIGHT = 197.0
PIN_RULES = [
    (r"fill_.*", "west", (45.0, 110.0)),
    (r"vis_.*", "west", (110.0, 150.0)),
    (r"pred_.*", "east", (100.0, 160.0)),
    (r"cfg_.*|core_clk|core_rst_n|scan_.*", "north", None),
]
PIN_TOLERANCE = 1.0

MACRO_ROLES = [
    ("kernel table", "fakeram_256x128", r"kernel", 2),
    ("grid bank", "fakeram_256x128", r"bank|grid", 8),
    ("batch buffer", "fakeram_256x64", r"batch", 2),
    ("accumulation buffer", "fakeram_256x64", r"acc", 2),
    ("facet table", "fakeram7_64x256", r"facet|sched", 1),
]
FLUSH_TOLERANCE = 0.1
SEAM_TOLERANCE = 3.0

BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Checker:
    def __init__(self):
        self.failures = []
        self.passed = []

    def require(self, name, condition, detail=""):
        if condition:
            self.passed.append(name)
        else:
            self.failures.append(f"{name}: {detail}" if detail else name)
        return condition


def read_settings(path):
    """NAME = value lines of a make include; values that use make functions are left out."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def check_settings(check, settings):
    def value(name):
        if name not in settings:
            check.require(f"settings {name}", False, "not set")
            return None
        return settings[name]

    low, high = value("MIN_ROUTING_LAYER"), value("MAX_ROUTING_LAYER")
    if low and high:
        check.require("signal layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
                      and layer_index(low) <= layer_index(high), f"{low} to {high}, not within M1 to M7")
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        layer = value(name)
        if layer:
            check.require(f"pin layer {name}", layer in SIGNAL_LAYERS, f"{layer} is no signal layer")
    area = value("KEEP_OUT_AREA")
    if area:
        check.require("keep-out setting", tuple(float(word) for word in area.split()) == KEEP_OUT, area)
    layers = value("KEEP_OUT_LAYERS")
    if layers:
        check.require("keep-out layers setting", set(KEEP_OUT_LAYERS) <= set(layers.split()), layers)
    width, height = value("CORE_WIDTH"), value("CORE_HEIGHT")
    if width and height:
        ratio = float(width) / float(height)
        check.require("outline setting 4:3", abs(ratio / ASPECT_RATIO - 1) < 0.02, f"{width} x {height}")
    target = value("CORE_UTILIZATION_TARGET")
    if target:
        check.require("utilization setting", float(target) == UTILIZATION_PERCENT, f"{target}%")
    chains = value("SCAN_CHAINS")
    if chains:
        check.require("scan chain setting", int(chains) == SCAN_CHAINS, chains)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


class Layout:
    def __init__(self, def_file, lefs):
        self.tech = Tech()
        for lef in lefs:
            self.tech.readLef(lef)
        self.design = Design(self.tech)
        self.design.readDef(def_file)
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        # The core fills the die, and DEF keeps no core area of its own.
        die = self.block.getDieArea()
        self.die = tuple(self.um(value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
        self.core = self.die

    def um(self, value):
        return value / self.dbu

    def box(self, rect):
        return (self.um(rect.xMin()), self.um(rect.yMin()), self.um(rect.xMax()), self.um(rect.yMax()))


def keep_out_box(layout):
    x1, y1 = layout.core[0], layout.core[1]
    return (x1 + KEEP_OUT[0], y1 + KEEP_OUT[1], x1 + KEEP_OUT[2], y1 + KEEP_OUT[3])


def check_outline(check, layout):
    x1, y1, x2, y2 = layout.core
    ratio = (x2 - x1) / (y2 - y1)
    check.require("outline 4:3", abs(ratio / ASPECT_RATIO - 1) < 0.02, f"{x2 - x1:.2f} x {y2 - y1:.2f} um")

    cell_area = macro_area = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area = layout.um(master.getWidth()) * layout.um(master.getHeight())
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    keep = keep_out_box(layout)
    free = (x2 - x1) * (y2 - y1) - (keep[2] - keep[0]) * (keep[3] - keep[1])
    utilization = 100.0 * (cell_area + macro_area) / free
    print(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core less keep-out {free:.0f} um2)")
    check.require("utilization", abs(utilization - UTILIZATION_PERCENT) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}%, target {UTILIZATION_PERCENT:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")


def check_keep_out(check, layout):
    keep = keep_out_box(layout)
    inside = [inst.getName() for inst in layout.block.getInsts()
              if inst.isPlaced() and overlaps(layout.box(inst.getBBox()), keep)]
    check.require("keep-out holds no instance", not inside, " ".join(inside[:5]))
    rows = [row.getName() for row in layout.block.getRows() if overlaps(layout.box(row.getBBox()), keep)]
    check.require("keep-out holds no row", not rows, " ".join(rows[:5]))
    # Supply straps on M8 and M9 may cross the keep-out, which is blocked up to M4 only.
    pins = [bterm.getName() for bterm in layout.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for bpin in bterm.getBPins() for box in bpin.getBoxes() if overlaps(layout.box(box), keep)]
    check.require("keep-out holds no signal pin", not pins, " ".join(pins[:5]))

    placement = [layout.box(blockage.getBBox()) for blockage in layout.block.getBlockages()
                 if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    check.require("keep-out placement blockage", any(covers(box, keep) for box in placement))
    for layer in KEEP_OUT_LAYERS:
        obstructions = [layout.box(obstruction.getBBox()) for obstruction in layout.block.getObstructions()
                        if obstruction.getBBox().getTechLayer().getName() == layer]
        check.require(f"keep-out routing blockage on {layer}", any(covers(box, keep) for box in obstructions))

    wires = []
    for net in layout.block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia() and sbox.getTechLayer().getName() in KEEP_OUT_LAYERS \
                        and overlaps(layout.box(sbox), keep):
                    wires.append(net.getName())
    check.require("keep-out holds no supply wire below M5", not wires, " ".join(sorted(set(wires))[:5]))


def pin_edge(layout, box):
    x1, y1, x2, y2 = layout.die
    edges = []
    if box[0] <= x1:
        edges.append("west")
    if box[2] >= x2:
        edges.append("east")
    if box[1] <= y1:
        edges.append("south")
    if box[3] >= y2:
        edges.append("north")
    return edges


def check_pins(check, layout):
    height = layout.die[3] - layout.die[1]
    scale = height / NOMINAL_HEIGHT
    wrong = []
    unplaced = []
    off_layer = []
    for bterm in layout.block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        rule = next(((side, span) for pattern, side, span in PIN_RULES if re.fullmatch(pattern, name)), None)
        for box in boxes:
            if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                off_layer.append(name)
            shape = layout.box(box)
            edges = pin_edge(layout, shape)
            if rule is None:
                wrong.append(f"{name} has no rule")
                continue
            side, span = rule
            if side not in edges:
                wrong.append(f"{name} on {'/'.join(edges) or 'no edge'}, not {side}")
                continue
            if span is not None:
                centre = (shape[1] + shape[3]) / 2 - layout.die[1]
                low, high = span[0] * scale - PIN_TOLERANCE, span[1] * scale + PIN_TOLERANCE
                if not low <= centre <= high:
                    wrong.append(f"{name} at y {centre:.1f}, outside {low:.1f} to {high:.1f}")
    check.require("every port has a pin", not unplaced, " ".join(unplaced[:5]))
    check.require("pins on their edges", not wrong, "; ".join(wrong[:5]))
    check.require("pins on signal layers", not off_layer, " ".join(off_layer[:5]))


def bank_index(name):
    bank = re.findall(r"bank\D{0,3}(\d+)", name, re.IGNORECASE)
    group = re.findall(r"group\D{0,3}(\d+)", name, re.IGNORECASE)
    if not bank:
        return None
    index = int(bank[-1])
    if group and index < 4:
        index += 4 * int(group[-1])
    return index


def check_pair(check, layout, role, pair):
    """Left macro mirrored (MY), right one as drawn (R0): both pin edges face the channel between them."""
    left, right = sorted(pair, key=lambda inst: inst.getBBox().xMin())
    check.require(f"{role} pair orientation", left.getOrient() == "MY" and right.getOrient() == "R0",
                  f"{left.getName()} {left.getOrient()}, {right.getName()} {right.getOrient()}")
    check.require(f"{role} pair side by side", left.getBBox().xMax() < right.getBBox().xMin()
                  and left.getBBox().yMin() == right.getBBox().yMin())
    return left, right


def check_macros(check, layout):
    found = {role: [] for role, *_ in MACRO_ROLES}
    for inst in layout.block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        role = next((role for role, master, pattern, _ in MACRO_ROLES
                     if inst.getMaster().getName() == master and re.search(pattern, inst.getName(), re.I)), None)
        if not check.require("macro has a role", role is not None, inst.getName()):
            continue
        found[role].append(inst)
        check.require("macro placed and fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                      f"{inst.getName()} {inst.getPlacementStatus()}")
    for role, _, _, count in MACRO_ROLES:
        if not check.require(f"{role} count", len(found[role]) == count, f"{len(found[role])}, not {count}"):
            return

    x1, y1, x2, y2 = layout.core
    keep = keep_out_box(layout)

    def flush(inst, side):
        box = layout.box(inst.getBBox())
        edge = {"south": box[1] - y1, "north": y2 - box[3], "west": box[0] - x1, "east": x2 - box[2]}[side]
        return 0 <= edge <= FLUSH_TOLERANCE

    banks = found["grid bank"]
    indexes = [bank_index(inst.getName()) for inst in banks]
    if check.require("grid bank numbers", sorted(i for i in indexes if i is not None) == list(range(8)),
                     str(indexes)):
        banks = sorted(banks, key=lambda inst: bank_index(inst.getName()))
        check.require("bank row flush south", all(flush(inst, "south") for inst in banks))
        check.require("bank row east of the keep-out",
                      all(layout.box(inst.getBBox())[0] >= keep[2] for inst in banks))
        lefts = [layout.box(inst.getBBox())[0] for inst in banks]
        check.require("banks 0 to 7 run west to east", lefts == sorted(lefts))
        for pair in range(4):
            check_pair(check, layout, "grid bank", banks[2 * pair:2 * pair + 2])
        seam = (layout.box(banks[3].getBBox())[2] + layout.box(banks[4].getBBox())[0]) / 2

        kernel = found["kernel table"]
        check.require("kernel tables flush north", all(flush(inst, "north") for inst in kernel))
        left, right = check_pair(check, layout, "kernel table", kernel)
        channel = (layout.box(left.getBBox())[2] + layout.box(right.getBBox())[0]) / 2
        check.require("kernel tables over the seam", abs(channel - seam) <= SEAM_TOLERANCE,
                      f"channel at x {channel:.1f}, seam at {seam:.1f}")

        facet = found["facet table"][0]
        batch = found["batch buffer"]
        check.require("facet table flush north", flush(facet, "north"))
        check.require("facet table west of the kernel tables, east of the batch buffer",
                      layout.box(batch[0].getBBox())[2] <= layout.box(facet.getBBox())[0]
                      and layout.box(batch[1].getBBox())[2] <= layout.box(facet.getBBox())[0]
                      and layout.box(facet.getBBox())[2] <= layout.box(left.getBBox())[0])

    batch = found["batch buffer"]
    batch_left, _ = check_pair(check, layout, "batch buffer", batch)
    check.require("batch buffer in the northwest corner",
                  all(flush(inst, "north") for inst in batch) and flush(batch_left, "west"))
    accumulation = found["accumulation buffer"]
    _, accumulation_right = check_pair(check, layout, "accumulation buffer", accumulation)
    check.require("accumulation buffer in the northeast corner",
                  all(flush(inst, "north") for inst in accumulation) and flush(accumulation_right, "east"))


def check_supply(check, layout):
    macros = [layout.box(inst.getBBox()) for inst in layout.block.getInsts() if inst.getMaster().isBlock()]
    for net_name in ("VDD", "VSS"):
        bterm = layout.block.findBTerm(net_name)
        if not check.require(f"{net_name} port", bterm is not None):
            continue
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        check.require(f"{net_name} pins on M8 and M9", layers == set(SUPPLY_PIN_LAYERS), " ".join(sorted(layers)))
        net = layout.block.findNet(net_name)
        straps = set()
        stray = []
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                layer = sbox.getTechLayer().getName()
                straps.add(layer)
                if layer in RAIL_LAYERS or layer in SUPPLY_PIN_LAYERS:
                    continue
                box = layout.box(sbox)
                if max(box[2] - box[0], box[3] - box[1]) <= STACK_PAD_LENGTH:
                    continue
                if not any(covers(macro, box) for macro in macros):
                    stray.append(f"{layer} at {box[0]:.1f},{box[1]:.1f}")
        check.require(f"{net_name} straps on M8 and M9", set(SUPPLY_PIN_LAYERS) <= straps, " ".join(sorted(straps)))
        check.require(f"{net_name} has no strap between M3 and M7 outside the SRAMs", not stray,
                      "; ".join(stray[:5]))


def check_signal_routing(check, layout):
    high = []
    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer_name in {box.getTechLayer().getName() for box in wire.getGeometry() if box.getTechLayer()}:
            if layer_name not in SIGNAL_LAYERS:
                high.append(f"{net.getName()} on {layer_name}")
    check.require("signal wires on M1 to M7", not high, "; ".join(high[:5]))


def fed_from_port(net, port_name, inversions=0, depth=0):
    """True if the net carries the port's value, through buffers and an even number of inverters."""
    if net is None or depth > 40:
        return False
    if any(bterm.getName() == port_name for bterm in net.getBTerms()):
        return inversions % 2 == 0
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            master = iterm.getInst().getMaster().getName()
            if not master.startswith(BUFFERS + INVERTERS):
                return False
            inputs = [other for other in iterm.getInst().getITerms() if other.isInputSignal()]
            return len(inputs) == 1 and fed_from_port(inputs[0].getNet(), port_name,
                                                      inversions + master.startswith(INVERTERS), depth + 1)
    return False


def check_scan(check, layout):
    plain = []
    loose_enable = []
    flops = {}
    for inst in layout.block.getInsts():
        master = inst.getMaster().getName()
        if PLAIN_FLOP.match(master):
            plain.append(inst.getName())
        elif SCAN_FLOP.match(master):
            flops[inst.getName()] = inst
            if not fed_from_port(inst.findITerm("SE").getNet(), "scan_en"):
                loose_enable.append(inst.getName())
    check.require("every flop is a scan flop", not plain, f"{len(plain)} plain, such as {' '.join(plain[:3])}")
    check.require("scan enables come from scan_en", not loose_enable,
                  f"{len(loose_enable)}, such as {' '.join(loose_enable[:3])}")
    return flops


def next_in_chain(net, flops, depth=0):
    """The flop whose SI this net reaches, or the scan output port, through buffers and inverters."""
    if net is None or depth > 12:
        return None, None
    for bterm in net.getBTerms():
        if re.fullmatch(r"scan_out\\?\[\d+\\?\]", bterm.getName()):
            return None, bterm
    for iterm in net.getITerms():
        if iterm.getInst().getName() in flops and iterm.getMTerm().getName() == "SI":
            return iterm.getInst(), None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(BUFFERS + INVERTERS):
            outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
            found = next_in_chain(outputs[0].getNet(), flops, depth + 1) if outputs else (None, None)
            if found != (None, None):
                return found
    return None, None


def follow_chain(net, flops):
    chain = []
    while len(chain) <= len(flops):
        flop, port = next_in_chain(net, flops)
        if flop is None:
            return chain, port
        chain.append(flop)
        net = flop.findITerm("QN").getNet()
    return chain, None


def clock_root(net, depth=0):
    """The port that clocks a net, back through buffers, inverters and clock gates."""
    if net is None or depth > 40:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith(BUFFERS + INVERTERS):
                inputs = [other for other in inst.getITerms() if other.isInputSignal()]
                return clock_root(inputs[0].getNet(), depth + 1) if len(inputs) == 1 else None
            if master.startswith("ICG"):
                return clock_root(inst.findITerm("CLK").getNet(), depth + 1)
    return None


def check_chains(check, layout, flops):
    """The chain count, their lengths, and every flop on a chain."""
    on_chain = set()
    lengths = []
    open_ends = []
    mixed = []
    for index in range(SCAN_CHAINS):
        port = layout.block.findBTerm(f"scan_in[{index}]") or layout.block.findBTerm(f"scan_in\\[{index}\\]")
        if port is None or port.getNet() is None:
            open_ends.append(f"scan_in[{index}]")
            continue
        chain, end = follow_chain(port.getNet(), flops)
        roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in chain}
        if len(roots) != 1 or None in roots:
            mixed.append(f"chain {index} on {' '.join(sorted(str(root) for root in roots))}")
        lengths.append(len(chain))
        on_chain.update(inst.getName() for inst in chain)
        if end is None:
            open_ends.append(f"chain {index} does not end at a scan output")
    check.require("scan chain count", len(lengths) == SCAN_CHAINS and not open_ends, "; ".join(open_ends[:4]))
    check.require("scan chain lengths", lengths and max(lengths) <= SCAN_CHAIN_LIMIT,
                  f"longest {max(lengths) if lengths else 0}")
    check.require("each chain on one clock", not mixed, "; ".join(mixed[:4]))
    check.require("every flop on a chain", len(on_chain) == len(flops),
                  f"{len(flops) - len(on_chain)} of {len(flops)} off the chains")
    print(f"scan chains: {len(lengths)}, lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")


def main():
    parser = argparse.ArgumentParser(
        description="Run in OpenROAD's Python. LEF files come from --lef, or else from TECH_LEF, SC_LEF and "
                    "ADDITIONAL_LEFS in the environment. Exit status 0 means every check passed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    lefs = args.lef or [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()

    check = Checker()
    check_settings(check, read_settings(args.settings))
    layout = Layout(args.def_file, lefs)
    check_outline(check, layout)
    check_keep_out(check, layout)
    check_pins(check, layout)
    check_macros(check, layout)
    check_supply(check, layout)
    check_signal_routing(check, layout)
    flops = check_scan(check, layout)
    check_chains(check, layout, flops)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{len(check.passed)} checks passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
