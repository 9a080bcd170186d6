#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import DEFAULT_OUT, PROJECT, REPORT, CheckError, liberty_for, main, need_file, need_tool, run

CORNERS = ["slow", "typ", "fast"]
LIMIT_PCT = 5.0
TOP = "cranesbill_mis"
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_accuracy.tcl")

# clk and ring_clk are asynchronous and their crossings are bounded by set_max_delay, so the
# timer's note that they share no period is expected on every search across both
EXPECTED_WARNINGS = [re.compile(r"Warning 1010: No common period was found between clocks \S+ and \S+\.$")]

KINDS = ["setup", "hold", "clock_to_output", "input_to_output", "clear", "insertion_min", "insertion_max"]


def views_for(views, corner):
    return {
        "model": need_file(os.path.join(views, f"{TOP}_{corner}.lib"), f"{corner} Liberty model"),
        "spef": need_file(os.path.join(views, f"{TOP}_{corner}.spef"), f"{corner} SPEF"),
        "netlist": need_file(os.path.join(views, f"{TOP}.v"), "netlist"),
        "sdc": need_file(os.path.join(views, f"{TOP}_func.sdc"), "hand-off SDC"),
    }


def netlist_ports(netlist):
    # the top module's header, as write_verilog lays it out
    with open(netlist) as source:
        text = source.read(1 << 20)
    header = re.search(rf"^module {TOP} \(([^;]*)\);\n(.*?)\n(?! (?:input|output|inout)\b)", text, re.S | re.M)
    if not header:
        raise CheckError(f"{netlist}: no module {TOP} with its port declarations")
    names = [name.strip() for name in header.group(1).split(",")]
    ports = []
    for line in header.group(2).splitlines():
        match = re.fullmatch(r" (input|output|inout) (?:\[(\d+):(\d+)\] )?(\w+);", line)
        if not match:
            raise CheckError(f"{netlist}: unreadable port declaration: {line.strip()}")
        ports.append((match.group(1), match.group(2), match.group(3), match.group(4)))
    if sorted(port[3] for port in ports) != sorted(names):
        raise CheckError(f"{netlist}: the port list and the declarations of {TOP} differ")
    return ports


def port_bits(ports):
    bits = {}
    for direction, high, low, name in ports:
        if high is None:
            bits[name] = direction
            continue
        step = 1 if int(low) >= int(high) else -1
        for index in range(int(high), int(low) + step, step):
            bits[f"{name}[{index}]"] = direction
    return bits


def write_wrapper(ports, path):
    lines = [f"module model_top ({', '.join(port[3] for port in ports)});"]
    for direction, high, low, name in ports:
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {direction} {width}{name};")
    lines += [f"  {TOP} u_model ({', '.join(f'.{port[3]}({port[3]})' for port in ports)});", "endmodule"]
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def time_resolution(model):
    # the last written digit of the model's values, in ns
    with open(model) as source:
        text = source.read()
    unit = re.search(r'^\s*time_unit\s*:\s*"1(ns|ps)"\s*;', text, re.M)
    if not unit:
        raise CheckError(f"{model}: no time_unit of 1ns or 1ps")
    digits = 0
    for values in re.findall(r"values\s*\(([^)]*)\)", text):
        for number in re.findall(r"-?\d+\.(\d+)", values):
            digits = max(digits, len(number))
    if digits == 0:
        raise CheckError(f"{model}: no values with decimals")
    return (1.0 if unit.group(1) == "ns" else 1e-3) * 10.0 ** -digits


def run_sta(side, corner, env, work, timeout):
    result_path = os.path.join(work, f"{corner}_{side}.txt")
    log_path = os.path.join(work, f"{corner}_{side}.log")
    if os.path.exists(result_path):
        os.remove(result_path)
    env = dict(os.environ, TMPDIR="/tmp", MODEL_SIDE=side, MODEL_TOP=TOP, MODEL_RESULT=result_path, **env)
    start = time.monotonic()
    run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", SCRIPT], log_path, timeout, env=env)
    seconds = time.monotonic() - start
    with open(log_path) as log:
        for line in log.read().splitlines()[2:]:
            if re.match(r"(Error|Warning)\b", line) and not any(pattern.match(line) for pattern in EXPECTED_WARNINGS):
                raise CheckError(f"{corner} {side}: {line.strip()} (log {log_path})")
    return read_result(need_file(result_path, f"{corner} {side} result")), seconds


