#!/usr/bin/env python3
"""Checks the new cones mapped onto spare gate types and writes them as the patch list.

Every output of the mapped cones is proved equal to the synthesized cones with the SAT solver
of the cone comparison. The patch list names each gate with its spare type and each pin with
a start net, a new net or a constant, for the netlist stage.
"""
import argparse
import collections
import random

from cones import MASK, WIDTH, CONSTANTS, Library, Netlist, Prover

SPARE_TYPES = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_buf_4"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cone", required=True, help="synthesized cones")
    parser.add_argument("--mapped", required=True, help="cones mapped onto the spare types")
    parser.add_argument("--interface", required=True, help="start nets and endpoints behind the ports")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch list for the netlist stage")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    vectors = {}

    def leaf_values(name):
        if name not in vectors:
            vectors[name] = random.Random(name).getrandbits(WIDTH) & MASK
        return vectors[name]

    synthesized = Netlist(arguments.cone, library, leaf_values)
    mapped = Netlist(arguments.mapped, library, leaf_values)

    # ports
    comments = []
    inputs = {}
    outputs = {}
    for line in open(arguments.interface):
        words = line.split()
        if not words or words[0] == "#":
            comments.append(line.rstrip("\n"))
        elif words[0] == "input":
            inputs[words[1]] = " ".join(words[2:])
        elif words[0] == "output":
            outputs[words[1]] = words[2:4]
        else:
            raise SystemExit("spare map: cannot read %s: %s" % (arguments.interface, line.strip()))
    if set(inputs) != synthesized.inputs or mapped.inputs - set(inputs):
        raise SystemExit("spare map: the cone's inputs differ from the interface")

    # gate types
    for name, (master, pins) in mapped.cells.items():
        if master not in SPARE_TYPES:
            raise SystemExit("spare map: %s is a %s, which no cluster holds" % (name, master))

    # proof
    prover = Prover(synthesized, mapped)
    for port in outputs:
        before, after = synthesized.resolve(port), mapped.resolve(port)
        if synthesized.value(before) != mapped.value(after) or not prover.equal(before, after):
            raise SystemExit("spare map: output %s of the mapped cones differs from the synthesized cones" % port)

    # patch list
    gates = sorted(mapped.cells, key=lambda name: (len(name), name))
    gate_names = {name: "eco_%d" % index for index, name in enumerate(gates)}
    net_names = {}
    for name in gates:
        master, pins = mapped.cells[name]
        for pin, net in pins.items():
            if library.direction(master, pin) == "output":
                net_names[net] = "eco_net_%d" % len(net_names)

    def reference(net):
        if net in CONSTANTS:
            return "tie %d" % CONSTANTS[net]
        if net in net_names:
            return "new %s" % net_names[net]
        if net in inputs:
            return inputs[net]
        raise SystemExit("spare map: net %s of the mapped cones has no driver" % net)

    with open(arguments.out, "w") as output:
        for line in comments:
            output.write(line + "\n")
        for name in gates:
            master, pins = mapped.cells[name]
            output.write("gate %s %s\n" % (gate_names[name], master))
            for pin, net in sorted(pins.items()):
                output.write("connect %s %s %s\n" % (gate_names[name], pin, reference(net)))
        for port, (instance, pin) in outputs.items():
            output.write("endpoint %s %s %s\n" % (instance, pin, reference(mapped.resolve(port))))

    # fanout inside the cones
    loads = collections.Counter()
    for name in gates:
        master, pins = mapped.cells[name]
        loads.update(net for pin, net in pins.items() if library.direction(master, pin) == "input")
    loads.update(mapped.resolve(port) for port in outputs)
    worst = max((count for net, count in loads.items() if net in net_names), default=0)
    if worst > 8:
        raise SystemExit("spare map: a mapped net drives %d loads, over the kit's fanout limit of 8" % worst)

    types = collections.Counter(mapped.cells[name][0] for name in gates)
    print("spare map: %d outputs proved equal to the synthesized cones (%d gates), with %d gates of spare types"
          % (len(outputs), len(synthesized.cells), len(gates)))
    for master in SPARE_TYPES:
        print("  %-16s %d" % (master, types[master]))


if __name__ == "__main__":
    main()
