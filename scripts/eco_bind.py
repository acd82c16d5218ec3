#!/usr/bin/env python3
"""Binds the gates of a metal-only change to free spare cells and writes the change for the ECO stage."""

import argparse
import heapq
import re
import sys

from design_metrics import lef_files
from netlist import Library, Netlist, NetlistError, connectivity, open_text

KINDS = {
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
    "xnor2": "XNOR2x2_ASAP7_75t_R",
    "ao21": "AO21x1_ASAP7_75t_R",
    "oa21": "OA21x2_ASAP7_75t_R",
    "inv": "INVx2_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
    "clock_gate": "ICGx1_ASAP7_75t_R",
}
OUTPUTS = {"Y", "QN", "GCLK"}
RELAYS = ("relay:", "relay_inverted:")
FLOP_KEPT = ("CLK", "SE", "SI", "QN")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class BindError(Exception):
    pass


def read_change(path):
    rows = []
    with open_text(path) as handle:
        header = None
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != ["gate", "kind", "pin", "net"]:
                    raise BindError(f"{path}:{number}: header is not gate, kind, pin, net")
                continue
            if len(fields) != 4:
                raise BindError(f"{path}:{number}: not four fields")
            gate, kind, pin, net = fields
            if kind != "cell" and kind not in KINDS:
                raise BindError(f"{path}:{number}: unknown kind {kind}")
            rows.append((gate, kind, pin, net))
    if not rows:
        raise BindError(f"{path}: no rows")
    return rows


def read_spares(path):
    spares = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["name", "cell", "x_um", "y_um", "cluster", "clock"]:
            raise BindError(f"{path}: unexpected header {header}")
        for line in handle:
            name, cell, _, _, cluster, clock = line.rstrip("\n").split("\t")
            spares[name] = {"cell": cell, "cluster": cluster, "clock": clock}
    return spares


