"""Places the 15 SRAMs of aquifer_dgr from the core's outline, finding them by master and instance path."""

import re
import sys

import odb

from layout_db import Layout, fail, natural_key, setting, setting_numbers, snap

# Role, master, instance path pattern and count; the first role that fits takes the macro.
ROLES = [
    ("kernel table", "fakeram_256x128", r"kernel", 2),
    ("grid bank", "fakeram_256x128", r"bank|grid", 8),
    ("batch buffer", "fakeram_256x64", r"batch", 2),
    ("accumulation buffer", "fakeram_256x64", r"acc", 2),
    ("facet table", "fakeram7_64x256", r"facet|sched", 1),
]


def find_macros(block):
    found = {role: [] for role, *_ in ROLES}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for role, master_name, pattern, _ in ROLES:
            if master.getName() == master_name and re.search(pattern, inst.getName(), re.IGNORECASE):
                found[role].append(inst)
                break
        else:
            fail(f"macro {inst.getName()} ({master.getName()}) has no place in the floorplan")
    for role, _, _, count in ROLES:
        if len(found[role]) != count:
            fail(f"expected {count} {role} macros, found {len(found[role])}")
        found[role].sort(key=lambda inst: natural_key(inst.getName()))
    return found


def bank_index(name):
    """Bank number 0 to 7 from the path, as bank N, or group G with bank N of 0 to 3."""
    bank = re.findall(r"bank\D{0,3}(\d+)", name, re.IGNORECASE)
    group = re.findall(r"group\D{0,3}(\d+)", name, re.IGNORECASE)
    if not bank:
        fail(f"grid bank {name} carries no bank number")
    index = int(bank[-1])
    if group and index < 4:
        index += 4 * int(group[-1])
    return index


class Placer:
    def __init__(self, layout):
        self.layout = layout
        self.rows_y = layout.tracks("M4")
        self.columns_x = layout.tracks("M5")
        self.placed = []

    def pin_offset(self, master):
        """Centre of the master's first signal pin on M4, from its lower left corner."""
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer().getName() == "M4":
                        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        fail(f"{master.getName()} has no signal pin on M4")

    def place(self, inst, x, y, orient, x_direction="near", y_direction="near"):
        """Lower left corner at (x, y) in dbu, moved so that the pins sit on M4 and M5 tracks."""
        master = inst.getMaster()
        pin_x, pin_y = self.pin_offset(master)
        if orient == "MY":
            pin_x = master.getWidth() - pin_x
        x = snap(x + pin_x, self.columns_x, x_direction) - pin_x
        y = snap(y + pin_y, self.rows_y, y_direction) - pin_y
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        self.placed.append(inst)
        return x, y

    def place_pair(self, pair, x, y, x_direction="near", y_direction="near"):
        """Left macro mirrored and right macro as drawn, so both pin edges face the channel."""
        left, right = pair
        channel = self.layout.to_dbu(float(setting("MACRO_CHANNEL")))
        width = left.getMaster().getWidth()
        left_x, left_y = self.place(left, x, y, "MY", x_direction, y_direction)
        self.place(right, left_x + width + channel, left_y, "R0", "near", y_direction)
        box_left = left.getBBox()
        box_right = right.getBBox()
        odb.dbBlockage_create(self.layout.block, box_left.xMax(), box_left.yMin(), box_right.xMin(), box_left.yMax())

    def check_overlaps(self):
        boxes = [(inst.getName(), inst.getBBox()) for inst in self.placed]
        core_x1, core_y1, core_x2, core_y2 = self.layout.core
        for index, (name, box) in enumerate(boxes):
            if box.xMin() < core_x1 or box.yMin() < core_y1 or box.xMax() > core_x2 or box.yMax() > core_y2:
                fail(f"{name} leaves the core")
            for other, other_box in boxes[index + 1:]:
                if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() \
                        and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                    fail(f"{name} overlaps {other}")


def main(def_in, def_out):
    layout = Layout(def_in)
    macros = find_macros(layout.block)
    placer = Placer(layout)
    core_x1, core_y1, core_x2, core_y2 = layout.core
    channel = layout.to_dbu(float(setting("MACRO_CHANNEL")))
    gap = layout.to_dbu(float(setting("MACRO_PAIR_GAP")))
    keep_out = [layout.to_dbu(value) for value in setting_numbers("KEEP_OUT_AREA")]

    # Bank row along the south edge, east of the keep-out
    banks = sorted(macros["grid bank"], key=lambda inst: bank_index(inst.getName()))
    if [bank_index(inst.getName()) for inst in banks] != list(range(8)):
        fail("grid banks are not numbered 0 to 7")
    bank_width = banks[0].getMaster().getWidth()
    pair_width = 2 * bank_width + channel
    x = keep_out[2] + layout.to_dbu(float(setting("MACRO_KEEP_OUT_GAP")))
    seam = None
    for pair in range(4):
        placer.place_pair(banks[2 * pair:2 * pair + 2], x, core_y1, "up", "up")
        x = banks[2 * pair + 1].getBBox().xMax() + gap
        if pair == 1:
            seam = x - gap // 2
    if banks[-1].getBBox().xMax() > core_x2:
        fail("the bank row does not fit east of the keep-out")

    # Kernel tables over the seam between the lanes, flush north
    kernel = macros["kernel table"]
    kernel_height = kernel[0].getMaster().getHeight()
    placer.place_pair(kernel, seam - pair_width // 2, core_y2 - kernel_height, "near", "down")

    # Batch buffer in the northwest corner, accumulation buffer in the northeast corner
    batch = macros["batch buffer"]
    buffer_width = batch[0].getMaster().getWidth()
    buffer_height = batch[0].getMaster().getHeight()
    placer.place_pair(batch, core_x1, core_y2 - buffer_height, "up", "down")
    accumulation = macros["accumulation buffer"]
    placer.place_pair(accumulation, core_x2 - 2 * buffer_width - channel, core_y2 - buffer_height, "down", "down")

    # Facet table flush north, midway between the batch buffer and the kernel tables
    facet = macros["facet table"][0]
    facet_master = facet.getMaster()
    west = batch[1].getBBox().xMax()
    east = kernel[0].getBBox().xMin()
    placer.place(facet, (west + east - facet_master.getWidth()) // 2, core_y2 - facet_master.getHeight(),
                 "R0", "near", "down")

    placer.check_overlaps()
    for inst in placer.placed:
        box = inst.getBBox()
        print(f"{inst.getName():50s} {inst.getMaster().getName():16s} {inst.getOrient():3s} "
              f"x {layout.to_um(box.xMin()):8.3f} to {layout.to_um(box.xMax()):8.3f}  "
              f"y {layout.to_um(box.yMin()):8.3f} to {layout.to_um(box.yMax()):8.3f}")
    layout.write(def_out)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
