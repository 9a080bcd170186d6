#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import (DEFAULT_OUT, OUTPUT_DELAY, PROJECT, REPORT, CheckError, main, need_file, read_netlist,
                          simulate)

CHAINS = 9
RING_CHAIN = 8
CHAIN_CLOCKS = ["clk"] * RING_CHAIN + ["ring_clk"]
PERIOD_NS = 40.0

# cells that a chain or a clock may pass through: type pattern, input, output, inverting
PASSING = [
    (re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1),
]
LATCH = re.compile(r"sg13g2_dl(l|h)\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbp\w*$")


def read_chain_report(path):
    need_file(path, "chain report")
    chains = {}
    header_seen = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split(",")] if "," in text else text.split()
            if not header_seen and fields[0].lower() == "chain":
                header_seen = True
                continue
            header_seen = True
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: not 'chain position instance clock': {text}")
            chain, position = int(fields[0]), int(fields[1])
            chains.setdefault(chain, {})
            if position in chains[chain]:
                raise CheckError(f"{path}:{number}: chain {chain} position {position} given twice")
            chains[chain][position] = (fields[2].lstrip("\\"), fields[3])
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    ordered = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise CheckError(f"{path}: chain {chain} positions are not consecutive from 0")
        ordered[chain] = [positions[key] for key in sorted(positions)]
    return ordered


def passing(cell_type):
    for pattern, source, target, inverting in PASSING:
        if pattern.match(cell_type):
            return source, target, inverting
    if LATCH.match(cell_type):
        return "D", "Q", 0
    return None


def next_stage(netlist, bit, parity, end_bit, chain):
    found = []
    frontier = [(bit, parity)]
    seen = set()
    while frontier:
        current, current_parity = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == end_bit:
            found.append((None, current_parity))
        for cell, pin, _ in netlist.loads.get(current, []):
            cell_type = netlist.cells[cell]["type"]
            route = passing(cell_type)
            if pin == "SCD":
                found.append((cell, current_parity))
            elif route and pin == route[0]:
                frontier.append((netlist.pin_bit(cell, route[1]), current_parity ^ route[2]))
    if len(found) != 1:
        names = ", ".join(cell or f"scan_out[{chain}]" for cell, _ in found) or "nothing"
        raise CheckError(f"chain {chain}: scan path branches or stops, reaching {names}")
    return found[0]


def trace_chain(netlist, chain):
    start = netlist.port_bits("scan_in")[chain]
    end = netlist.port_bits("scan_out")[chain]
    order = []
    seen = set()
    bit, parity = start, 0
    while True:
        cell, parity = next_stage(netlist, bit, parity, end, chain)
        if cell is None:
            return order, parity
        if cell in seen:
            raise CheckError(f"chain {chain}: loops back to {cell}")
        seen.add(cell)
        order.append(cell)
        connections = netlist.cells[cell]["connections"]
        if "Q" in connections:
            bit = connections["Q"][0]
        elif "Q_N" in connections:
            bit, parity = connections["Q_N"][0], parity ^ 1
        else:
            raise CheckError(f"chain {chain}: {cell} has no Q")


def clock_root(netlist, bit, cache):
    path = []
    while bit not in cache:
        path.append(bit)
        if isinstance(bit, str):
            raise CheckError(f"a clock pin is tied to {bit}")
        driver = netlist.drivers.get(bit)
        if driver is None:
            ports = [name for name, _, direction in netlist.port_bit.get(bit, []) if direction == "input"]
            if not ports:
                raise CheckError("a clock net has no driver")
            cache[bit] = ports[0]
            break
        cell, pin, _ = driver
        cell_type = netlist.cells[cell]["type"]
        route = passing(cell_type)
        if CLOCK_GATE.match(cell_type) and pin == "GCLK":
            bit = netlist.pin_bit(cell, "CLK")
        elif route and pin == route[1]:
            bit = netlist.pin_bit(cell, route[0])
        else:
            raise CheckError(f"a clock comes from {cell} ({cell_type}) pin {pin}")
    root = cache[bit]
    for visited in path:
        cache[visited] = root
    return root


