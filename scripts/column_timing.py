#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import DEFAULT_OUT, PROJECT, REPORT, CheckError, liberty_for, main, need_file, need_tool, run
from clock_tree import spef_for

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
TOP = "cranesbill_mis_column"
BLOCK = "cranesbill_mis"
INSTANCES = ["u_ch0", "u_ch1", "u_ch2", "u_ch3"]
CHANNELS = range(len(INSTANCES))
MEMORIES = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "column_timing.tcl")

MAX_INSERTION = 2.7
MAX_SKEW = 0.6
MAX_PIN_SPREAD = 0.040

# Requirements' port budgets in ns, (max, min) against the mean register arrival. The scan
# chains take the sample and range-bin budgets, as in the block's own constraints.
def budgets():
    rows = []
    for channel in CHANNELS:
        rows += [(f"ch{channel}_smp_*", "clk", "input", 2.9, 0.0),
                 (f"ch{channel}_rb_*", "clk", "output", 3.6, 0.0)]
        rows += [(f"ch{channel}_scan_in[{bit}]", "clk", "input", 2.9, 0.0) for bit in range(8)]
        rows += [(f"ch{channel}_scan_out[{bit}]", "clk", "output", 3.6, 0.0) for bit in range(8)]
        rows += [(f"ch{channel}_scan_in[8]", "ring_clk", "input", 2.9, 0.0),
                 (f"ch{channel}_scan_out[8]", "ring_clk", "output", 3.6, 0.0)]
    rows += [("fm_in_*", "clk", "input", 3.2, 0.0), ("fm_out_*", "clk", "output", 3.2, 0.0),
             ("ring_in_*", "ring_clk", "input", 18.0, 0.0), ("ring_out_*", "ring_clk", "output", 18.0, 0.0)]
    return rows


# (group, kind, objects): ports by interface, and the links between abutted instances
def groups():
    rows = []
    for channel in CHANNELS:
        rows += [(f"ch{channel}_samples", "ports_from", f"ch{channel}_smp_*"),
                 (f"ch{channel}_range_bins", "ports_to", f"ch{channel}_rb_*"),
                 (f"ch{channel}_scan_in", "ports_from", f"ch{channel}_scan_in*"),
                 (f"ch{channel}_scan_out", "ports_to", f"ch{channel}_scan_out*")]
    rows += [("markers_in", "ports_from", "fm_in_*"), ("markers_out", "ports_to", "fm_out_*"),
             ("ring_in", "ports_from", "ring_in_*"), ("ring_out", "ports_to", "ring_out_*")]
    for channel in list(CHANNELS)[1:]:
        rows += [(f"markers_u_ch{channel - 1}_u_ch{channel}", "pins_through", f"u_ch{channel}/fm_in_*"),
                 (f"ring_u_ch{channel - 1}_u_ch{channel}", "pins_through", f"u_ch{channel}/ring_in_*")]
    return rows


def views_liberty(args, corner, kind):
    # flat: the kit's cells and memories; models: the kit's cells and the block's model
    files = liberty_for(args, corner)
    memories = [path for path in files if os.path.basename(path).startswith("RM_IHPSG13")]
    for memory in MEMORIES:
        if not any(os.path.basename(path).startswith(memory) for path in memories):
            raise CheckError(f"no {corner} Liberty of {memory} among --{corner}-liberty")
    if kind == "flat":
        return files
    model = need_file(os.path.join(args.block_views, f"{BLOCK}_{corner}.lib"), f"{corner} block Liberty")
    return [path for path in files if path not in memories] + [model]


def scaled_spef(source, factor, path):
    # a copy with every capacitance of one instance scaled, the bad input of the check
    with open(source) as text, open(path, "w") as copy:
        for line in text:
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                copy.write(f"*C_UNIT {float(match.group(1)) * factor:g} {match.group(2)}\n")
                copy.write(text.read())
                return path
            copy.write(line)
    raise CheckError(f"{source}: no C_UNIT line")