def read_latency(lines, path, number):
    # report_clock_latency: one section for each source edge, each with a min and max latency
    found = {}
    edge = None
    for offset, line in enumerate(lines):
        text = line.strip()
        section = re.fullmatch(r"(rise|fall) -> (rise|fall)", text)
        total = re.fullmatch(r"(-?\d+\.\d+) +(-?\d+\.\d+) latency", text)
        if section:
            edge = section.group(1)
        elif total and edge:
            found[edge] = (float(total.group(1)), float(total.group(2)))
        elif not (text == "" or re.fullmatch(r"Clock \S+|min +max|-+", text)
                  or re.fullmatch(r"(-?\d+\.\d+ +){1,2}(source latency|internal clock latency)", text)
                  or re.fullmatch(r"(-?\d+\.\d+ +)?-?\d+\.\d+ +(network latency \S+|skew)", text)):
            raise CheckError(f"{path}:{number + offset}: unreadable line: {line}")
    if set(found) != {"rise", "fall"}:
        raise CheckError(f"{path}:{number}: latency of the {' and '.join(sorted({'rise', 'fall'} - set(found)))} "
                         "edge missing")
    return found


def read_result(path):
    measured = {"arcs": {}, "model_ports": {}, "clock_ports": {}, "constants": {}, "resets": set(), "freed": {},
                "widths": [], "problems": [], "drivers_left_out": 0, "done": False}
    with open(path) as result:
        lines = result.read().splitlines()
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        key, _, rest = line.partition(" ")
        fields = rest.split()
        if key == "slew" and len(fields) == 2:
            measured["slew"] = (float(fields[0]), float(fields[1]))
        elif key == "input_driver" and len(fields) == 2:
            measured["driver"] = (fields[0], float(fields[1]))
        elif key == "arc" and len(fields) == 6 and fields[0] in KINDS[:5]:
            kind, port, related, edge, transition, value = fields
            arc = (kind, port, related, edge, transition)
            if arc in measured["arcs"]:
                raise CheckError(f"{path}:{number}: arc given twice: {line}")
            measured["arcs"][arc] = float(value) * 1e9
        elif key == "latency" and len(fields) == 2:
            port = fields[1]
            end = lines.index("latency_end", number)
            report = [text[2:] if text.startswith("| ") else None for text in lines[number:end]]
            if None in report:
                raise CheckError(f"{path}:{number + report.index(None) + 1}: unreadable line in the latency report")
            for edge, (early, late) in read_latency(report, path, number + 1).items():
                measured["arcs"][("insertion_min", port, "-", edge, edge)] = early
                measured["arcs"][("insertion_max", port, "-", edge, edge)] = late
            number = end + 1
        elif key == "model_port" and len(fields) == 2:
            measured["model_ports"][fields[0]] = fields[1]
        elif key == "clock_port" and len(fields) == 2:
            measured["clock_ports"][fields[0]] = fields[1]
        elif key == "constant" and len(fields) == 2:
            measured["constants"][fields[0]] = fields[1]
        elif key == "reset" and len(fields) == 1:
            measured["resets"].add(fields[0])
        elif key == "width" and len(fields) == 2:
            measured["widths"].append(f"{fields[0]} ({'low' if fields[1] == 'fall' else 'high'})")
        elif key == "freed" and len(fields) == 2:
            measured["freed"][fields[0]] = fields[1]
        elif key == "driver_left_out" and not fields:
            measured["drivers_left_out"] += 1
        elif key == "slew_mismatch" and len(fields) == 4:
            measured["problems"].append(f"{fields[0]} has a {fields[1]} of {fields[2]} ns, not the {fields[3]} ns "
                                        "set; a set_driving_cell in the SDC takes precedence over it")
        elif key == "unhandled" and len(fields) == 3:
            measured["problems"].append(f"{fields[0]}: arc from {fields[1]} of a kind not compared ({fields[2]})")
        elif key == "done" and not fields:
            measured["done"] = True
        else:
            raise CheckError(f"{path}:{number}: unreadable line: {line}")
    if not measured["done"]:
        raise CheckError(f"{path}: the sta session stopped before it finished")
    if "slew" not in measured:
        raise CheckError(f"{path}: no input transition")
    return measured


def arc_name(arc):
    kind, port, related, edge, transition = arc
    if kind.startswith("insertion"):
        return f"{kind} {port} {edge}"
    return f"{kind} {port} from {related} {edge} {transition}"