def check_structure(netlist, report_chains):
    misses = []
    lengths = {}
    parities = {}
    on_chain = set()
    roots = {}
    for chain in range(CHAINS):
        try:
            order, parity = trace_chain(netlist, chain)
        except CheckError as error:
            misses.append(str(error))
            continue
        listed = [name for name, _ in report_chains[chain]]
        if order != listed:
            differ = next((index for index, (a, b) in enumerate(zip(order, listed)) if a != b),
                          min(len(order), len(listed)))
            misses.append(f"chain {chain}: netlist has {len(order)} flops, report {len(listed)}, "
                          f"first difference at position {differ}")
        for name, clock in report_chains[chain]:
            if clock != CHAIN_CLOCKS[chain]:
                misses.append(f"chain {chain}: {name} is listed on {clock}, the chain belongs to "
                              f"{CHAIN_CLOCKS[chain]}")
            if name not in netlist.cells:
                misses.append(f"chain {chain}: {name} is not in the netlist")
                continue
            try:
                root = clock_root(netlist, netlist.pin_bit(name, "CLK"), roots)
            except CheckError as error:
                misses.append(f"chain {chain}: {name}: {error}")
                continue
            if root != clock:
                misses.append(f"chain {chain}: {name} is clocked from {root}, report says {clock}")
        lengths[chain] = len(order)
        parities[chain] = parity
        on_chain.update(order)

    flops = [name for name, cell in netlist.cells.items()
             if "CLK" in cell["connections"] and not CLOCK_GATE.match(cell["type"])]
    plain = [name for name in flops if PLAIN_FLOP.match(netlist.cells[name]["type"])]
    off_chain = [name for name in flops if name not in on_chain]
    if plain:
        misses.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    if off_chain and len(lengths) == CHAINS:
        misses.append(f"{len(off_chain)} flops are on no chain, first {off_chain[0]}")
    return lengths, parities, len(flops), misses


def patterns(chain, longest):
    walking = [1] + [0] * longest
    alternating = [(index >> 1) & 1 for index in range(longest)]
    generator = random.Random(chain + 1)
    pseudo_random = [generator.getrandbits(1) for _ in range(longest)]
    flush = [0] * longest
    return walking + alternating + pseudo_random + flush