def spef_nets(path, wanted):
    """Units and the wanted D_NETs of a SPEF file, names unmapped: {net: (conn, cap, res)}."""
    names, units, nets = {}, {}, {}
    section, current = None, None

    def unmapped(token):
        head, colon, tail = token.partition(":")
        return names.get(head, head) + colon + tail if head.startswith("*") else token

    with open(need_file(path, "SPEF")) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                units[key] = (float(fields[1]), fields[2].upper())
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
            elif key == "*D_NET":
                section, current = "net", (unmapped(fields[1]), [], [], [])
            elif current and key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif current and key == "*END":
                if wanted(current[0], current[1]):
                    nets[current[0]] = current[1:]
                section, current = None, None
            elif current and section == "*CONN":
                current[1].append([unmapped(field) if field.startswith("*") and index == 1 else field
                                   for index, field in enumerate(fields)])
            elif current and section in ("*CAP", "*RES"):
                current[2 if section == "*CAP" else 3].append([unmapped(field) for field in fields[1:]])
    if units.get("*R_UNIT", (None, None))[1] != "OHM" or units.get("*C_UNIT", (None, None))[1] not in ("PF", "FF"):
        raise CheckError(f"{path}: unexpected units {units}")
    farads = units["*C_UNIT"][0] * (1 if units["*C_UNIT"][1] == "PF" else 1e-3)
    return farads * 1.0, units["*R_UNIT"][0], nets


def stitch(boundary, block_spef, scale, column_spef, path):
    """One SPEF of the nets that cross an instance's edge, each whole: the column's part and every instance's."""
    parts, outside, ports = {}, {}, {}
    for line in boundary:
        if line[0] == "boundary":
            parts.setdefault(line[3], []).append((line[1], line[2]))
        elif line[0] == "port":
            ports.setdefault(line[1], []).append((line[2], "I" if line[3] == "input" else "O"))
        elif line[0] == "cell":
            outside.setdefault(line[1], []).append((line[2], "I" if line[3] == "input" else "O", line[4]))
    block_farads, block_ohms, block_nets = spef_nets(block_spef, lambda net, conn: any(row[0] == "*P" for row in conn))
    by_port = {row[1].replace("\\", ""): (net, conn, cap, res) for net, (conn, cap, res) in block_nets.items() for row in conn if row[0] == "*P"}
    column_farads, column_ohms, column_nets = (spef_nets(column_spef, lambda net, conn: net in parts) if column_spef
                                                 else (1.0, 1.0, {}))
    junction = {}
    for net, members in parts.items():
        for instance, port in members:
            junction[instance, port] = f"{net}:{10000000 * (INSTANCES.index(instance) + 1)}"

    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{TOP}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "scripts/column_timing.py"',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :',
             '*BUS_DELIMITER []', '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '']
    for net, members in sorted(parts.items()):
        conn, caps, resistors = [], [], []

        def node_of(token, local, instance, base):
            if instance is None:
                head, _, tail = token.partition(":")
                if head in INSTANCES:
                    return junction.get((head, tail.replace("\\", "")), token)
                return token
            if token.replace("\\", "") == local[1]:
                return junction[instance, local[1]]
            head, _, tail = token.partition(":")
            if head == local[0]:
                return f"{net}:{base + int(tail)}"
            return f"{instance}/{token}"

        def add(rows, farads, ohms, local, instance, base, factor):
            for row in rows[0]:
                if row[0] == "*P" and instance is not None:
                    continue
                if row[0] == "*I" and instance is None and row[1].partition(":")[0] in INSTANCES:
                    continue
                conn.append([row[0], node_of(row[1], local, instance, base), *row[2:]])
            pins = {row[1] for row in rows[0]}
            for row in rows[1]:
                # a coupling capacitance is taken to ground at this net's own node
                own = [token for token in row[:-1] if token in pins or token.replace("\\", "") == local[1]
                       or token.partition(":")[0] == local[0]]
                if not own:
                    raise CheckError(f"{net}: capacitance on no node of the net: {' '.join(row)}")
                caps.append((node_of(own[0], local, instance, base), float(row[-1]) * farads * factor))
            for row in rows[2]:
                resistors.append((node_of(row[0], local, instance, base), node_of(row[1], local, instance, base),
                                  float(row[2]) * ohms))

        if net in column_nets:
            add(column_nets[net], column_farads, column_ohms, (net, None), None, 0, 1.0)
        else:
            hub = f"{net}:1"
            for port, direction in ports.get(net, []):
                conn.append(["*P", port, direction])
                resistors.append((hub, port, 0.001))
            for pin, direction, cell in outside.get(net, []):
                conn.append(["*I", pin, direction, "*D", cell])
                resistors.append((hub, pin, 0.001))
            for instance, port in members:
                resistors.append((hub, junction[instance, port], 0.001))
        for instance, port in members:
            if port not in by_port:
                continue
            local, rows = by_port[port][0], by_port[port][1:]
            add(rows, block_farads, block_ohms, (local, port), instance, 10000000 * (INSTANCES.index(instance) + 1),
                scale.get(instance, 1.0))
        lines.append(f"*D_NET {net} {sum(value for _, value in caps):.6g}")
        lines.append("*CONN")
        lines += [" ".join(row) for row in conn]
        lines.append("*CAP")
        lines += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(caps, 1)]
        lines.append("*RES")
        lines += [f"{index} {one} {other} {value:.6g}" for index, (one, other, value) in enumerate(resistors, 1)]
        lines += ["*END", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return path


def extract(args, work):
    # the column's parasitics by the block views' own extraction, so both levels match
    folder = os.path.join(work, "parasitics")
    os.makedirs(folder, exist_ok=True)
    env = dict(os.environ, VIEWS_DIR=folder, VIEWS_DB=os.path.abspath(need_file(args.odb, "column database")))
    script = os.path.join(PROJECT, "flow", "views", "parasitics.tcl")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
        os.path.join(folder, "extract.log"), args.timeout, env=env)
    spefs = []
    for corner in CORNERS:
        written = need_file(os.path.join(folder, f"{BLOCK}_{corner}.spef"), f"extracted {corner} SPEF")
        named = os.path.join(folder, f"{TOP}_{corner}.spef")
        os.replace(written, named)
        spefs.append(named)
    # the session also writes the column's netlist under the block's name, which is not used
    os.remove(os.path.join(folder, f"{BLOCK}.v"))
    return spefs