def compare(corner, model, block, bits, floor):
    misses = []
    rows = []
    for problem in model["problems"] + block["problems"]:
        misses.append(f"{corner}: {problem}")

    # ports
    extra = sorted(set(model["model_ports"]) - set(bits))
    lacking = sorted(set(bits) - set(model["model_ports"]))
    if extra or lacking:
        misses.append(f"{corner}: model ports differ from the netlist's (model only: {', '.join(extra) or 'none'}; "
                      f"netlist only: {', '.join(lacking) or 'none'})")
    covered = {arc[1] for arc in model["arcs"]} | {arc[2] for arc in model["arcs"]}
    for port in sorted(bits):
        constant = port in block["constants"]
        if constant and any(port in (arc[1], arc[2]) for arc in list(model["arcs"]) + list(block["arcs"])):
            misses.append(f"{corner}: {port} is held at {block['constants'][port]} by the SDC but has an arc")
        elif not constant and port not in covered:
            misses.append(f"{corner}: {port} has no arc in the model")
        elif not constant and not any(port in (arc[1], arc[2]) for arc in block["arcs"]):
            misses.append(f"{corner}: {port} has no arc in the routed block")

    # resets, as the model carries them
    carried = {reset: {arc[0] for arc in model["arcs"] if reset in arc[1:3]} for reset in block["resets"]}
    left_out = set()
    for arc in block["arcs"]:
        reset = next((port for port in arc[1:3] if port in carried), None)
        if reset and arc[0] not in carried[reset] and arc not in model["arcs"]:
            left_out.add((reset, arc[0]))

    # insertion, where the model has it
    with_insertion = {arc[1] for arc in model["arcs"] if arc[0].startswith("insertion")}
    for arc in block["arcs"]:
        if arc[0].startswith("insertion") and arc[1] not in with_insertion:
            left_out.add((arc[1], "insertion"))

    # arcs
    for arc in sorted(set(model["arcs"]) | set(block["arcs"]), key=lambda arc: (KINDS.index(arc[0]), arc[1:])):
        reset = next((port for port in arc[1:3] if port in carried), None)
        if reset and (reset, arc[0]) in left_out:
            continue
        if arc[0].startswith("insertion") and arc[1] not in with_insertion:
            continue
        if arc not in block["arcs"]:
            misses.append(f"{corner}: {arc_name(arc)} is in the model but not in the routed block")
            continue
        if arc not in model["arcs"]:
            misses.append(f"{corner}: {arc_name(arc)} is in the routed block but not in the model")
            continue
        model_value = model["arcs"][arc]
        block_value = block["arcs"][arc]
        difference = model_value - block_value
        error = 100.0 * abs(difference) / abs(block_value) if block_value else float("inf")
        passed = abs(difference) <= floor or error <= LIMIT_PCT
        rows.append((corner, arc, model_value, block_value, difference, error, passed))
        if not passed:
            misses.append(f"{corner}: {arc_name(arc)} model {model_value:.5f} ns, block {block_value:.5f} ns, "
                          f"{error:.2f}% off")
    return rows, misses, left_out


def format_row(row):
    corner, arc, model_value, block_value, difference, error, passed = row
    kind, port, related, edge, transition = arc
    shown = f"{error:7.2f}%" if error != float("inf") else "    inf"
    return (f"{corner:5} {kind:15} {port:18} {related:9} {edge:4} {transition:4} {model_value:10.5f} "
            f"{block_value:10.5f} {difference * 1000:9.2f} {shown} {'pass' if passed else 'FAIL'}")