def read_def(path, library):
    """Instance centres in um, and the names as the database spells them."""
    centres, db_names = {}, {}
    units = None
    inside = False
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    raw, cell, x, y = match.groups()
                    width, height = library.cell(cell)["size"]
                    name = raw.replace("\\", "")
                    centres[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
                    db_names[name] = raw
    if units is None or not centres:
        raise BindError(f"{path}: no units or components")
    return centres, db_names


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Binder:
    def __init__(self, args):
        self.reach = args.reach
        library = Library(lef_files([]))
        self.netlist = Netlist(args.netlist)
        drivers, loads = connectivity(self.netlist, library)
        self.pins = {}
        for net, (instance, pin) in drivers.items():
            if instance != "port":
                self.pins.setdefault(net, []).append((instance.name, pin))
        for net, entries in loads.items():
            for instance, pin in entries:
                if instance != "port":
                    self.pins.setdefault(net, []).append((instance.name, pin))
        self.ports = set(self.netlist.port_bits("input")) | set(self.netlist.port_bits("output"))
        self.connection = {}
        self.cell_pins = {}
        for instance in self.netlist.instances:
            for pin, nets in instance.pins.items():
                if len(nets) == 1:
                    self.connection[(instance.name, pin)] = self.netlist.resolve(nets[0])
                    self.cell_pins.setdefault(instance.name, {})[pin] = self.netlist.resolve(nets[0])
        self.centres, self.db_names = read_def(args.def_file, library)
        self.spares = read_spares(args.spares)
        self.free = {name for name in self.spares if self.is_free(name)}
        self.rows = read_change(args.change)
        self.bound = {}
        self.notes = []

    def is_free(self, name):
        spare = self.spares[name]
        tie = re.sub(r"^(spare_\d+_\d+)_.*$", r"\1_lo", name)
        for pin, net in self.cell_pins.get(name, {}).items():
            if spare["cell"].startswith("SDFH") and pin != "D":
                continue
            if pin in OUTPUTS or spare["cell"].startswith("TIE"):
                continue
            if net != tie:
                return False
        return name in self.cell_pins

    def existing_net(self, net):
        return net in self.pins or net in self.ports

    def gates(self):
        found = {}
        for gate, kind, pin, net in self.rows:
            if kind == "cell":
                continue
            if found.setdefault(gate, kind) != kind:
                raise BindError(f"gate {gate} has two kinds")
        return found

    # Net tokens: NET, eco_NEW, hi, GATE.QN, relay:TOKEN
    def check_tokens(self):
        gates = self.gates()
        for gate, kind, pin, net in self.rows:
            token = net.split(":", 1)[1] if net.startswith(RELAYS) else net
            if kind == "flop" and pin == "CLK":
                continue
            if token == "hi" or token.startswith("eco_"):
                if token.startswith("eco_") and self.existing_net(token):
                    raise BindError(f"{token} already exists in the netlist")
                continue
            if token.endswith(".QN"):
                if gates.get(token[:-3]) != "flop":
                    raise BindError(f"{token}: {token[:-3]} is not a flop of the change")
                continue
            if not self.existing_net(token):
                raise BindError(f"{gate}/{pin}: net {token} is not in the netlist")
            if kind == "cell" and self.db_names.get(gate) is None:
                raise BindError(f"cell {gate} is not in the layout")
        for gate, kind, pin, net in self.rows:
            if kind == "cell" and not net.startswith("eco_"):
                raise BindError(f"{gate}/{pin} moves to {net}; a cell pin may only move to a new net")

    def anchors(self, gate):
        """Points that the gate's spare must reach: pins of existing nets, moved cells, bound neighbours."""
        points = []
        for row_gate, kind, pin, net in self.rows:
            if row_gate != gate or net.startswith(RELAYS) or (kind == "flop" and pin == "CLK"):
                continue
            if net == "hi":
                continue
            if net.startswith("eco_") or net.endswith(".QN"):
                for other_gate, other_kind, _, other_net in self.rows:
                    if other_gate == gate or other_net != net:
                        continue
                    if other_kind == "cell":
                        points.append(self.centres[other_gate])
                    elif other_gate in self.bound:
                        points.append(self.centres[self.bound[other_gate]])
                if net.endswith(".QN") and net[:-3] in self.bound:
                    points.append(self.centres[self.bound[net[:-3]]])
                    points.extend(self.chain_loads(self.bound[net[:-3]]))
                continue
            points.extend(self.centres[name] for name, _ in self.pins.get(net, []) if name in self.centres)
        return points

    def candidates(self, kind, clock):
        cell = KINDS[kind]
        used = set(self.bound.values())
        for name in sorted(self.free - used):
            spare = self.spares[name]
            if spare["cell"] != cell:
                continue
            if kind == "flop" and spare["clock"] != clock:
                continue
            yield name

    def chain_loads(self, flop):
        """Pins that a spare flop's output already drives, its scan chain's next flop."""
        net = self.connection[(flop, "QN")]
        return [self.centres[name] for name, _ in self.pins.get(net, []) if name != flop and name in self.centres]

    def nearest(self, gate, kind, clock, points):
        """The free spare with the least wire to the points, within reach of all of them where one is."""
        # Gates on a flop's output must also reach the flop's chain load, which comes with the flop.
        users = []
        if kind == "flop":
            users = [self.centres[self.bound[other]] for other, _, _, net in self.rows
                     if net == f"{gate}.QN" and other in self.bound]
        best = None
        for name in self.candidates(kind, clock):
            centre = self.centres[name]
            reached = points + users
            farthest = max(distance(centre, point) for point in reached)
            chain = max((distance(user, load) for user in users for load in self.chain_loads(name)), default=0.0)
            score = (max(farthest, chain) > self.reach, round(sum(distance(centre, point) for point in reached), 3),
                     round(farthest, 3), name)
            if best is None or score < best:
                best = score
        return None if best is None else best[3]

    def bind_gates(self):
        gates = self.gates()
        clocks = {gate: net for gate, kind, pin, net in self.rows if kind == "flop" and pin == "CLK"}
        for gate, kind in gates.items():
            if kind == "flop" and gate not in clocks:
                raise BindError(f"flop {gate} names no clock")
        pending = list(gates)
        while pending:
            ranked = sorted(pending, key=lambda gate: (-len(self.anchors(gate)), pending.index(gate)))
            gate = ranked[0]
            points = self.anchors(gate)
            if not points:
                raise BindError(f"gates without any placed neighbour: {', '.join(pending)}")
            best = self.nearest(gate, gates[gate], clocks.get(gate), points)
            if best is None:
                raise BindError(f"no free spare of kind {gates[gate]} for {gate}")
            self.bound[gate] = best
            pending.remove(gate)

        # Each gate again, now that its neighbours on new nets are placed too
        for _ in range(4):
            moved = 0
            for gate in gates:
                current = self.bound.pop(gate)
                self.bound[gate] = self.nearest(gate, gates[gate], clocks.get(gate), self.anchors(gate))
                moved += self.bound[gate] != current
            if not moved:
                break
        for gate in gates:
            points = self.anchors(gate)
            farthest = max(distance(self.centres[self.bound[gate]], point) for point in points)
            self.notes.append(f"{gate:16s} {gates[gate]:6s} {self.bound[gate]:28s} farthest pin {farthest:6.1f} um")

    def flop_net(self, gate):
        return self.connection[(self.bound[gate], "QN")]

    def resolve(self, gate, net):
        if net == "hi":
            return re.sub(r"^(spare_\d+_\d+)_.*$", r"\1_hi", self.bound[gate])
        if net.endswith(".QN"):
            return self.flop_net(net[:-3])
        return net

    # Relays
    def relay_nodes(self):
        """Free buffers and inverters that no gate took."""
        used = set(self.bound.values())
        return [name for name in sorted(self.free - used) if self.spares[name]["cell"] in (KINDS["buf"], KINDS["inv"])]

    def net_points(self, net, skip=()):
        points = [self.centres[name] for name, _ in self.pins.get(net, []) if name in self.centres]
        for gate, kind, pin, token in self.rows:
            if gate in skip or kind == "cell":
                continue
            if token.startswith(RELAYS):
                continue
            if self.resolve(gate, token) == net:
                points.append(self.centres[self.bound[gate]])
        return points

    def route_relay(self, source_net, sinks, taken, inverted):
        """Relay cells from the source net's pins to the sinks, each hop within reach.

        Inverters are single hops, and the chain holds an even number of them, or an odd number
        where the sinks take the complement."""
        source = self.net_points(source_net)
        targets = [self.centres[self.bound[gate]] for gate, _ in sinks]
        if not inverted and all(distance(target, point) <= self.reach for target in targets for point in source):
            return []
        nodes = [name for name in self.relay_nodes() if name not in taken]
        centre = [self.centres[name] for name in nodes]
        flips = [self.spares[name]["cell"] == KINDS["inv"] for name in nodes]
        start = [index for index in range(len(nodes))
                 if all(distance(centre[index], point) <= self.reach for point in source)]
        finish = {index for index in range(len(nodes))
                  if all(distance(centre[index], target) <= self.reach for target in targets)}

        # Fewest hops, then fewest buffers (an inverter is the faster hop), then the shortest wire
        queue = [(1, int(not flips[index]), 0.0, index, int(flips[index]), (index,)) for index in start]
        heapq.heapify(queue)
        seen = set()
        while queue:
            hops, buffers, length, index, parity, path = heapq.heappop(queue)
            if (index, parity) in seen:
                continue
            seen.add((index, parity))
            if index in finish and parity == int(inverted):
                return [nodes[step] for step in path]
            for other in range(len(nodes)):
                if other in path:
                    continue
                step = distance(centre[index], centre[other])
                state = (other, parity ^ int(flips[other]))
                if step <= self.reach and state not in seen:
                    heapq.heappush(queue, (hops + 1, buffers + int(not flips[other]), length + step, other,
                                           state[1], path + (other,)))
        raise BindError(f"no relay within reach from {source_net} to {', '.join(gate for gate, _ in sinks)}")

    def write(self, path, report):
        gates = self.gates()
        out = []
        relays = {}
        for gate, kind, pin, net in self.rows:
            if net.startswith(RELAYS):
                relays.setdefault(net, []).append((gate, pin))
        taken = set()
        relay_nets = {}
        for token, sinks in relays.items():
            kind, source = token.split(":", 1)
            source_net = self.resolve(sinks[0][0], source)
            chain = self.route_relay(source_net, sinks, taken, kind == "relay_inverted")
            net = source_net
            label = f"{sinks[0][0]}_{sinks[0][1].lower()}"
            for number, name in enumerate(chain):
                taken.add(name)
                output = f"eco_sat_relay_{label}_{number}"
                out.append((name, "A", net, "-"))
                out.append((name, "Y", output, "-"))
                net = output
                self.notes.append(f"{token} hop {number}: {name}")
            relay_nets[token] = net
            if not chain:
                self.notes.append(f"{token}: within reach, no relay")

        for gate, kind, pin, net in self.rows:
            if kind == "cell":
                out.append((self.db_names[gate], pin, net, "-"))
                continue
            name = self.bound[gate]
            if kind == "flop" and pin == "CLK":
                out.append((name, "CLK", self.connection[(name, "CLK")], net))
                continue
            if net.startswith(RELAYS):
                out.append((name, pin, relay_nets[net], "-"))
            else:
                out.append((name, pin, self.resolve(gate, net), "-"))
        for gate, kind in gates.items():
            if kind != "flop":
                continue
            name = self.bound[gate]
            for pin in ("SE", "SI", "QN"):
                out.append((name, pin, self.connection[(name, pin)], "-"))

        # Every spare pin named; reach as the stage measures it, for the connections that change
        self.check(out)
        with open(path, "w") as handle:
            handle.write("instance\tpin\tnet\tclock\n")
            for row in out:
                handle.write("\t".join(row) + "\n")
        with open(report, "w") as handle:
            handle.write(f"# Binding of {len(gates)} gates to spares, reach {self.reach} um\n")
            handle.write("\n".join(self.notes) + "\n")
        print("\n".join(self.notes))
        print(f"spares used: {len({row[0] for row in out if row[0].startswith('spare_')})}")

    def check(self, out):
        members = {}
        for name, pin, net, _ in out:
            members.setdefault(net, set()).add(name)
        faults = []
        for name, pin, net, _ in out:
            if not name.startswith("spare_"):
                continue
            if self.connection.get((name, pin)) == net:
                continue
            centre = self.centres[name]
            others = {other for other, _ in self.pins.get(net, [])} | members.get(net, set())
            for other in others - {name}:
                reach = distance(centre, self.centres[other.replace("\\", "")])
                if reach > self.reach:
                    faults.append(f"{name}/{pin} on {net} is {reach:.1f} um from {other}")
        if faults:
            raise BindError("beyond reach: " + "; ".join(faults[:10]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="gates of the change, by spare kind")
    parser.add_argument("--spares", required=True, help="spare list of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the base layout")
    parser.add_argument("--reach", type=float, required=True, help="stage's reach, um")
    parser.add_argument("--out", required=True, help="change for the stage")
    parser.add_argument("--report", required=True, help="binding report")
    args = parser.parse_args()
    try:
        binder = Binder(args)
        binder.check_tokens()
        binder.bind_gates()
        binder.write(args.out, args.report)
    except (BindError, NetlistError) as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