def boundary(args, work):
    # the nets that cross an instance's edge, from a session that only links the column
    path = os.path.join(work, "boundary.txt")
    env = dict(os.environ, COLUMN_KIND="boundary", COLUMN_RESULT=path, COLUMN_TOP=TOP,
               COLUMN_LIBERTY=" ".join(os.path.abspath(file) for file in views_liberty(args, args.corners[0], "flat")),
               COLUMN_NETLISTS=" ".join(os.path.abspath(need_file(file, "netlist")) for file in (args.block_netlist, args.netlist)),
               COLUMN_INSTANCES=" ".join(INSTANCES))
    run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], os.path.join(work, "boundary.log"), args.timeout, env=env)
    rows = [line.split() for line in open(need_file(path, "boundary list"))]
    if not rows or rows[-1] != ["done"]:
        raise CheckError(f"{path}: the session stopped before it finished")
    for row in rows[:-1]:
        if not (row[0] == "boundary" and len(row) == 4 or row[0] == "port" and len(row) == 4 or row[0] == "cell" and len(row) == 5):
            raise CheckError(f"{path}: unreadable line: {' '.join(row)}")
    if sum(row[0] == "boundary" for row in rows) < len(INSTANCES):
        raise CheckError(f"{path}: the instances meet no net of the column")
    return rows[:-1]