def write_bench(path, netlist, top, cycles, stimulus_path):
    inputs = []
    outputs = []
    for name, port in netlist.ports.items():
        width = len(port["bits"])
        (inputs if port["direction"] == "input" else outputs).append((name, width))
    for required in ("clk", "ring_clk", "scan_en", "test_mode", "scan_in", "scan_out", "rst_n", "ring_rst_n"):
        netlist.port_bits(required)
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    for name, width in inputs:
        lines.append(f"  reg [{width - 1}:0] {name} = 0;")
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines += [
        f"  reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];",
        f"  reg [{CHAINS - 1}:0] sampled;",
        "  integer cycle;",
        "",
        f"  {top} dut (",
        ",\n".join(f"    .{name}({name})" for name, _ in inputs + outputs),
        "  );",
        "",
        f"  always #{PERIOD_NS / 2} clk = ~clk;",
        f"  initial begin #{PERIOD_NS / 4}; forever #{PERIOD_NS / 2} ring_clk = ~ring_clk; end",
        "",
        "  initial begin",
        f"    $readmemb(\"{stimulus_path}\", stimulus);",
        "    scan_en = 1;",
        "    test_mode = 1;",
        "    rst_n = 1;",
        "    ring_rst_n = 1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        f"      sampled[{RING_CHAIN - 1}:0] = scan_out[{RING_CHAIN - 1}:0];",
        f"      scan_in[{RING_CHAIN - 1}:0] = stimulus[cycle][{RING_CHAIN - 1}:0];",
        "      @(negedge ring_clk);",
        f"      sampled[{RING_CHAIN}] = scan_out[{RING_CHAIN}];",
        f"      scan_in[{RING_CHAIN}] = stimulus[cycle][{RING_CHAIN}];",
        "      $display(\"SAMPLE %b\", sampled);",
        "    end",
        "    $display(\"SHIFT DONE %0d\", cycle);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def shift(args, netlist, lengths, parities, work):
    longest = max(lengths.values())
    streams = {chain: patterns(chain, longest) for chain in range(CHAINS)}
    cycles = longest + len(streams[0])
    stimulus_path = os.path.join(work, "scan_in.txt")
    with open(stimulus_path, "w") as stimulus:
        for cycle in range(cycles):
            bits = [streams[chain][cycle] if cycle < len(streams[chain]) else 0
                    for chain in reversed(range(CHAINS))]
            stimulus.write("".join(map(str, bits)) + "\n")

    bench = os.path.join(work, "scan_shift_bench.v")
    write_bench(bench, netlist, args.top, cycles, stimulus_path)
    log = simulate(bench, "scan_shift_bench", args.netlist, work, args.timeout)

    samples = []
    done = False
    with open(log) as output:
        for line in output:
            if line.startswith("SAMPLE "):
                word = line.split()[1]
                if len(word) != CHAINS:
                    raise CheckError(f"{log}: unreadable sample {line.strip()}")
                samples.append(word[::-1])
            elif line.startswith("SHIFT DONE"):
                done = True
    if not done or len(samples) != cycles:
        raise CheckError(f"simulation ended after {len(samples)} of {cycles} shift cycles, log {log}")

    results = {}
    for chain in range(CHAINS):
        length = lengths[chain]
        compared = 0
        wrong = []
        for cycle in range(length, cycles):
            expected = str(streams[chain][cycle - length] ^ parities[chain]) \
                if cycle - length < len(streams[chain]) else None
            if expected is None:
                continue
            compared += 1
            if samples[cycle][chain] != expected:
                wrong.append(cycle)
        results[chain] = (compared, wrong)
    return cycles, results


def body():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--netlist", default=os.path.join(PROJECT, "build/final/cranesbill_mis.v"))
    parser.add_argument("--chains", default=os.path.join(PROJECT, "build/flow/reports/scan_chains.txt"))
    parser.add_argument("--top", default="cranesbill_mis")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = os.path.join(args.out, "scan_shift")
    os.makedirs(work, exist_ok=True)
    description = (
        f"Shift mode (scan_en, test_mode, rst_n and ring_rst_n at 1) with clk and ring_clk at "
        f"{1000 / PERIOD_NS:.0f} MHz, in Icarus with the kit's cell and SRAM models. A run-time copy of the "
        f"cell models delays every flop and latch output by {OUTPUT_DELAY} ns. Each chain is first traced "
        f"in the netlist from scan_in to scan_out and compared with the chain report. A walking one, a 0011 "
        f"pattern, a pseudo-random pattern and zeros are then shifted through all nine chains together, and "
        f"every bit at scan_out is compared once the chain's length has passed.")
    REPORT.start(os.path.join(args.out, "scan_shift.txt"), *textwrap.wrap(description, 100), "",
                 f"netlist  {os.path.abspath(args.netlist)}",
                 f"chains   {os.path.abspath(args.chains)}")
    report_chains = read_chain_report(args.chains)
    netlist = read_netlist(args.netlist, args.top, work, args.timeout)
    lengths, parities, flops, misses = check_structure(netlist, report_chains)
    REPORT.add(f"flops    {flops}", "")

    if misses:
        REPORT.add("chain report against the netlist:", *("  " + miss for miss in misses), "",
                   "simulation not run")
        return False, f"{len(misses)} structural misses, first: {misses[0]}"

    cycles, results = shift(args, netlist, lengths, parities, work)
    REPORT.add(f"{cycles} shift cycles", "",
               "| chain | clock | length | inverted | bits compared | mismatches | first at cycle |",
               "|---|---|---|---|---|---|---|")
    failed = 0
    compared_total = 0
    for chain in range(CHAINS):
        compared, wrong = results[chain]
        compared_total += compared
        failed += bool(wrong)
        clock = report_chains[chain][0][1] if report_chains[chain] else "-"
        REPORT.add(f"| {chain} | {clock} | {lengths[chain]} | {'yes' if parities[chain] else 'no'} | "
                   f"{compared} | {len(wrong)} | {wrong[0] if wrong else '-'} |")
    summary = (f"{CHAINS} chains, {sum(lengths.values())} flops, lengths {min(lengths.values())} to "
               f"{max(lengths.values())}, {compared_total} bits compared")
    if failed:
        return False, f"{failed} chains shift wrong; {summary}"
    return True, summary


if __name__ == "__main__":
    main("scan_shift", body)