def check(args, views, out):
    need_tool("sta")
    need_file(SCRIPT, "sta script")
    work = os.path.join(out, "work")
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(out):
        if name.endswith(".txt"):
            os.remove(os.path.join(out, name))
    bits = None
    rows = []
    misses = []
    conditions = []
    for corner in args.corners:
        files = views_for(views, corner)
        liberty = liberty_for(args, corner)
        if bits is None:
            ports = netlist_ports(files["netlist"])
            bits = port_bits(ports)
            wrapper = os.path.join(work, "model_top.v")
            write_wrapper(ports, wrapper)
        floor = time_resolution(files["model"])
        common = {"MODEL_LIBERTY": " ".join(liberty), "MODEL_LOAD": str(args.load)}
        model, model_seconds = run_sta("model", corner, dict(common, MODEL_VIEW=files["model"],
                                                              MODEL_WRAPPER=wrapper), work, args.timeout)
        slew_rise, slew_fall = model["slew"]
        if "driver" not in model:
            raise CheckError(f"{corner}: the model session named no driver for the input transition")
        timed = sorted({port for arc in model["arcs"] for port in arc[1:3]} & set(bits))
        block, block_seconds = run_sta("block", corner, dict(common, MODEL_NETLIST=files["netlist"],
                                                              MODEL_SPEF=files["spef"], MODEL_SDC=files["sdc"],
                                                              MODEL_SLEW_RISE=str(slew_rise),
                                                              MODEL_SLEW_FALL=str(slew_fall),
                                                              MODEL_TIMED_PORTS=" ".join(timed)),
                                       work, args.timeout)
        corner_rows, corner_misses, left_out = compare(corner, model, block, bits, floor)
        rows += corner_rows
        misses += corner_misses
        conditions.append({"corner": corner, "slew": (slew_rise, slew_fall), "driver": model["driver"],
                           "floor": floor, "count": len(corner_rows), "seconds": model_seconds + block_seconds,
                           "constants": sorted(block["constants"]), "left_out": sorted(left_out),
                           "resets": {reset: sorted({arc[0] for arc in model["arcs"] if reset in arc[1:3]})
                                      for reset in sorted(block["resets"])},
                           "drivers": block["drivers_left_out"], "freed": block["freed"],
                           "widths": model["widths"]})
        with open(os.path.join(out, f"{corner}.txt"), "w") as listing:
            listing.write("\n".join(format_row(row) for row in corner_rows) + "\n")
        for row in corner_rows:
            print(format_row(row))
    return rows, misses, conditions


def scaled_copy(views, corners, target, folder):
    # the views with one arc of the Liberty models scaled by 1.1, every other file linked
    pin, timing_type = target.rsplit(":", 1)
    for name in os.listdir(views):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(folder, name))
    for corner in corners:
        name = f"{TOP}_{corner}.lib"
        with open(os.path.join(views, name)) as source:
            text = source.read()
        start = text.find(f'pin("{pin}")')
        group = re.compile(r"timing\s*\(\s*\)\s*\{")
        scaled = None
        for match in group.finditer(text, start if start >= 0 else len(text)):
            depth, end = 1, match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            body = text[match.start():end]
            if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", body):
                body = re.sub(r'values\s*\(([^)]*)\)', lambda values: re.sub(
                    r"-?\d+\.\d+", lambda number: f"{float(number.group()) * 1.1:.5f}", values.group()), body)
                scaled = text[:match.start()] + body + text[end:]
                break
            if re.match(r"\s*\}", text[end:]):
                break
        if scaled is None:
            raise CheckError(f"{name}: no {timing_type} group under pin {pin}")
        os.remove(os.path.join(folder, name))
        with open(os.path.join(folder, name), "w") as copy:
            copy.write(scaled)