def session(args, kind, mode, corner, work, means=None):
    name = f"{kind}_{mode}_{corner}"
    result = os.path.join(work, f"{name}.txt")
    if os.path.exists(result):
        os.remove(result)
    liberty = views_liberty(args, corner, kind)
    block_spefs = []
    if kind == "flat":
        for instance in INSTANCES:
            spef = os.path.abspath(spef_for(args.block_spef, corner))
            if instance in args.scale:
                spef = scaled_spef(spef, args.scale[instance], os.path.join(work, f"{instance}_{corner}_scaled.spef"))
            block_spefs += [instance, spef]
    column_spef = os.path.abspath(spef_for(args.column_spef, corner)) if args.column_spef else ""
    stitched = args.stitched[corner] if kind == "flat" else ""
    netlists = ([os.path.abspath(need_file(args.block_netlist, "block netlist"))] if kind == "flat" else [])
    netlists.append(os.path.abspath(need_file(args.netlist, "column netlist")))
    env = dict(os.environ,
               COLUMN_KIND=kind, COLUMN_RESULT=result, COLUMN_TOP=TOP,
               COLUMN_LIBERTY=" ".join(os.path.abspath(path) for path in liberty),
               COLUMN_NETLISTS=" ".join(netlists),
               COLUMN_SPEF=column_spef, COLUMN_BLOCK_SPEFS=" ".join(block_spefs), COLUMN_STITCHED=stitched,
               COLUMN_SDC=os.path.abspath(need_file(os.path.join(args.constraints, f"{TOP}_{mode}.sdc"), f"{mode} SDC")),
               COLUMN_MEMORIES=" ".join(MEMORIES), COLUMN_INSTANCES=" ".join(INSTANCES),
               COLUMN_MEANS=" ".join(f"{clock} {value}" for clock, value in (means or {}).items()),
               COLUMN_BUDGETS=" ".join(" ".join(map(str, row)) for row in budgets()),
               COLUMN_GROUPS=" ".join(" ".join(row) for row in groups()))
    log = os.path.join(work, f"{name}.log")
    run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], log, args.timeout, env=env)
    return read_result(result, log)


def read_result(path, log):
    found = {"parasitics": [], "referenced": None, "mean": {}, "group": {}, "nominal": {}, "worst": {}, "origin": {},
             "pin": [], "unreached": [], "sink": {}, "done": False}
    with open(need_file(path, "session result")) as result:
        for number, line in enumerate(result, 1):
            key, *fields = line.split()
            if key == "parasitics" and len(fields) == 2:
                found["parasitics"].append(fields)
            elif key == "annotation" and len(fields) == 2:
                found["annotation"] = (int(fields[0]), int(fields[1]))
            elif key == "referenced" and len(fields) == 1:
                found["referenced"] = int(fields[0])
            elif key == "mean" and len(fields) == 3:
                found["mean"][fields[0]] = (float(fields[1]), int(fields[2]))
            elif key in ("group", "nominal") and len(fields) == 3 and fields[2] == "none":
                found[key][fields[0], fields[1]] = None
            elif key in ("group", "nominal") and len(fields) == 6:
                found[key][fields[0], fields[1]] = (float(fields[2]), fields[3], fields[4], fields[5])
            elif key == "worst" and len(fields) == 5:
                found["worst"][fields[0], fields[1]] = (float(fields[2]), fields[3], fields[4])
            elif key == "origin" and len(fields) == 2:
                found["origin"][fields[0]] = float(fields[1])
            elif key == "pin" and len(fields) == 5:
                found["pin"].append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
            elif key == "unreached" and len(fields) == 3:
                found["unreached"].append(fields)
            elif key == "sink" and len(fields) == 3:
                found["sink"].setdefault(fields[0], {})[fields[1]] = float(fields[2])
            elif key == "done" and not fields:
                found["done"] = True
            else:
                raise CheckError(f"{path}:{number}: unreadable line: {line.strip()}")
    if not found["done"]:
        raise CheckError(f"{path}: the session stopped before it finished, log {log}")
    return found


