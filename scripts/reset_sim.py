#!/usr/bin/env python3
import argparse
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import DEFAULT_OUT, PROJECT, REPORT, CheckError, main, read_netlist, simulate

CLK_PERIOD_NS = 6.666
RING_PERIOD_NS = 40.0
RESET_NS = 200.0
FIRST_PERIOD_CYCLE = 64

# output, clock domain, and the condition under which it must be known
WATCHED = [
    ("rb_valid", "clk", None),
    ("rb_first", "clk", None),
    ("rb_listen", "clk", None),
    ("rb_i", "clk", "rb_valid === 1'b0"),
    ("rb_q", "clk", "rb_valid === 1'b0"),
    ("fm_out_period_start", "clk", None),
    ("fm_out_listen", "clk", None),
    ("ring_out_valid", "ring_clk", None),
    ("ring_out_first", "ring_clk", None),
]


def write_bench(path, netlist, top, cycles):
    inputs = []
    outputs = []
    for name, port in netlist.ports.items():
        (inputs if port["direction"] == "input" else outputs).append((name, len(port["bits"])))
    names = {name for name, _ in inputs + outputs}
    for required in ["clk", "ring_clk", "rst_n", "ring_rst_n", *(name for name, _, _ in WATCHED)]:
        if required not in names:
            raise CheckError(f"netlist has no port {required}")

    lines = ["`timescale 1ns/1ps", "module reset_sim_bench;"]
    for name, width in inputs:
        lines.append(f"  reg [{width - 1}:0] {name} = 0;")
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines += [
        "  integer cycle = 0;",
        "  integer seed = 1;",
        "  reg released = 0;",
        "  integer clk_samples = 0;",
        "  integer ring_samples = 0;",
    ]
    for name, _, _ in WATCHED:
        lines.append(f"  integer unknown_{name} = 0;")
        lines.append(f"  integer checked_{name} = 0;")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(f"    .{name}({name})" for name, _ in inputs + outputs),
        "  );",
        "",
        "  // clocks",
        f"  always #{CLK_PERIOD_NS / 2} clk = ~clk;",
        f"  initial begin #3; forever #{RING_PERIOD_NS / 2} ring_clk = ~ring_clk; end",
        "",
        "  // both resets together at their minimum length",
        "  initial begin",
        "    rst_n = 0;",
        "    ring_rst_n = 0;",
        f"    #{RESET_NS};",
        "    rst_n = 1;",
        "    ring_rst_n = 1;",
        "    released = 1;",
        "  end",
        "",
        "  // samples and frame markers, one frame opening at a period start",
        "  always @(negedge clk) begin",
        "    cycle = cycle + 1;",
    ]
    widths = dict(inputs)
    if "smp_valid" in widths:
        lines.append("    smp_valid = 1;")
    for name in ("smp_i", "smp_q"):
        if name in widths:
            lines.append(f"    {name} = $random(seed);")
    if "fm_in_period_start" in widths:
        lines.append(f"    fm_in_period_start = cycle >= {FIRST_PERIOD_CYCLE} && "
                     f"(cycle - {FIRST_PERIOD_CYCLE}) % 256 == 0;")
    if "fm_in_listen" in widths:
        lines.append(f"    fm_in_listen = cycle == {FIRST_PERIOD_CYCLE};")
    lines.append("  end")
    lines += [
        "",
        "  // ring words forwarded while idle",
        "  always @(negedge ring_clk) begin",
    ]
    if "ring_in_data" in widths:
        lines.append("    ring_in_data = $random(seed);")
    lines += ["  end", ""]

    for domain in ("clk", "ring_clk"):
        lines.append(f"  always @(negedge {domain}) if (released) begin")
        lines.append(f"    {'clk_samples' if domain == 'clk' else 'ring_samples'} = "
                     f"{'clk_samples' if domain == 'clk' else 'ring_samples'} + 1;")
        for name, watched_domain, condition in WATCHED:
            if watched_domain != domain:
                continue
            guard = f"if ({condition}) " if condition else ""
            lines += [
                f"    {guard}begin",
                f"      checked_{name} = checked_{name} + 1;",
                f"      if (^{name} === 1'bx) begin",
                f"        unknown_{name} = unknown_{name} + 1;",
                f"        if (unknown_{name} <= 3) $display(\"UNKNOWN {name} %0.3f %b\", $realtime, {name});",
                "      end",
                "    end",
            ]
        lines.append("  end")
        lines.append("")

    end_ns = cycles * CLK_PERIOD_NS
    lines += ["  initial begin", f"    #{end_ns:.3f};"]
    for name, _, _ in WATCHED:
        lines.append(f"    $display(\"COUNT {name} %0d %0d\", checked_{name}, unknown_{name});")
    lines += [
        "    $display(\"RESET SIM DONE %0d %0d\", clk_samples, ring_samples);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def body():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a netlist")
    parser.add_argument("--netlist", default=os.path.join(PROJECT, "build/final/cranesbill_mis.v"))
    parser.add_argument("--top", default="cranesbill_mis")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--cycles", type=int, default=1400, help="clk cycles simulated from time 0")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = os.path.join(args.out, "reset_sim")
    os.makedirs(work, exist_ok=True)
    description = (
        f"Four-state simulation (Icarus) of the netlist with the kit's cell and SRAM models. rst_n and "
        f"ring_rst_n are held low together for {RESET_NS:.0f} ns from time 0 while clk ({CLK_PERIOD_NS} ns) and "
        f"ring_clk ({RING_PERIOD_NS:.0f} ns) run, and are then released. Samples and frame markers are driven "
        f"from the start, with one frame opening at cycle {FIRST_PERIOD_CYCLE}. The ring inputs are idle, and "
        f"scan_en and test_mode are 0. The run lasts {args.cycles} clk cycles. Each output is sampled at every "
        f"falling edge of its clock after the release, rb_i and rb_q only while rb_valid is 0.")
    REPORT.start(os.path.join(args.out, "reset_sim.txt"), *textwrap.wrap(description, 100), "",
                 f"netlist  {os.path.abspath(args.netlist)}", "")
    netlist = read_netlist(args.netlist, args.top, work, args.timeout)
    bench = os.path.join(work, "reset_sim_bench.v")
    write_bench(bench, netlist, args.top, args.cycles)
    log = simulate(bench, "reset_sim_bench", args.netlist, work, args.timeout)

    counts = {}
    first = {}
    samples = None
    with open(log) as output:
        for line in output:
            fields = line.split()
            if line.startswith("COUNT ") and len(fields) == 4:
                counts[fields[1]] = (int(fields[2]), int(fields[3]))
            elif line.startswith("UNKNOWN ") and len(fields) == 4:
                first.setdefault(fields[1], (fields[2], fields[3]))
            elif line.startswith("RESET SIM DONE") and len(fields) == 5:
                samples = (int(fields[3]), int(fields[4]))
    missing = [name for name, _, _ in WATCHED if name not in counts]
    if samples is None or missing:
        raise CheckError(f"simulation did not finish, log {log}")

    REPORT.add("| output | clock | samples | unknown | first unknown (ns, value) |", "|---|---|---|---|---|")
    unknown = []
    unsampled = []
    for name, domain, _ in WATCHED:
        checked, bad = counts[name]
        if checked == 0:
            unsampled.append(name)
        if bad:
            unknown.append(name)
        seen = f"{first[name][0]}, {first[name][1]}" if name in first else "-"
        REPORT.add(f"| {name} | {domain} | {checked} | {bad} | {seen} |")
    summary = f"{samples[0]} clk and {samples[1]} ring_clk samples after release"
    if unknown or unsampled:
        found = []
        if unknown:
            found.append(f"unknown after reset: {', '.join(unknown)}")
        if unsampled:
            found.append(f"never sampled: {', '.join(unsampled)}")
        return False, f"{'; '.join(found)}; {summary}"
    return True, f"no watched output unknown; {summary}"


if __name__ == "__main__":
    main("reset_sim", body)
