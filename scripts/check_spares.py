#!/usr/bin/env python3
"""Spare cells of a layout: placed as listed, the mix in every cluster, tied off while free, and within reach of every site."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

import numpy

from design_metrics import lef_files
from netlist import BUFFER, INVERTER, REGISTER, Library, Netlist, NetlistError, connectivity, open_text, plain

LIST_HEADER = ["name", "cell", "x_um", "y_um", "cluster", "clock"]
USED_HEADER = ["name", "cell", "pin", "net"]
TIES = ("tielo", "tiehi")
SCAN_ENABLE = "scan_en"
PRINTED_FAULTS = 40
TRACE_LIMIT = 256

# Top-level DEF statements that say nothing about spares, and sections skipped up to their END
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "DIEAREA",
                  "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
DEF_SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
               "BLOCKAGES", "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES", "SLOTS"}
DEF_PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*([NSEWF]{1,2})\b")
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


def def_name(name):
    return name.replace("\\", "")


# Settings
def read_settings(path):
    with open_text(path) as handle:
        text = handle.read().replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+|override\s+)?([A-Za-z_]\w*)\s*(\?=|::=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        values[name] = f"{values.get(name, '')} {value}".strip() if operator == "+=" else value.strip()
    return values


def spare_mix(settings, path):
    """Kinds in placement order, each with its master and count per cluster, the ties last."""
    for name in ("SPARE_CELLS", "SPARE_TIES"):
        if not settings.get(name):
            raise InputError(f"{path} sets no {name}")
        if "$" in settings[name]:
            raise InputError(f"{path}: {name} refers to other variables, which this check does not expand")
    mix = {}
    for entry in settings["SPARE_CELLS"].split():
        fields = entry.split(":")
        if len(fields) != 3 or not fields[2].isdigit() or not re.fullmatch(r"[a-z_]+", fields[0]):
            raise InputError(f"{path}: SPARE_CELLS entry {entry} is not kind:master:count")
        if fields[0] in mix or fields[0] in TIES:
            raise InputError(f"{path}: SPARE_CELLS names kind {fields[0]} twice or as a tie")
        mix[fields[0]] = (fields[1], int(fields[2]))
    ties = settings["SPARE_TIES"].split()
    if len(ties) != 2:
        raise InputError(f"{path}: SPARE_TIES must name a high and a low tie cell")
    mix["tielo"] = (ties[1], 1)
    mix["tiehi"] = (ties[0], 1)
    return mix


# Lists of spares and of used pins
def read_table(path, header, allow_empty=False):
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].rstrip("\r").split("\t") != header:
        raise InputError(f"{path}: the header is not {' '.join(header)} (tab-separated)")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        line = line.rstrip("\r")
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
        rows.append((number, dict(zip(header, fields))))
    if not rows and not allow_empty:
        raise InputError(f"{path}: no spares listed")
    return rows


def read_spares(path, mix, faults):
    """Rows of a spare list by name, with the kind that each name gives."""
    kinds = "|".join(sorted((re.escape(kind) for kind in mix if kind not in TIES), key=len, reverse=True))
    pattern = re.compile(rf"spare_(\d\d_\d\d)_(?:(tielo|tiehi)|({kinds})(\d+))")
    spares = {}
    for number, row in read_table(path, LIST_HEADER):
        name = row["name"]
        try:
            row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise InputError(f"{path} line {number}: {row['x_um']}, {row['y_um']} is not a place in um")
        if name in spares:
            faults.add("list", f"{name} is listed twice in {path}")
            continue
        match = pattern.fullmatch(name)
        if not match:
            faults.add("mix", f"{name} ({path} line {number}) is no spare name of the mix")
            continue
        cluster, tie, kind, index = match.groups()
        row["kind"] = tie or kind
        row["index"] = 0 if tie else int(index)
        if row["cluster"] != cluster:
            faults.add("list", f"{name} is listed in cluster {row['cluster']}, its name gives {cluster}")
        if row["kind"] == "flop" and not row["clock"]:
            faults.add("list", f"{name} is a flop listed without its clock")
        elif row["kind"] != "flop" and row["clock"]:
            faults.add("list", f"{name} is listed on clock {row['clock']}, which only a flop has")
        spares[name] = row
    return spares


# Layout
class Layout:
    """Rows, spare components and the nets on spare pins of a DEF. Every statement outside the
    skipped sections must be read, so a DEF that this reader does not follow fails."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.spares = {}
        self.spare_pins = defaultdict(dict)
        self.pins_on_two_nets = []
        self.components = 0
        self.nets = 0
        self._read()

    def _fail(self, number, text):
        raise InputError(f"{self.path} line {number}: {text}")

    def _read(self):
        section = None
        statement = ""
        ended = False
        declared = {}
        connecting = False
        net = None
        with open_text(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if ended:
                    self._fail(number, "text after END DESIGN")

                if section == "NETS":
                    if words[0] == "END" and words[1:2] == ["NETS"]:
                        if net is not None:
                            self._fail(number, f"net {net} has no closing semicolon")
                        section = None
                        continue
                    if words[0] == "-":
                        if net is not None:
                            self._fail(number, f"net {net} has no closing semicolon")
                        if len(words) < 2:
                            self._fail(number, "a net without a name")
                        net = def_name(words[1])
                        self.nets += 1
                        connecting = True
                        text = line.split(None, 2)[2] if len(words) > 2 else ""
                    elif net is None:
                        self._fail(number, f"unparsed line in NETS: {line.strip()[:60]}")
                    else:
                        text = line
                    if connecting:
                        if "+" in text:
                            text = text[:text.index("+")]
                            connecting = False
                        if "spare_" in text:
                            for instance, pin in DEF_CONNECTION.findall(text):
                                instance = def_name(instance)
                                if instance.startswith("spare_"):
                                    if pin in self.spare_pins[instance]:
                                        self.pins_on_two_nets.append((instance, pin))
                                    self.spare_pins[instance][pin] = net
                    if line.rstrip().endswith(";"):
                        net = None
                        connecting = False
                    continue

                if section == "COMPONENTS":
                    if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                        if statement:
                            self._fail(number, "a component has no closing semicolon")
                        section = None
                        continue
                    statement += " " + line.strip()
                    if statement.endswith(";"):
                        self._component(number, statement)
                        statement = ""
                    continue

                if section is not None:
                    if words[0] == "END" and words[1:2] == [section]:
                        section = None
                    continue

                statement += " " + line.strip()
                if not statement.endswith(";") and words[0] not in DEF_SKIPPED | {"COMPONENTS", "NETS"} \
                        and words[0] != "END":
                    continue
                words = statement.split()
                statement = ""
                if words[0] in ("COMPONENTS", "NETS") or words[0] in DEF_SKIPPED:
                    section = words[0]
                    if len(words) > 1 and words[1].isdigit():
                        declared[section] = int(words[1])
                elif words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                        self._fail(number, "UNITS is not DISTANCE MICRONS")
                    self.units = int(words[3])
                elif words[0] == "ROW":
                    self._row(number, words)
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif words[0] not in DEF_STATEMENTS:
                    self._fail(number, f"unparsed statement {' '.join(words)[:60]}")
        if section is not None or statement:
            raise InputError(f"{self.path}: ends inside {section or 'a statement'}")
        if not ended:
            raise InputError(f"{self.path}: no END DESIGN, the file is cut short")
        if self.units is None:
            raise InputError(f"{self.path}: no UNITS")
        if not self.rows:
            raise InputError(f"{self.path}: no ROW statements")
        for section, count in (("COMPONENTS", self.components), ("NETS", self.nets)):
            if section not in declared:
                raise InputError(f"{self.path}: no {section} section")
            if declared[section] != count:
                raise InputError(f"{self.path}: {section} declares {declared[section]} and holds {count}")

    def _component(self, number, statement):
        words = statement.split()
        if words[0] != "-" or len(words) < 4 or not statement.endswith(";"):
            self._fail(number, f"unparsed component {statement.strip()[:60]}")
        self.components += 1
        name = def_name(words[1])
        if not name.startswith("spare_"):
            return
        placement = DEF_PLACEMENT.search(statement)
        if placement:
            status, x, y, orient = placement.groups()
            self.spares[name] = (words[2], status, int(x), int(y), orient)
        elif "UNPLACED" in words:
            self.spares[name] = (words[2], "UNPLACED", None, None, None)
        else:
            self._fail(number, f"unparsed placement of {name}")

    def _row(self, number, words):
        match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?"
                             r"(?: \+ PROPERTY .*)? ;", " ".join(words))
        if not match:
            self._fail(number, f"unparsed ROW {' '.join(words)[:60]}")
        _, site, x, y, _, columns, rows, step_x, step_y = match.groups()
        self.rows.append((site, int(x), int(y), int(columns or 1), int(rows or 1), int(step_x or 0), int(step_y or 0)))