def body():
    parser = argparse.ArgumentParser(description="boundary arcs of the Liberty models against the routed block")
    parser.add_argument("--views", default=os.path.join(PROJECT, "build/views"))
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}-liberty", nargs="+", default=[])
    parser.add_argument("--load", type=float, default=0.020, help="output load, pF")
    parser.add_argument("--scaled-arc", metavar="PIN:TIMING_TYPE",
                        help="check a copy of the views with this arc scaled by 1.1, and pass only if that fails")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if args.scaled_arc:
        return scaled_check(args)

    out = os.path.join(args.out, "model_accuracy")
    os.makedirs(out, exist_ok=True)
    REPORT.start(os.path.join(out, "summary.txt"), *textwrap.wrap(
        f"Each boundary arc of the Liberty models in {args.views} against the routed block's own timing at the "
        f"same corner, both timed by OpenSTA. The block is the netlist with that corner's SPEF and the kit's and "
        f"SRAMs' Liberty, under the hand-off SDC without its derates, which write_timing_model leaves out too, "
        f"and without its driving cells. Every output drives {args.load * 1000:.0f} fF. Every input, clocks "
        f"included, sees the transition that the models are written at, measured as they measure it by "
        f"flow/views/input_transition.tcl: the output transition of the driving cell named below into its load "
        f"from an ideal input, at the same corner. Setup and hold count from the pins as write_timing_model "
        f"defines them: data delay from the port less the capture clock's delay from its port, plus the "
        f"register's setup (or the negative of both, plus its hold), for rising and falling data at the active "
        f"clock edge. Clock to output is the latest "
        f"rising and falling arrival after each launching edge, from the clock's port, and insertion the earliest "
        f"and latest register clock arrival. Resets are compared as the model carries them. An arc passes within "
        f"{LIMIT_PCT:g}% of the block's value, or within the last written digit of the model's values.", 100), "")
    views = os.path.abspath(args.views)
    if not os.path.isdir(views):
        raise CheckError(f"views folder not found: {views}")
    rows, misses, conditions = check(args, views, out)

    REPORT.add("| corner | input slew rise, fall (ps) | floor (ps) | arcs | worst arc | model (ns) | block (ns) "
               "| error | time (s) |", "|---|---|---|---|---|---|---|---|---|")
    for condition in conditions:
        corner_rows = [row for row in rows if row[0] == condition["corner"]]
        if corner_rows:
            worst = max(corner_rows, key=lambda row: row[5])
            shown = (f"{arc_name(worst[1])} | {worst[2]:.5f} | {worst[3]:.5f} | {worst[5]:.2f}%")
        else:
            shown = "none | - | - | -"
        slew_rise, slew_fall = condition["slew"]
        REPORT.add(f"| {condition['corner']} | {slew_rise * 1000:.1f}, {slew_fall * 1000:.1f} | "
                   f"{condition['floor'] * 1000:g} | {condition['count']} | {shown} | {condition['seconds']:.0f} |")
    drivers = sorted({condition["driver"] for condition in conditions})
    REPORT.add("", "Input transition: " + ", ".join(f"{driver} into {load * 1000:g} fF from an ideal input"
                                                    for driver, load in drivers) + ".")
    notes = []
    for condition in conditions:
        corner = condition["corner"]
        if condition["constants"]:
            notes.append(f"{corner}: held constant by the SDC, without an arc on either side: "
                         f"{', '.join(condition['constants'])}.")
        for reset, kinds in condition["resets"].items():
            notes.append(f"{corner}: reset {reset} is compared as the model carries it "
                         f"({', '.join(kinds) or 'no arc'}).")
        for port, kind in condition["left_out"]:
            if kind == "insertion":
                notes.append(f"{corner}: the model has no insertion arcs for {port}, so they are not compared.")
            else:
                notes.append(f"{corner}: the block's {kind} arcs of reset {port} are not in the model and are not "
                             "compared.")
        for port, value in condition["freed"].items():
            notes.append(f"{corner}: {port} is held at {value} by the SDC, but the model times it, so the block "
                         "is timed with it free.")
        if condition["widths"]:
            notes.append(f"{corner}: the model's minimum pulse widths of {', '.join(condition['widths'])} are limits "
                         "of the interface, not timing of the block, and are not compared.")
        if condition["drivers"]:
            notes.append(f"{corner}: the SDC's set_driving_cell was left out.")
    if notes:
        REPORT.add("", *notes)
    REPORT.add("", f"Every arc: {', '.join(os.path.join(out, corner + '.txt') for corner in args.corners)}.")
    if misses:
        REPORT.add("", "misses:", *("  " + miss for miss in misses))
        for miss in misses:
            print(miss)
        return False, f"{len(misses)} misses, first: {misses[0]}"
    worst = max(rows, key=lambda row: row[5])
    return True, (f"{len(rows)} arcs within {LIMIT_PCT:g}% at {', '.join(args.corners)}, worst "
                  f"{arc_name(worst[1])} at {worst[0]} {worst[5]:.2f}% off")


def scaled_check(args):
    folder = tempfile.mkdtemp(prefix="model_accuracy_", dir="/tmp")
    try:
        scaled_copy(os.path.abspath(args.views), args.corners, args.scaled_arc, folder)
        out = os.path.join(folder, "out")
        command = [sys.executable, os.path.abspath(__file__), "--views", folder, "--out", out,
                   "--corners", *args.corners, "--load", str(args.load),
                   "--timeout", str(args.timeout)]
        for corner in args.corners:
            command += [f"--{corner}-liberty", *liberty_for(args, corner)]
        print(" ".join(command))
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(result.stdout, end="")
        failing = [line for line in result.stdout.splitlines() if line.endswith(" FAIL")]
        verdict = re.search(r"^model_accuracy: FAIL (\d+) misses", result.stdout, re.M)
        pin = args.scaled_arc.rsplit(":", 1)[0]
        if result.returncode == 0:
            return False, f"the check passed on a model with {args.scaled_arc} scaled by 1.1"
        if not verdict or int(verdict.group(1)) != len(failing) or any(line.split()[2] != pin for line in failing):
            return False, "the check failed, but not only on the scaled arc"
        return True, f"the check failed on {len(failing)} arcs of {pin}, the arc scaled by 1.1, and nowhere else"
    finally:
        shutil.rmtree(folder, ignore_errors=True)


if __name__ == "__main__":
    main("model_accuracy", body)
