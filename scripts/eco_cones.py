#!/usr/bin/env python3
"""Endpoints whose logic differs between two synthesized netlists of aquifer_dgr, for a functional ECO.

Both netlists are simulated on the same random words. Registers, macro outputs and input
ports are the cut points, matched by name, so each endpoint (register data input, macro
input, output port) gets a signature of its combinational cone. Endpoints whose signature
differs, and those of registers that only the new netlist has, are the ECO's endpoints. The
gates of their cones in the new netlist are the gates to copy.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import sys

from netlist import REGISTER, Library, Netlist, NetlistError

WIDTH = 8192
MASK = (1 << WIDTH) - 1
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIBERTY = [f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib{suffix}"
           for vt in ("RVT", "LVT", "SLVT")
           for group, date, suffix in (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"),
                                       ("OA", "211120", ".gz"), ("SIMPLE", "211120", ".gz"),
                                       ("SEQ", "220123", ""))]


def read_functions():
    """Output pin functions of the kit's combinational cells, as Python expressions."""
    functions = {}
    for name in LIBERTY:
        path = os.path.join(PLATFORM, "lib", "NLDM", name)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if "IQ" in text:
                        continue
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def leaf_word(name):
    digest = hashlib.sha256(name.encode()).digest()
    word = 0
    while word.bit_length() < WIDTH:
        digest = hashlib.sha256(digest).digest()
        word = (word << 256) | int.from_bytes(digest, "big")
    return word & MASK


class Cones:
    def __init__(self, path, library, functions):
        self.netlist = Netlist(path)
        self.library = library
        self.functions = functions
        self.driver = {}
        self.gates = {}
        for instance in self.netlist.instances:
            for pin, nets in instance.pins.items():
                direction = library.direction(instance.cell, pin)
                # Bus bits are listed from the most significant one.
                for index, net in enumerate(nets):
                    net = self.netlist.resolve(net)
                    if direction == "OUTPUT":
                        label = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                        self.driver[net] = (instance, label)
        self.values = {}

    def kind(self, instance):
        if REGISTER.match(instance.cell) or instance.cell.startswith("ICG") or self.library.is_block(instance.cell):
            return "cut"
        if instance.cell.startswith(("TIEHI", "TIELO")):
            return "tie"
        if instance.cell not in self.functions:
            raise NetlistError(f"no function for {instance.cell} ({instance.name})")
        return "gate"

    def value(self, net):
        """Signature of a net, computed iteratively to stay clear of the recursion limit."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = leaf_word("port:" + current)
                stack.pop()
                continue
            instance, pin = source
            kind = self.kind(instance)
            if kind == "cut":
                self.values[current] = leaf_word(f"{instance.name}/{pin}")
                stack.pop()
                continue
            if kind == "tie":
                self.values[current] = MASK if instance.cell.startswith("TIEHI") else 0
                stack.pop()
                continue
            inputs = {name: self.netlist.resolve(nets[0]) for name, nets in instance.pins.items()
                      if nets and self.library.direction(instance.cell, name) == "INPUT"}
            missing = [value for value in inputs.values() if value not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[value] for name, value in inputs.items()}
            self.values[current] = eval(self.functions[instance.cell][pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Signatures of register data inputs, macro and clock gate inputs, and output ports."""
        found = {}
        for instance in self.netlist.instances:
            if self.kind(instance) != "cut":
                continue
            for pin, nets in instance.pins.items():
                if self.library.direction(instance.cell, pin) != "INPUT" or pin in ("CLK", "clk"):
                    continue
                for index, net in enumerate(nets):
                    key = f"{instance.name}/{pin}" + (f"[{len(nets) - 1 - index}]" if len(nets) > 1 else "")
                    found[key] = self.value(self.netlist.resolve(net))
        for port in self.netlist.port_bits("output"):
            found["port:" + port] = self.value(self.netlist.resolve(port))
        return found

    def cone(self, net, into):
        """Gates of the combinational cone behind a net."""
        stack = [net]
        while stack:
            current = stack.pop()
            source = self.driver.get(current)
            if source is None:
                continue
            instance, _ = source
            if self.kind(instance) != "gate" or instance.name in into:
                continue
            into[instance.name] = instance
            stack.extend(self.netlist.resolve(nets[0]) for name, nets in instance.pins.items()
                         if nets and self.library.direction(instance.cell, name) == "INPUT")