def site_sizes(paths):
    sizes = {}
    for path in paths:
        site = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) == 2:
                    site = words[1]
                elif site and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[site] = (float(words[1]), float(words[3]))
                elif site and words == ["END", site]:
                    site = None
    return sizes


# Faults by check
class Faults:
    def __init__(self):
        self.lines = []
        self.checks = Counter()

    def add(self, check, text):
        self.lines.append(text)
        self.checks[check] += 1

    def __len__(self):
        return len(self.lines)


class Design:
    """The netlist with the pin directions that tracing needs."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers, self.loads = connectivity(netlist, library)
        self.instances = {instance.name: instance for instance in netlist.instances}

    def pins(self, cell, direction=None):
        return [pin for pin, info in self.library.cell(cell)["pins"].items()
                if info["use"] not in ("POWER", "GROUND") and direction in (None, info["direction"])]

    def net(self, instance, pin):
        nets = instance.pins.get(pin) or []
        if len(nets) != 1:
            return None
        return self.netlist.resolve(nets[0])

    def trace_back(self, net):
        """Source of a net through buffers, hold cells and inverters: (instance or 'port', pin), inversions."""
        inversions = 0
        for _ in range(TRACE_LIMIT):
            driver = self.drivers.get(net)
            if driver is None:
                return None, net, inversions
            instance, pin = driver
            if instance == "port" or not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                return driver, net, inversions
            inputs = self.pins(instance.cell, "INPUT")
            if len(inputs) != 1 or self.net(instance, inputs[0]) is None:
                return driver, net, inversions
            inversions += 1 if INVERTER.match(instance.cell) else 0
            net = self.net(instance, inputs[0])
        raise NetlistError(f"more than {TRACE_LIMIT} buffers in a row before {net}, or a loop")

    def trace_forward(self, net, depth=0):
        """Loads that a net reaches through buffers, hold cells and inverters."""
        if depth > TRACE_LIMIT:
            raise NetlistError(f"more than {TRACE_LIMIT} buffers in a row after {net}, or a loop")
        ends = []
        for instance, pin in self.loads.get(net, []):
            if instance != "port" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                for output in self.pins(instance.cell, "OUTPUT"):
                    if self.net(instance, output) is not None:
                        ends.extend(self.trace_forward(self.net(instance, output), depth + 1))
            else:
                ends.append((instance, pin))
        return ends


def describe(end):
    instance, pin = end
    return f"port {pin}" if instance == "port" else f"{instance.name}/{pin} ({instance.cell})"


# Checks
def check_places(spares, design, layout, mix, faults):
    for name, row in spares.items():
        master = mix[row["kind"]][0]
        if row["cell"] != master:
            faults.add("place", f"{name} is listed as {row['cell']}, the mix gives {master}")
        instance = design.instances.get(name)
        if instance is None:
            faults.add("place", f"{name} is not in the netlist")
        elif instance.cell != row["cell"]:
            faults.add("place", f"{name} is {instance.cell} in the netlist, listed as {row['cell']}")
        component = layout.spares.get(name)
        if component is None:
            faults.add("place", f"{name} is not in the DEF")
            continue
        cell, status, x, y, _ = component
        if cell != row["cell"]:
            faults.add("place", f"{name} is {cell} in the DEF, listed as {row['cell']}")
        if status != "FIXED":
            faults.add("place", f"{name} is {status} in the DEF, not FIXED")
        if x is not None and (x, y) != (round(row["x"] * layout.units), round(row["y"] * layout.units)):
            faults.add("place", f"{name} is at ({x / layout.units:.3f}, {y / layout.units:.3f}) um in the DEF, "
                                f"listed at ({row['x']:.3f}, {row['y']:.3f})")
    for name in sorted(set(design.instances) | set(layout.spares)):
        if name.startswith("spare_") and name not in spares:
            where = " and ".join(source for source, names in (("netlist", design.instances), ("DEF", layout.spares))
                                 if name in names)
            faults.add("place", f"{name} is in the {where} but not in the list")


def check_mix(spares, mix, used, faults):
    clusters = defaultdict(Counter)
    for row in spares.values():
        clusters[row["cluster"]][row["kind"]] += 1
        count = mix[row["kind"]][1]
        if row["index"] >= count:
            faults.add("mix", f"{row['name']} is beyond the {count} {row['kind']} cells of the mix")
    for cluster, counts in sorted(clusters.items()):
        for kind, (master, count) in mix.items():
            if counts[kind] != count:
                faults.add("mix", f"cluster {cluster} holds {counts[kind]} {kind} ({master}), the mix gives {count}")

    print(f"spares by kind, {len(spares)} in {len(clusters)} clusters")
    print(f"  {'kind':<12} {'master':<22} {'per cluster':>11} {'listed':>7} {'used':>5} {'free':>5}")
    for kind, (master, count) in mix.items():
        listed = sum(1 for row in spares.values() if row["kind"] == kind)
        taken = sum(1 for name in used if name in spares and spares[name]["kind"] == kind)
        print(f"  {kind:<12} {master:<22} {count:>11} {listed:>7} {taken:>5} {listed - taken:>5}")


def check_ties(name, row, design):
    """A free spare as placed: inputs on its cluster's low tie, outputs unloaded, flops on clock,
    scan enable and a chain. Returns the faults found, which the caller files."""
    problems = []
    instance = design.instances[name]
    prefix = f"spare_{row['cluster']}"
    low, high = f"{prefix}_lo", f"{prefix}_hi"
    kind = row["kind"]

    if kind in TIES:
        pin_net = high if kind == "tiehi" else low
        for pin in design.pins(instance.cell, "OUTPUT"):
            net = design.net(instance, pin)
            if net != pin_net:
                problems.append(f"{name} {pin} is on {net or 'no net'}, not {pin_net}")
        return problems

    for pin in design.pins(instance.cell, "INPUT"):
        net = design.net(instance, pin)
        if kind == "flop" and pin in ("CLK", "SE", "SI"):
            continue
        if net is None:
            problems.append(f"{name} {pin} is open, not on {low}")
        elif net != low:
            problems.append(f"{name} {pin} is on {net}, not {low}")
    for pin in design.pins(instance.cell, "OUTPUT"):
        net = design.net(instance, pin)
        if net is None or kind == "flop":
            continue
        loads = design.loads.get(net, [])
        if loads:
            problems.append(f"{name} {pin} drives {len(loads)} loads on {net} ({describe(loads[0])})")
    if kind != "flop":
        return problems

    # Clock, scan enable and chain of a spare flop
    clock = row["clock"]
    net = design.net(instance, "CLK")
    if net is None:
        problems.append(f"{name} CLK is open")
    else:
        source, _, inversions = design.trace_back(net)
        if source is None:
            problems.append(f"{name} CLK is on {net}, which nothing drives")
        elif source[0] != "port" and source[0].cell.startswith("ICG"):
            problems.append(f"{name} CLK passes through clock gate {source[0].name} ({source[0].cell}) "
                            f"on its way from port {clock}")
        elif source[0] != "port":
            problems.append(f"{name} CLK reaches {describe(source)}, not port {clock}")
        elif source[1] != clock:
            problems.append(f"{name} CLK reaches port {source[1]}, listed on {clock or 'no clock'}")
        elif inversions % 2:
            problems.append(f"{name} CLK is {clock} inverted ({inversions} inverters)")
    # The scan-enable tree after repair holds inverter pairs as well as buffers, so an even
    # number of inverters is accepted.
    net = design.net(instance, "SE")
    if net is None:
        problems.append(f"{name} SE is open")
    else:
        source, _, inversions = design.trace_back(net)
        if source is None or source != ("port", SCAN_ENABLE) or inversions % 2:
            where = "nothing" if source is None else describe(source)
            problems.append(f"{name} SE reaches {where} with {inversions} inverters, not port {SCAN_ENABLE}")
    net = design.net(instance, "SI")
    if net is None:
        problems.append(f"{name} SI is open")
    else:
        source, _, _ = design.trace_back(net)
        if source is None:
            problems.append(f"{name} SI is on {net}, which nothing drives")
        elif source[0] == "port":
            if not source[1].startswith("scan_in["):
                problems.append(f"{name} SI comes from port {source[1]}, not a scan input")
        elif not (REGISTER.match(source[0].cell) and source[1] in ("Q", "QN")) or source[0] is instance:
            problems.append(f"{name} SI comes from {describe(source)}, not from another flop or a scan input")
    outputs = [pin for pin in design.pins(instance.cell, "OUTPUT") if design.net(instance, pin) is not None]
    ends = [end for pin in outputs for end in design.trace_forward(design.net(instance, pin))]
    chain = [end for end in ends if (end[0] == "port" and end[1].startswith("scan_out["))
             or (end[0] != "port" and end[1] == "SI" and REGISTER.match(end[0].cell))]
    if len(chain) != 1:
        problems.append(f"{name} {'/'.join(outputs) or 'QN'} reaches {len(chain)} scan inputs or outputs, not one")
    for end in ends:
        if end not in chain:
            problems.append(f"{name} {'/'.join(outputs)} drives {describe(end)}, which is no link of a chain")
    return problems


def check_connections(spares, design, layout, used_pins, faults, used_given):
    for instance, pin in layout.pins_on_two_nets:
        faults.add("connect", f"{instance} {pin} is on two nets in the DEF")
    deviating = []
    for name, row in sorted(spares.items()):
        instance = design.instances.get(name)
        if instance is None or instance.cell != row["cell"]:
            continue

        # The routed DEF must carry the same connections as the netlist.
        in_layout = layout.spare_pins.get(name, {})
        for pin in design.pins(instance.cell):
            net = design.net(instance, pin)
            layout_net = in_layout.get(pin)
            if (net or None) != layout_net:
                faults.add("connect", f"{name} {pin} is on {net or 'no net'} in the netlist, "
                                      f"{layout_net or 'no net'} in the DEF")

        if name in used_pins:
            for pin in design.pins(instance.cell):
                expected = used_pins[name].get(pin)
                net = design.net(instance, pin)
                if expected is None:
                    faults.add("used", f"{name} {pin} has no row in the used list")
                elif (net or "-") != expected:
                    faults.add("used", f"{name} {pin} is on {net or 'no net'}, the used list gives "
                                       f"{'no net' if expected == '-' else expected}")
            for pin in set(used_pins[name]) - set(design.pins(instance.cell)):
                faults.add("used", f"{name} has no signal pin {pin}, which the used list names")
            continue

        problems = check_ties(name, row, design)
        for problem in problems:
            faults.add("ties", problem)
        if problems:
            deviating.append(name)

    # Loads on a tie net belong to its cluster's spares, unless a change took the tie itself.
    expected_loads = defaultdict(set)
    for name, row in spares.items():
        instance = design.instances.get(name)
        if instance is None:
            continue
        for pin in design.pins(instance.cell, "INPUT"):
            expected_loads[f"spare_{row['cluster']}_lo"].add((name, pin))
        for pin, net in used_pins.get(name, {}).items():
            expected_loads[net].add((name, pin))
    drivers = Counter()
    tie_nets = {f"spare_{row['cluster']}_{'lo' if row['kind'] == 'tielo' else 'hi'}": name
                for name, row in spares.items() if row["kind"] in TIES}
    for instance in design.netlist.instances:
        for pin in design.pins(instance.cell, "OUTPUT"):
            net = design.net(instance, pin)
            if net in tie_nets:
                drivers[net] += 1
    for net, tie in sorted(tie_nets.items()):
        if drivers[net] > 1:
            faults.add("ties", f"{net} has {drivers[net]} drivers")
        if tie in used_pins:
            continue
        for instance, pin in design.loads.get(net, []):
            if instance == "port" or (instance.name, pin) not in expected_loads[net]:
                faults.add("ties", f"{net} drives {describe((instance, pin))}, which is no free spare of its cluster")
                if tie not in deviating:
                    deviating.append(tie)

    if deviating:
        where = "the used list does not name them" if used_given else "no used list names them"
        faults.add("ties", f"{len(deviating)} spares are off their ties and {where} "
                           f"({', '.join(deviating[:4])}{', ...' if len(deviating) > 4 else ''})")


def check_change(spares, used_path, free_path, mix, faults):
    """Used pins by spare, and the free spares."""
    used_pins = defaultdict(dict)
    for number, row in read_table(used_path, USED_HEADER, allow_empty=True):
        name = row["name"]
        if name not in spares:
            faults.add("used", f"{name} ({used_path} line {number}) is not in the spare list")
            continue
        if row["cell"] != spares[name]["cell"]:
            faults.add("used", f"{name} is {row['cell']} in the used list, listed as {spares[name]['cell']}")
        if row["pin"] in used_pins[name]:
            faults.add("used", f"{name} {row['pin']} has two rows in the used list")
        used_pins[name][row["pin"]] = plain(row["net"])
    free = read_spares(free_path, mix, faults)
    expected = {name: row for name, row in spares.items() if name not in used_pins}
    for name in sorted(set(expected) - set(free)):
        faults.add("used", f"{name} is missing from the free list, and the used list does not name it")
    for name in sorted(set(free) - set(expected)):
        faults.add("used", f"{name} is in the free list, but {'the used list names it' if name in used_pins else 'not in the spare list'}")
    for name in sorted(set(free) & set(expected)):
        changed = [field for field in LIST_HEADER if free[name][field] != expected[name][field]
                   and field not in ("x_um", "y_um")]
        if (free[name]["x"], free[name]["y"]) != (expected[name]["x"], expected[name]["y"]):
            changed.append("place")
        if changed:
            faults.add("used", f"{name} differs in the free list from the spare list ({', '.join(changed)})")
    return dict(used_pins), free


def spare_centres(names, spares, layout, library):
    """Centres of the spares in DEF units, as the DEF places them."""
    points = []
    for name in names:
        row = spares[name]
        width, height = library.cell(row["cell"])["size"]
        component = layout.spares.get(name)
        if component and component[2] is not None:
            _, _, x, y, orient = component
        else:
            x, y, orient = round(row["x"] * layout.units), round(row["y"] * layout.units), "N"
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        points.append((x + width * layout.units / 2, y + height * layout.units / 2, name))
    return points


def nearest_distances(points, site_x, site_y):
    """Manhattan distance from each site of one height to the nearest point: for the points left of a
    site it is x + (dy - px) and for those right of it (dy + px) - x, so running minima give both."""
    px = numpy.array([point[0] for point in points])
    py = numpy.array([point[1] for point in points])
    order = numpy.argsort(px)
    px, py = px[order], py[order]
    dy = numpy.abs(py - site_y)
    left = numpy.minimum.accumulate(dy - px)
    right = numpy.minimum.accumulate((dy + px)[::-1])[::-1]
    index = numpy.searchsorted(px, site_x, side="right")
    distance = numpy.full(site_x.shape, numpy.inf)
    has_left = index > 0
    distance[has_left] = site_x[has_left] + left[index[has_left] - 1]
    has_right = index < len(px)
    distance[has_right] = numpy.minimum(distance[has_right], right[index[has_right]] - site_x[has_right])
    return distance


def check_reach(spares, free, mix, layout, library, sizes, reach, faults, hold=True):
    units = layout.units
    by_height = defaultdict(list)
    for site, x, y, columns, rows, step_x, step_y in layout.rows:
        if site not in sizes:
            raise InputError(f"site {site} of the DEF rows is in no LEF given")
        width, height = (value * units for value in sizes[site])
        for row in range(rows):
            by_height[y + row * step_y + height / 2].append(x + numpy.arange(columns) * step_x + width / 2)
    heights = sorted(by_height)
    sites = {height: numpy.concatenate(by_height[height]) for height in heights}
    total = sum(len(values) for values in sites.values())

    print(f"distance to the nearest free spare from {total} row sites, reach {reach:g} um")
    print(f"  {'kind':<12} {'free':>5} {'largest um':>10} {'beyond':>7}  site (x, y) um        nearest spare")
    for kind in mix:
        names = [name for name in free if free[name].get("kind") == kind and name in spares]
        if not names:
            faults.add("reach", f"no free {kind} spare is left")
            continue
        points = spare_centres(names, spares, layout, library)
        worst, where, beyond = -1.0, None, 0
        for height in heights:
            distance = nearest_distances(points, sites[height], height)
            beyond += int(numpy.count_nonzero(distance > reach * units + 1e-6))
            index = int(numpy.argmax(distance))
            if distance[index] > worst:
                worst, where = float(distance[index]), (float(sites[height][index]), height)
        nearest = min(points, key=lambda point: abs(point[0] - where[0]) + abs(point[1] - where[1]))[2]
        place = f"({where[0] / units:.3f}, {where[1] / units:.3f})"
        print(f"  {kind:<12} {len(names):>5} {worst / units:>10.2f} {beyond:>7}  {place:<21} {nearest}")
        message = (f"{beyond} sites are farther than {reach:g} um from a free {kind} spare, "
                   f"the farthest {worst / units:.2f} um at {place} um")
        if beyond and hold:
            faults.add("reach", message)
        elif beyond:
            # A change thins the spares out, and the reach is a figure of the base layout.
            print(f"note: after the change {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--list", required=True, help="spares as the flow placed them (4_spares.tsv)")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--used", help="pins of the spares that a metal-only change took")
    parser.add_argument("--free", help="spares left free after that change")
    parser.add_argument("--reach", type=float, help="largest distance in um from a site to a free spare of each kind")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    if bool(args.used) != bool(args.free):
        parser.error("--used and --free go together")
    start = time.time()

    faults = Faults()
    try:
        settings = read_settings(args.settings)
        mix = spare_mix(settings, args.settings)
        reach = args.reach
        if reach is None:
            if not settings.get("SPARE_REACH"):
                raise InputError(f"no --reach given and {args.settings} sets no SPARE_REACH")
            try:
                reach = float(settings["SPARE_REACH"])
            except ValueError:
                raise InputError(f"SPARE_REACH {settings['SPARE_REACH']} is not a distance in um")
        if reach <= 0:
            raise InputError(f"reach {reach:g} um is not a distance")
        spares = read_spares(args.list, mix, faults)
        if not spares:
            raise InputError(f"{args.list}: no spare of the mix is listed")
        lefs = lef_files(args.lef)
        library = Library(lefs)
        sizes = site_sizes(lefs)
        for master, _ in mix.values():
            library.cell(master)
        netlist = Netlist(args.netlist)
        design = Design(netlist, library)
        layout = Layout(args.layout)

        used_pins, free = {}, {name: row for name, row in spares.items()}
        if args.used:
            used_pins, free = check_change(spares, args.used, args.free, mix, faults)

        print(f"netlist {args.netlist}, DEF {args.layout}")
        print(f"list {args.list}: {len(spares)} spares, {len(used_pins)} used by a change")
        check_places(spares, design, layout, mix, faults)
        check_mix(spares, mix, used_pins, faults)
        check_connections(spares, design, layout, used_pins, faults, bool(args.used))
        check_reach(spares, free, mix, layout, library, sizes, reach, faults, hold=not args.used)
    except (InputError, NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL spare check cannot run: {error}")
        sys.exit(2)

    for line in faults.lines[:PRINTED_FAULTS]:
        print(f"FAIL {line}")
    if len(faults) > PRINTED_FAULTS:
        print(f"... {len(faults) - PRINTED_FAULTS} more faults not printed")
    checks = ", ".join(f"{check} {count}" for check, count in faults.checks.items())
    print(f"checked in {time.time() - start:.1f} s")
    if faults:
        print(f"spare check failed: {len(faults)} faults ({checks})")
        sys.exit(1)
    reach_line = f"every site within {reach:g} um of each kind" if not args.used else "reach reported"
    print(f"spare check passed: {len(spares)} spares placed as listed, {len(free)} free and tied, "
          f"{len(used_pins)} used as the change gives, {reach_line}")


if __name__ == "__main__":
    main()
