"""Reading and writing the layout as DEF in OpenROAD's Python, for the floorplan steps."""

import os
import sys
from bisect import bisect_left

import odb
from openroad import Design, Tech


def setting(name):
    return os.environ[name]


def setting_numbers(name):
    return [float(word) for word in os.environ[name].split()]


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


class Layout:
    def __init__(self, def_file):
        self.tech = Tech()
        self.tech.readLef(setting("TECH_LEF"))
        for lef in setting("SC_LEF").split() + setting("ADDITIONAL_LEFS").split():
            self.tech.readLef(lef)
        self.design = Design(self.tech)
        self.design.readDef(def_file)
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        core = self.block.getCoreArea()
        self.core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
        die = self.block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())

    def to_dbu(self, microns):
        return int(round(microns * self.dbu))

    def to_um(self, value):
        return value / self.dbu

    def layer(self, name):
        layer = self.block.getTech().findLayer(name)
        if layer is None:
            fail(f"no layer {name}")
        return layer

    def tracks(self, layer_name):
        """Positions of the layer's tracks across its preferred direction."""
        layer = self.layer(layer_name)
        grid = self.block.findTrackGrid(layer)
        if grid is None:
            fail(f"no tracks on {layer_name}")
        if layer.getDirection() == "HORIZONTAL":
            return sorted(grid.getGridY())
        return sorted(grid.getGridX())

    def write(self, def_file):
        self.design.writeDef(def_file)


def snap(value, positions, direction):
    """Nearest position to value: 'up', 'down' or 'near'."""
    index = bisect_left(positions, value)
    below = positions[index - 1] if index > 0 else None
    above = positions[index] if index < len(positions) else None
    if above is not None and above == value:
        return value
    if direction == "up" and above is not None:
        return above
    if direction == "down" and below is not None:
        return below
    candidates = [p for p in (below, above) if p is not None]
    return min(candidates, key=lambda p: abs(p - value))


def natural_key(name):
    """Sort key that orders bus bits and numbered instances by number."""
    key = []
    number = ""
    text = ""
    for character in name:
        if character.isdigit():
            if text:
                key.append((1, text))
                text = ""
            number += character
        else:
            if number:
                key.append((0, int(number)))
                number = ""
            text += character
    if number:
        key.append((0, int(number)))
    if text:
        key.append((1, text))
    return key

