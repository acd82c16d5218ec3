#!/usr/bin/env python3
"""Takes repeated register inputs off AND-OR and OR-AND gates where a register is over its fanout limit.

Synthesis maps some two-input terms onto AO32, OA33 and similar cells with one net on two
inputs of one term. On a broadcast register that costs a load, so a gate that reads an
over-limit register twice in one term is swapped for the cell with that term one input
shorter (AO32 with A2 = A3 becomes AO22). The term's function is unchanged, since x & x = x
and x | x = x.
"""

import argparse
import re
import shutil
import sys

from design_metrics import lef_files
from fanout import FANOUT_LIMIT, RESET_SYNCHRONIZERS, LoadCounter
from netlist import BUFFER, INVERTER, REGISTER, Library, Netlist, NetlistError, plain

COMPLEX_GATE = re.compile(r"^(AO|OA)(\d+)(x\w+)$")
STATEMENT_START = r"(?m)^(\s*)(\S+)(\s+){name}(\s*\()"
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def register_nets(netlist, library, instance):
    """Output nets of a register and the nets behind its buffers and inverters."""
    found = []
    pending = [netlist.resolve(net) for pin, nets in instance.pins.items()
               if library.direction(instance.cell, pin) == "OUTPUT" for net in nets]
    loads = loads_by_net(netlist)
    while pending:
        net = pending.pop()
        found.append(net)
        for load, pin in loads.get(net, []):
            if load == "port" or library.direction(load.cell, pin) != "INPUT":
                continue
            if BUFFER.match(load.cell) or INVERTER.match(load.cell):
                pending += [netlist.resolve(out) for out_pin, nets in load.pins.items()
                            if library.direction(load.cell, out_pin) == "OUTPUT" for out in nets]
    return found


_loads = {}


def loads_by_net(netlist):
    if not _loads:
        for instance in netlist.instances:
            for pin, nets in instance.pins.items():
                for net in nets:
                    _loads.setdefault(netlist.resolve(net), []).append((instance, pin))
    return _loads


def shorter_cell(cell, pins, net, library):
    """The cell and pin map that read net once per term, or None where the kit has no such cell."""
    match = COMPLEX_GATE.match(cell)
    if not match:
        return None
    family, sizes, rest = match.group(1), [int(digit) for digit in match.group(2)], match.group(3)
    terms = []
    for index, size in enumerate(sizes):
        letter = "ABCDEFG"[index]
        inputs = []
        for position in range(1, size + 1):
            name = f"{letter}{position}"
            if name not in pins:
                return None
            if pins[name] == net and net in inputs:
                continue
            inputs.append(pins[name])
        terms.append(inputs)
    if sum(len(term) for term in terms) == sum(sizes):
        return None
    terms.sort(key=len, reverse=True)
    new_sizes = [len(term) for term in terms]
    new_cell = family + "".join(str(size) for size in new_sizes) + rest
    if new_cell not in library.cells:
        return None
    new_pins = {"Y": pins["Y"]}
    for index, term in enumerate(terms):
        for position, term_net in enumerate(term, 1):
            new_pins[f"{'ABCDEFG'[index]}{position}"] = term_net
    return new_cell, new_pins


def rewrite(text, name, new_cell, new_pins, escaped):
    """Replaces one instance statement of the netlist text."""
    pattern = re.compile(STATEMENT_START.format(name=re.escape(escaped)))
    match = pattern.search(text)
    if not match:
        raise NetlistError(f"instance {name} not found in the text")
    end = text.index(");", match.end())
    # An escaped name ends at white space.
    pins = ", ".join(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
                     for pin, net in new_pins.items())
    statement = f"{match.group(1)}{new_cell}{match.group(3)}{escaped}{match.group(4)}{pins});"
    return text[:match.start()] + statement + text[end + 2:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="rewritten in place")
    parser.add_argument("--copy", action="append", default=[], help="also written to this path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=int, default=FANOUT_LIMIT)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        library = Library(lef_files(args.lef))
        counter = LoadCounter(netlist, library)
        with open(args.netlist) as handle:
            text = handle.read()
        names = {}
        for match in re.finditer(r"(?m)^\s*\S+\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text):
            names[match.group(1).lstrip("\\")] = match.group(1)

        changed = []
        for instance in netlist.instances:
            if not REGISTER.match(instance.cell) or RESET_SYNCHRONIZERS.match(instance.name):
                continue
            outputs = [netlist.resolve(net) for pin, nets in instance.pins.items()
                       if library.direction(instance.cell, pin) == "OUTPUT" for net in nets]
            if sum(counter.count(net)[0] for net in outputs) <= args.limit:
                continue
            for net in register_nets(netlist, library, instance):
                for load, pin in list(loads_by_net(netlist).get(net, [])):
                    if load == "port" or library.direction(load.cell, pin) != "INPUT":
                        continue
                    if load.name in (item[1] for item in changed):
                        continue
                    pins = {pin_name: netlist.resolve(nets[0]) for pin_name, nets in load.pins.items() if nets}
                    shorter = shorter_cell(load.cell, pins, net, library)
                    if shorter is None:
                        continue
                    new_cell, new_pins = shorter
                    statement_pins = dict(PIN.findall(
                        re.search(STATEMENT_START.format(name=re.escape(names[load.name])) + r"(.*?)\);",
                                  text, re.S).group(5)))
                    by_net = {netlist.resolve(plain(value)): value for value in statement_pins.values()}
                    written = {pin_name: by_net[value] for pin_name, value in new_pins.items()}
                    text = rewrite(text, load.name, new_cell, written, names[load.name])
                    changed.append((instance.name, load.name, load.cell, new_cell))
    except (NetlistError, KeyError, AttributeError) as error:
        print(f"FAIL cannot merge repeated pins: {error}")
        sys.exit(2)

    header = (f"// {len(changed)} gates with one register net on two inputs of a term swapped for the shorter "
              f"cell by scripts/merge_repeated_pins.py\n")
    with open(args.netlist, "w") as handle:
        handle.write(header + text)
    for path in args.copy:
        shutil.copyfile(args.netlist, path)
    for register, gate, old_cell, new_cell in changed:
        print(f"{gate}: {old_cell} -> {new_cell} (reads {register} once)")
    print(f"{len(changed)} gates changed")


if __name__ == "__main__":
    main()
