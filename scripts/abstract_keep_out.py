"""Opens the keep-out in the obstructions of a LEF abstract, on the layers that it clears."""

import argparse
import re
import sys

DBU = 1000


def to_dbu(text):
    return int(round(float(text) * DBU))


def to_text(value):
    return f"{value / DBU:g}"


def subtract(box, hole):
    """Parts of box (x1, y1, x2, y2) outside hole, as at most four boxes."""
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [box]
    pieces = [
        (x1, y1, x2, max(y1, hy1)),
        (x1, min(y2, hy2), x2, y2),
        (x1, max(y1, hy1), max(x1, hx1), min(y2, hy2)),
        (min(x2, hx2), max(y1, hy1), x2, min(y2, hy2)),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def clip(box, outline):
    x1, y1, x2, y2 = box
    return (max(x1, outline[0]), max(y1, outline[1]), min(x2, outline[2]), min(y2, outline[3]))


def open_keep_out(lines, hole, layers):
    """The lines with the hole cut from every OBS rectangle on the given layers.

    The implant layers that the writer lists ahead of the first metal are cut as well,
    since the block has no cells in the keep-out. On these layers the obstructions are
    also clipped to the outline: the writer draws every layer to the extent of the
    supply straps, which overhang the south edge and would close the keep-out there."""
    result = []
    outline = None
    in_obs = False
    cutting = False
    seen_metal = False
    cut_count = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) == 5:
            outline = (0, 0, to_dbu(words[1]), to_dbu(words[3]))
        if words[:1] == ["OBS"]:
            if outline is None:
                sys.exit("ERROR: the abstract gives no SIZE ahead of its obstructions")
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            name = words[1]
            seen_metal = seen_metal or bool(re.fullmatch(r"M\d+", name))
            cutting = name in layers or not seen_metal
        elif in_obs and cutting and words[:1] == ["RECT"]:
            if len(words) != 6 or words[5] != ";":
                sys.exit(f"ERROR: cannot read the obstruction '{line.strip()}'")
            indent = line[:len(line) - len(line.lstrip())]
            box = clip(tuple(to_dbu(word) for word in words[1:5]), outline)
            for piece in subtract(box, hole):
                result.append(f"{indent}RECT  {' '.join(to_text(value) for value in piece)} ;\n")
            cut_count += 1
            continue
        result.append(line)
    return result, cut_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--keep-out", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--layers", nargs="+", required=True)
    arguments = parser.parse_args()

    # The writer's comment header names its own version, which must not change the block's
    # abstract (lef/aquifer_dgr.lef is compared byte for byte with the built one).
    with open(arguments.lef_in) as lef:
        lines = [line for line in lef if not line.startswith("#")]
    hole = tuple(int(round(value * DBU)) for value in arguments.keep_out)
    lines, cut_count = open_keep_out(lines, hole, set(arguments.layers))
    if not cut_count:
        sys.exit(f"ERROR: {arguments.lef_in} has no obstruction on {' '.join(arguments.layers)} to open")
    with open(arguments.lef_out, "w") as lef:
        lef.writelines(lines)
    print(f"keep-out {' '.join(to_text(value) for value in hole)} um opened in {cut_count} obstructions")


if __name__ == "__main__":
    main()
