#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import textwrap

# Port budgets in the mode SDCs count from the mean register clock arrival, which the sign-off
# helper measures on the layout. At the clock port an integrator sees each budget shifted by
# the block's insertion delay. One SDC serves every corner, so -max takes the smaller and -min
# the larger of the slow and fast values: the window that holds at both corners.
CORNERS = ("slow", "fast")
MODEL_DROPS = ("set_driving_cell", "set_timing_derate", "set_clock_uncertainty", "set_case_analysis 0 [get_ports scan_en]")

parser = argparse.ArgumentParser(description="stand-alone SDC of one mode, for the hand-off or for the timing models")
parser.add_argument("--mode-sdc", required=True, type=pathlib.Path)
parser.add_argument("--output", required=True, type=pathlib.Path)
kind = parser.add_mutually_exclusive_group(required=True)
kind.add_argument("--arrivals", type=pathlib.Path, nargs="+", help="mean register clock arrival of each corner")
kind.add_argument("--model", action="store_true", help="the SDC that the timing models are written from")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


arrivals = {}
for path in arguments.arrivals or []:
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: cannot read '{line}'")
        corner, clock, value = fields
        arrivals[(corner, clock)] = float(value)


def arrival(corner, clock):
    if (corner, clock) not in arrivals:
        fail(f"no {corner} arrival of {clock}")
    return arrivals[(corner, clock)]


mode = arguments.mode_sdc.stem.split("_")[-1]
output = []
references = {}
clocks = []
pending_comment = []


def flush():
    output.extend(pending_comment)
    pending_comment.clear()


for number, line in enumerate(arguments.mode_sdc.read_text().splitlines(), 1):
    where = f"{arguments.mode_sdc}:{number}"
    stripped = line.strip()

    if stripped.startswith("#"):
        pending_comment.append(line)
        continue

    clock = re.match(r"create_clock\s+-name\s+(\S+)", stripped)
    if clock:
        clocks.append(clock.group(1))

    if stripped.startswith("source "):
        if stripped != "source /opt/signoff/sdc.tcl":
            fail(f"{where}: sources another file: {stripped}")
        pending_comment.clear()
        continue

    reference = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", stripped)
    if reference:
        references[reference.group(1)] = reference.group(2)
        if len(references) > 1:
            continue
        if arguments.model:
            output.append("# The port budgets stand against the clock edge. The timing models do not read them.")
        else:
            slow, fast = (" and ".join(f"{name} {arrival(corner, name):.3f}\0ns" for name in clocks) for corner in CORNERS)
            paragraph = ("Port budgets count from the mean register clock arrival, here the block's insertion from an "
                         f"ideal edge at the clock pin: {slow} at the slow corner, {fast} at the fast corner. Each delay "
                         "below counts from its clock port and holds at both corners: an input adds the insertion and an "
                         "output subtracts it, -max taking the smaller result and -min the larger.")
            wrapped = textwrap.wrap(paragraph, 96, initial_indent="# ", subsequent_indent="# ")
            output.extend(line.replace("\0", " ") for line in wrapped)
        continue

    if "at_mean_arrival" in stripped or "mean_clock_arrival" in stripped:
        fail(f"{where}: unexpected use of the arrival helper: {stripped}")

    used = re.search(r"\{\*\}\$(\w+)", stripped)
    if used:
        delay = re.fullmatch(r"(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)", stripped)
        if not delay or used.group(1) not in references:
            fail(f"{where}: cannot rewrite {stripped}")
        command, variable, side, budget, objects = delay.groups()
        clock = references[variable]
        if arguments.model:
            value = float(budget)
        else:
            sign = 1 if command == "set_input_delay" else -1
            values = [float(budget) + sign * arrival(corner, clock) for corner in CORNERS]
            value = min(values) if side == "max" else max(values)
        flush()
        output.append(f"{command} -clock {clock} -{side} {value:.3f} {objects}")
        continue

    if arguments.model and stripped.startswith(MODEL_DROPS):
        pending_comment.clear()
        continue

    if re.match(r"set_driving_cell\b", stripped):
        if not stripped.endswith("[all_inputs]"):
            fail(f"{where}: driving cell on other ports than all inputs: {stripped}")
        flush()
        output.append("# no driving cell on the clock ports, which the integrator's tree drives")
        output.append(stripped[: -len("[all_inputs]")] + "[all_inputs -no_clocks]")
        continue

    flush()
    output.append(line)
flush()

if not references:
    fail(f"{arguments.mode_sdc}: no port budget counts from the mean clock arrival")
text = re.sub(r"\n{3,}", "\n\n", "\n".join(output).strip("\n") + "\n")
for word in ("/opt/signoff", "at_mean_arrival", "reference_pin"):
    if word in text:
        fail(f"{word} is left in the SDC")

if arguments.model:
    for drop in MODEL_DROPS:
        if drop in text:
            fail(f"{drop} is left in the SDC of the timing models")
    header = (f"# generated by scripts/handoff_sdc.py from {arguments.mode_sdc.name} for the timing models: no driving cell,\n"
              "# whose delay would be counted into every arc, no derate or uncertainty, and scan_en left free\n"
              "# so that it gets its arcs\n\n")
else:
    header = f"# generated by scripts/handoff_sdc.py from {arguments.mode_sdc.name} and the insertion delays of the final layout\n\n"
arguments.output.write_text(header + text)
