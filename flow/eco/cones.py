#!/usr/bin/env python3
"""Finds the netlist change between the start synthesis and the synthesis of the changed RTL.

Registers, clock gates, macros and ports keep their names in both netlists, and gates and
nets do not. Every input of a register, clock gate or macro is an endpoint. An endpoint is
changed where its input cone computes another function of those named leaves. The new cone
of a changed endpoint is then walked back until it meets a net whose function the start
netlist already has. The gates passed on the way form the new cones, which are written out
as a module of their own for the mapping onto spare cells.

Functions are compared by random simulation over the leaves, and every equality that the
change list relies on is proved with a SAT solver, because a rare condition such as one
ring address decoded from a read header is seldom hit at random.
"""
import argparse
import hashlib
import itertools
import random
import re
import sys

from pysat.solvers import Solver

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+?)\s*=\s*(\\\S+\s|\S+?)\s*;", re.M)
CONSTANTS = {"1'h0": 0, "1'b0": 0, "1'h1": 1, "1'b1": 1}
DRIVE = re.compile(r"_\d+$")
WIDTH = 1024
MASK = (1 << WIDTH) - 1


class Library:
    """Pin directions and output functions of the cells, and the cells that hold state."""

    def __init__(self, paths):
        self.directions = {}
        self.functions = {}
        self.sequential = set()
        for path in paths:
            cell = pin = None
            for line in open(path):
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    self.directions[cell] = {}
                    self.functions[cell] = {}
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    self.directions[cell].setdefault(pin, match.group(1))
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and pin is not None:
                    self.functions[cell][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell|memory)\b", line):
                    self.sequential.add(cell)
        self.compiled = {}

    def direction(self, master, pin):
        return self.directions[master][pin.split("[")[0]]

    def is_leaf(self, master):
        return master in self.sequential or master.startswith("RM_")

    def function(self, master, pin):
        """The output function as Python over integer bit vectors, and its input pins."""
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions[master][pin]
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = (eval("lambda %s: %s" % (", ".join(names) or "", expression)), names)
        return self.compiled[key]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, library, leaf_values):
        self.library = library
        text = open(path).read()
        body = text[text.index(";", text.index("module ")) + 1:]
        self.inputs = set()
        for match in PORT.finditer(body):
            if match.group(1) != "input":
                continue
            base = net_name(match.group(4))
            if match.group(2) is None:
                self.inputs.add(base)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                self.inputs.update("%s[%d]" % (base, bit) for bit in range(min(high, low), max(high, low) + 1))
        self.alias = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
        self.cells = {}
        self.driver = {}
        for match in INSTANCE.finditer(body):
            master, name = match.group(1), net_name(match.group(2))
            if master not in library.directions:
                raise SystemExit("cones: no Liberty view of %s (%s)" % (master, name))
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                    pins.update(("%s[%d]" % (pin, index), self.resolve(bit)) for index, bit in enumerate(reversed(bits)))
                elif net.strip():
                    pins[pin] = self.resolve(net_name(net))
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if library.direction(master, pin) == "output":
                    if net in self.driver:
                        raise SystemExit("cones: net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
        self.leaf_values = leaf_values
        self.hashes = {}
        self.values = {}

    def resolve(self, net):
        """The net behind a chain of assignments."""
        while net in self.alias:
            net = self.alias[net]
        return net

    def leaf(self, net):
        """The name under which a net is a leaf of every cone, or None for a gate's output."""
        if net in CONSTANTS:
            return "constant %d" % CONSTANTS[net]
        if net in self.driver:
            name, pin = self.driver[net]
            return "%s/%s" % (name, pin) if self.library.is_leaf(self.cells[name][0]) else None
        if net in self.inputs:
            return "port %s" % net
        raise SystemExit("cones: net %s has no driver" % net)

    def gate(self, net):
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        return name, master, pin, pins

    def cone_hash(self, net):
        """Structure of the cone, with sizes and buffers left out."""
        if net not in self.hashes:
            leaf = self.leaf(net)
            if leaf is not None:
                value = hashlib.sha1(leaf.encode()).hexdigest()
            else:
                name, master, pin, pins = self.gate(net)
                function = DRIVE.sub("", master)
                if function == "sg13g2_buf":
                    value = self.cone_hash(pins["A"])
                else:
                    inputs = " ".join("%s=%s" % (p, self.cone_hash(n)) for p, n in sorted(pins.items()) if p != pin)
                    value = hashlib.sha1(("%s %s %s" % (function, pin, inputs)).encode()).hexdigest()
            self.hashes[net] = value
        return self.hashes[net]

    def value(self, net):
        """The net's values over the random leaf vectors."""
        if net not in self.values:
            leaf = self.leaf(net)
            if net in CONSTANTS:
                value = MASK * CONSTANTS[net]
            elif leaf is not None:
                value = self.leaf_values(leaf)
            else:
                name, master, pin, pins = self.gate(net)
                function, names = self.library.function(master, pin)
                value = function(*[self.value(pins[n]) for n in names]) & MASK
            self.values[net] = value
        return self.values[net]

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if self.library.is_leaf(master):
                points.update(("%s/%s" % (name, pin), net) for pin, net in pins.items()
                              if self.library.direction(master, pin) == "input")
        return points


class Prover:
    """Both netlists in one SAT instance, leaves and equal structures sharing variables."""

    def __init__(self, start, new):
        self.netlists = {"start": start, "new": new}
        self.solver = Solver(name="cadical153")
        self.variables = {}
        self.count = 0

    def variable(self, side, net):
        netlist = self.netlists[side]
        key = netlist.cone_hash(net)
        if key in self.variables:
            return self.variables[key]
        # A buffer shares its input's structure key, so it takes the input's variable. Given
        # a variable of its own first, it would leave the input's driver out of the clauses.
        if netlist.leaf(net) is None and net not in CONSTANTS:
            name, master, pin, pins = netlist.gate(net)
            if DRIVE.sub("", master) == "sg13g2_buf":
                return self.variable(side, pins["A"])
        self.count += 1
        output = self.count
        self.variables[key] = output
        if net in CONSTANTS:
            self.solver.add_clause([output if CONSTANTS[net] else -output])
        elif netlist.leaf(net) is None:
            name, master, pin, pins = netlist.gate(net)
            function, names = netlist.library.function(master, pin)
            inputs = [self.variable(side, pins[n]) for n in names]
            for row in itertools.product((0, 1), repeat=len(inputs)):
                result = function(*row) & 1
                clause = [-v if bit else v for v, bit in zip(inputs, row)]
                self.solver.add_clause(clause + [output if result else -output])
        return output

    def equal(self, start_net, new_net):
        first = self.variable("start", start_net)
        second = self.variable("new", new_net)
        if first == second:
            return True
        return not self.solver.solve(assumptions=[first, -second]) and not self.solver.solve(assumptions=[-first, second])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="netlist of the start")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cone", required=True, help="Verilog of the new cones")
    parser.add_argument("--interface", required=True, help="start nets and endpoints behind the cone's ports")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    vectors = {}

    def leaf_values(name):
        if name not in vectors:
            vectors[name] = random.Random(name).getrandbits(WIDTH)
        return vectors[name]

    start = Netlist(arguments.start, library, leaf_values)
    new = Netlist(arguments.new, library, leaf_values)
    start_points = start.endpoints()
    new_points = new.endpoints()
    if set(start_points) != set(new_points):
        differ = sorted(set(start_points) ^ set(new_points))
        raise SystemExit("cones: the registers differ: %s" % " ".join(differ[:10]))
    prover = Prover(start, new)

    # changed endpoints
    changed = []
    restructured = 0
    for point in sorted(new_points):
        start_net, new_net = start_points[point], new_points[point]
        if start.cone_hash(start_net) == new.cone_hash(new_net):
            continue
        restructured += 1
        if start.value(start_net) == new.value(new_net) and prover.equal(start_net, new_net):
            continue
        changed.append(point)
    if not changed:
        raise SystemExit("cones: no endpoint changed")

    # new gates, from the changed endpoints back to functions that the start has
    start_by_value = {}
    for net in sorted(start.driver) + sorted(start.inputs):
        start_by_value.setdefault(start.value(net), []).append(net)
    reuse = {}
    added = {}
    pending = [new_points[point] for point in changed]
    while pending:
        net = pending.pop()
        if net in reuse or net in added:
            continue
        match = next((n for n in start_by_value.get(new.value(net), []) if prover.equal(n, net)), None)
        if match is not None:
            reuse[net] = match
            continue
        if new.leaf(net) is not None:
            raise SystemExit("cones: leaf %s has no partner in the start" % new.leaf(net))
        name, master, pin, pins = new.gate(net)
        added[net] = (name, master, pins)
        pending.extend(n for p, n in pins.items() if p != pin)

    # the new cones as a module of their own, for the spare mapping
    # Its inputs are the start nets that the cones reuse and its outputs feed the changed
    # endpoints. The interface file names the start net or endpoint behind each port.
    order = sorted(added, key=lambda n: added[n][0])
    wires = {net: "cone_%d" % index for index, net in enumerate(order)}
    inputs = {}
    for net in sorted(set(reuse.values())):
        inputs[net] = "in_%d" % len(inputs)

    def port_of(net):
        return wires[net] if net in added else inputs[reuse[net]]

    with open(arguments.interface, "w") as output:
        for point in changed:
            output.write("# changed endpoint %s\n" % point)
        for net, port in inputs.items():
            if net in start.driver:
                output.write("input %s pin %s %s\n" % ((port,) + start.driver[net]))
            else:
                output.write("input %s port %s\n" % (port, net))
        for index, point in enumerate(changed):
            instance, pin = point.rsplit("/", 1)
            output.write("output out_%d %s %s\n" % (index, instance, pin))

    ports = list(inputs.values()) + ["out_%d" % index for index in range(len(changed))]
    with open(arguments.cone, "w") as output:
        output.write("module eco_cone (%s);\n" % ", ".join(ports))
        for port in inputs.values():
            output.write("  input %s;\n" % port)
        for index in range(len(changed)):
            output.write("  output out_%d;\n" % index)
        for net in order:
            output.write("  wire %s;\n" % wires[net])
        for index, net in enumerate(order):
            name, master, pins = added[net]
            connections = ", ".join(".%s(%s)" % (pin, port_of(pin_net)) for pin, pin_net in sorted(pins.items()))
            output.write("  %s g_%d (%s); // %s\n" % (master, index, connections, name))
        for index, point in enumerate(changed):
            output.write("  assign out_%d = %s;\n" % (index, port_of(new_points[point])))
        output.write("endmodule\n")

    print("cones: %d endpoints restructured, %d of them proved equal" % (restructured, restructured - len(changed)))
    print("cones: %d endpoints changed, %d gates in the new cones, %d start nets reused" % (len(changed), len(added), len(inputs)))
    for point in changed:
        print("  changed %s" % point)
    types = {}
    for name, master, pins in added.values():
        types[master] = types.get(master, 0) + 1
    for master in sorted(types):
        print("  %-16s %d" % (master, types[master]))


if __name__ == "__main__":
    main()