def body():
    parser = argparse.ArgumentParser(description="flat timing of the column: links between instances, port budgets, clock")
    parser.add_argument("--netlist", default=os.path.join(PROJECT, "build/column/final/cranesbill_mis_column.v"))
    parser.add_argument("--odb", default=os.path.join(PROJECT, "build/column/final/cranesbill_mis_column.odb"),
                        help="the column's database, extracted here when no --column-spef is given")
    parser.add_argument("--column-spef", nargs="*", default=None, help="one naming each corner")
    parser.add_argument("--no-column-parasitics", action="store_true",
                        help="time the column's own nets without parasitics (before its layout exists)")
    parser.add_argument("--block-netlist", default=os.path.join(PROJECT, "build/views/cranesbill_mis.v"))
    parser.add_argument("--block-spef", nargs="+", default=[os.path.join(PROJECT, f"build/views/{BLOCK}_{corner}.spef")
                                                            for corner in CORNERS])
    parser.add_argument("--block-views", default=os.path.join(PROJECT, "views"), help="folder of the block's Liberty models")
    parser.add_argument("--constraints", default=os.path.join(PROJECT, "constraints"))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}-liberty", nargs="+", default=[])
    parser.add_argument("--scale", nargs="*", default=[], metavar="INSTANCE=FACTOR",
                        help="scale every capacitance of one instance's parasitics, a bad input that must fail")
    parser.add_argument("--release-max-skew-slow", type=float, default=None,
                        help="the release's own bar on clk skew over every sink at slow, beside the specification's")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.scale = dict((name, float(factor)) for name, factor in (item.split("=") for item in args.scale))
    for instance in args.scale:
        if instance not in INSTANCES:
            raise CheckError(f"--scale names {instance}, not one of {', '.join(INSTANCES)}")

    work = os.path.join(args.out, "column_timing")
    os.makedirs(work, exist_ok=True)
    REPORT.start(os.path.join(args.out, "column_timing.txt"))
    need_tool("sta")

    if args.no_column_parasitics:
        args.column_spef = []
        column_parasitics = "none: the column's own nets are timed without parasitics"
    elif args.column_spef is None:
        need_tool("openroad")
        args.column_spef = extract(args, work)
        column_parasitics = f"extracted here from {os.path.abspath(args.odb)} as flow/views/parasitics.tcl does it"
    else:
        column_parasitics = ", ".join(os.path.abspath(path) for path in args.column_spef)

    # nets across the instances' edges, whole, for each corner
    crossing = boundary(args, work)
    args.stitched = {}
    for corner in args.corners:
        args.stitched[corner] = stitch(crossing, os.path.abspath(spef_for(args.block_spef, corner)), args.scale,
                                       os.path.abspath(spef_for(args.column_spef, corner)) if args.column_spef else "",
                                       os.path.join(work, f"edges_{corner}.spef"))

    # flat sessions first, since the model sessions take their mean arrivals
    cases = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        flat = dict(zip(cases, pool.map(lambda case: session(args, "flat", *case, work), cases)))
        means = {case: {clock: value for clock, (value, _) in flat[case]["mean"].items()} for case in cases}
        model = dict(zip(cases, pool.map(lambda case: session(args, "model", *case, work, means[case]), cases)))

    misses = []
    insertions = {corner: insertion(args, corner) for corner in args.corners}
    REPORT.add(*textwrap.wrap(
        "Flat timing of the column: its netlist linked with the block's final netlist in each instance, the "
        "block's parasitics read into each instance, one corner a session, in both modes. Port budgets of the "
        f"requirements count from the mean register arrival over all four instances (memories left out). "
        f"Clock figures are taken with the derates off, over every register and memory clock pin of the "
        f"column, against {MAX_INSERTION} ns of insertion, {MAX_SKEW} ns of skew and {1000 * MAX_PIN_SPREAD:.0f} ps "
        "between the instances' clock pins. The same constraints are then timed on the column with the block's "
        "Liberty models, and each group's worst slack is compared."
        + (f" The release holds clk skew at slow to {args.release_max_skew_slow} ns of its own."
           if args.release_max_skew_slow is not None else ""), 100), "",
        f"column netlist   {os.path.abspath(args.netlist)}",
        f"block netlist    {os.path.abspath(args.block_netlist)}",
        f"column SPEF      {column_parasitics}",
        f"block SPEF       {', '.join(os.path.abspath(path) for path in args.block_spef)}")
    if args.scale:
        REPORT.add(f"bad input       capacitance of {', '.join(f'{name} x{factor:g}' for name, factor in args.scale.items())}")
    REPORT.add("")

    REPORT.add("| mode | corner | drivers without parasitics | drivers with part of their net |", "|---|---|---|---|")
    for (mode, corner), found in flat.items():
        missing, partial = found.get("annotation", (-1, -1))
        REPORT.add(f"| {mode} | {corner} | {missing} | {partial} |")
        if missing < 0 or partial != 0:
            misses.append(f"{mode} {corner}: parasitics not read whole ({missing} drivers without, {partial} with part of their net)")
    REPORT.add("")
    for case in cases:
        for kind, found in (("flat", flat[case]), ("model", model[case])):
            if not found["referenced"]:
                raise CheckError(f"{kind} {case[0]} {case[1]}: the mode SDC gave no budget against an instance clock pin")
            if kind == "flat" and {clock for clock in found["mean"]} != {"clk", "ring_clk"}:
                raise CheckError(f"flat {case[0]} {case[1]}: no mean register arrival of both clocks")

    # mean arrivals
    REPORT.add("| mode | corner | clk mean (ns) | clk registers | ring_clk mean (ns) | ring_clk registers |", "|---|---|---|---|---|---|")
    for (mode, corner), found in flat.items():
        clk, ring = found["mean"]["clk"], found["mean"]["ring_clk"]
        REPORT.add(f"| {mode} | {corner} | {clk[0]:.3f} | {clk[1]} | {ring[0]:.3f} | {ring[1]} |")

    # groups: flat against the requirements, then flat against the models, both without derates
    REPORT.add("", "Worst slack by group (ns): flat with the SDC's derates, then flat and on the Liberty models with none, "
               "since the models are written without them. The difference is flat minus models.", "",
               "| group | mode | corner | check | flat | flat, no derate | models, no derate | difference | allowed | worst flat path |",
               "|---|---|---|---|---|---|---|---|---|---|")
    for (mode, corner) in cases:
        for name, _, _ in groups():
            for side, check in (("max", "setup"), ("min", "hold")):
                here = flat[mode, corner]["group"].get((name, side))
                plain, there = flat[mode, corner]["nominal"].get((name, side)), model[mode, corner]["nominal"].get((name, side))
                label = f"{name} {mode} {corner} {check}"
                if here is None or plain is None:
                    misses.append(f"{label}: no path found flat")
                    REPORT.add(f"| {name} | {mode} | {corner} | {check} | - | - | - | - | - | no path |")
                    continue
                if here[0] < 0:
                    misses.append(f"{label}: flat slack {here[0]:.3f} ns")
                if there is None:
                    misses.append(f"{label}: no path found on the models")
                    REPORT.add(f"| {name} | {mode} | {corner} | {check} | {here[0]:.3f} | {plain[0]:.3f} | - | - | - | "
                               f"{here[1]} to {here[2]} |")
                    continue
                difference = plain[0] - there[0]
                allowed = allowance(insertions[corner], here[3])
                if abs(difference) > allowed:
                    misses.append(f"{label}: flat {plain[0]:.3f} ns against {there[0]:.3f} ns on the models, no derates")
                REPORT.add(f"| {name} | {mode} | {corner} | {check} | {here[0]:.3f} | {plain[0]:.3f} | {there[0]:.3f} | "
                           f"{difference:+.3f} | {allowed:.3f} | {here[1]} to {here[2]} |")

    # whole design, inside the instances too
    REPORT.add("", "Worst slack of every path group over the whole flat design (ns).", "",
               "| mode | corner | group | setup | hold |", "|---|---|---|---|---|")
    for (mode, corner) in cases:
        worst = flat[mode, corner]["worst"]
        for label in sorted({key[0] for key in worst}):
            setup, hold = worst.get((label, "max")), worst.get((label, "min"))
            for side, value in (("setup", setup), ("hold", hold)):
                if value and value[0] < 0:
                    misses.append(f"{label} {mode} {corner} {side}: {value[0]:.3f} ns, {value[1]} to {value[2]}")
            REPORT.add(f"| {mode} | {corner} | {label} | {setup[0] if setup else float('nan'):.3f} | "
                       f"{hold[0] if hold else float('nan'):.3f} |")

    # clock
    REPORT.add("", "Clock arrival from the column's clock port, derates off (ns). An instance's pin stands for the first "
               "cells on its own clock net in the flat netlist, and for the block's pin on the models.", "",
               "| mode | corner | clock | sinks | insertion | earliest | skew | u_ch0 pin | u_ch1 pin | u_ch2 pin | u_ch3 pin | "
               "pin spread | pin slew max | model pin spread |", "|---|---|---|---|---|---|---|---|---|---|---|---|---|---|")
    for (mode, corner) in cases:
        found = flat[mode, corner]
        for kind, session_found in (("flat", found), ("models", model[mode, corner])):
            for clock, instance, pin in session_found["unreached"]:
                misses.append(f"{mode} {corner} {clock}: {pin} of {instance} has no clock arrival ({kind})")
        for clock in ("clk", "ring_clk"):
            sinks = found["sink"].get(clock, {})
            per_instance = {instance: sum(1 for pin in sinks if pin.startswith(instance + "/")) for instance in INSTANCES}
            if not sinks or min(per_instance.values()) == 0 or len(set(per_instance.values())) != 1:
                misses.append(f"{mode} {corner} {clock}: sinks by instance {per_instance}")
                continue
            latest, earliest = max(sinks.values()), min(sinks.values())
            pins = pin_arrivals(found, clock)
            models = pin_arrivals(model[mode, corner], clock)
            spread = max(pins.values()) - min(pins.values())
            model_spread = max(models.values()) - min(models.values()) if len(models) == len(INSTANCES) else float("nan")
            slew = max(value for row in found["pin"] if row[0] == clock for value in [row[4]])
            if len(pins) != len(INSTANCES):
                misses.append(f"{mode} {corner} {clock}: clock pins of {sorted(pins)} only")
            if latest > MAX_INSERTION:
                misses.append(f"{mode} {corner} {clock}: insertion {latest:.3f} ns")
            if latest - earliest > MAX_SKEW:
                misses.append(f"{mode} {corner} {clock}: skew {latest - earliest:.3f} ns")
            release_bar = args.release_max_skew_slow
            if release_bar is not None and clock == "clk" and corner == "slow" and latest - earliest > release_bar:
                misses.append(f"{mode} {corner} {clock}: skew {latest - earliest:.3f} ns over the release's {release_bar} ns")
            if spread > MAX_PIN_SPREAD:
                misses.append(f"{mode} {corner} {clock}: instance pins {1000 * spread:.0f} ps apart")
            REPORT.add(f"| {mode} | {corner} | {clock} | {len(sinks)} | {latest:.3f} | {earliest:.3f} | {latest - earliest:.3f} | "
                       + " | ".join(f"{pins.get(instance, float('nan')):.3f}" for instance in INSTANCES)
                       + f" | {1000 * spread:.0f} ps | {1000 * slew:.0f} ps | {1000 * model_spread:.0f} ps |")

    if misses:
        REPORT.add("", "misses:", *("  " + miss for miss in misses))
        return False, f"{len(misses)} misses, first: {misses[0]}"
    worst = min(found["group"][key][0] for found in flat.values() for key in found["group"] if found["group"][key])
    return True, (f"{len(cases)} sessions, worst boundary slack {worst:.3f} ns, "
                  f"every group within the Liberty models' tolerance, clock within {MAX_INSERTION} and {MAX_SKEW} ns")