def tcl_value(value):
    """A Tcl list or dict for a JSON value; names hold no braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{{{key}}} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "null"
    if isinstance(value, bool):
        return "1" if value else "0"
    return "{" + str(value) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--json", help="endpoints and cone gates, written here")
    args = parser.parse_args()

    sys.setrecursionlimit(10000)
    try:
        from design_metrics import lef_files
        library = Library(lef_files([]))
        functions = read_functions()
        old = Cones(args.old, library, functions)
        new = Cones(args.new, library, functions)
        old_ends = old.endpoints()
        new_ends = new.endpoints()
    except NetlistError as error:
        print(f"FAIL {error}")
        sys.exit(2)

    changed = sorted(key for key, value in new_ends.items() if old_ends.get(key) != value)
    removed = sorted(key for key in old_ends if key not in new_ends)
    gates = {}
    for key in changed:
        if key.startswith("port:"):
            new.cone(new.netlist.resolve(key[5:]), gates)
            continue
        name, pin = key.rsplit("/", 1)
        instance = next(item for item in new.netlist.instances if item.name == name)
        base, _, index = pin.partition("[")
        nets = instance.pins[base]
        new.cone(new.netlist.resolve(nets[len(nets) - 1 - int(index[:-1]) if index else 0]), gates)

    print(f"endpoints: {len(new_ends)} in the new netlist, {len(old_ends)} in the old")
    print(f"changed or new: {len(changed)}, only in the old: {len(removed)}")
    for key in changed[:200]:
        print(f"  changed {key}")
    for key in removed[:50]:
        print(f"  removed {key}")
    print(f"gates in the changed cones of the new netlist: {len(gates)}")
    if args.json:
        plan = {"changed": changed, "removed": removed, "gates": [], "nets": {}, "endpoints": [], "registers": []}
        inside = set()
        for instance in gates.values():
            pins = {}
            for pin, nets in instance.pins.items():
                if nets:
                    pins[pin] = new.netlist.resolve(nets[0])
            plan["gates"].append({"name": instance.name, "cell": instance.cell, "pins": pins})
            for pin, net in pins.items():
                if library.direction(instance.cell, pin) == "OUTPUT":
                    inside.add(net)
        for gate in plan["gates"]:
            for pin, net in gate["pins"].items():
                if net in inside or net in plan["nets"]:
                    continue
                source = new.driver.get(net)
                if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                    plan["nets"][net] = {"kind": "constant", "value": int(net[-1])}
                elif source is None:
                    plan["nets"][net] = {"kind": "port", "name": net}
                else:
                    instance, pin_name = source
                    plan["nets"][net] = {"kind": new.kind(instance), "instance": instance.name, "pin": pin_name,
                                         "cell": instance.cell}
        for key in changed:
            if key.startswith("port:"):
                plan["endpoints"].append({"port": key[5:], "net": new.netlist.resolve(key[5:])})
                continue
            name, pin = key.rsplit("/", 1)
            instance = next(item for item in new.netlist.instances if item.name == name)
            base, _, index = pin.partition("[")
            nets = instance.pins[base]
            net = new.netlist.resolve(nets[len(nets) - 1 - int(index[:-1]) if index else 0])
            plan["endpoints"].append({"instance": name, "pin": base, "bit": int(index[:-1]) if index else None,
                                      "net": net, "new": key not in old_ends})
        old_registers = {item.name for item in old.netlist.instances if REGISTER.match(item.cell)}
        for instance in new.netlist.instances:
            if REGISTER.match(instance.cell) and instance.name not in old_registers:
                plan["registers"].append({"name": instance.name, "cell": instance.cell,
                                          "pins": {pin: new.netlist.resolve(nets[0])
                                                   for pin, nets in instance.pins.items() if nets}})
        with open(args.json, "w") as handle:
            json.dump(plan, handle, indent=1)
        with open(args.json.rsplit(".", 1)[0] + ".tcl", "w") as handle:
            handle.write("# ECO plan written by scripts/eco_cones.py\n")
            handle.write("set plan " + tcl_value(plan) + "\n")


if __name__ == "__main__":
    main()