def pin_arrivals(found, clock):
    # the latest of the first cells on each instance's clock net
    pins = {}
    for name, instance, _, arrival, _ in found["pin"]:
        if name == clock:
            pins[instance] = max(arrival, pins.get(instance, arrival))
    return pins


def insertion(args, corner):
    """{clock: the block model's latest clock tree path in ns} at one corner."""
    text = open(need_file(os.path.join(args.block_views, f"{BLOCK}_{corner}.lib"), f"{corner} block Liberty")).read()
    found = {}
    for clock in ("clk", "ring_clk"):
        match = re.search(rf'pin\("{clock}"\) {{.*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) {{\s*values\("([0-9.]+)"\)',
                          text, re.S)
        if not match:
            raise CheckError(f"{corner} block Liberty: {clock} has no max_clock_tree_path arc")
        found[clock] = float(match.group(1))
    return found


# Both sides are compared without derates, as the models are written. Each arc of the models
# may differ from the routed block by 5%, and most of every boundary arc is the block's own
# clock insertion, so a group may differ by 5% of the latest clock tree path and 25 ps more.
MODEL_ARC_SHARE = 0.05
MODEL_ARC_ROOM = 0.025


def allowance(insertions, clock):
    return MODEL_ARC_SHARE * insertions[clock] + MODEL_ARC_ROOM


if __name__ == "__main__":
    main("column_timing", body)
