#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import DEFAULT_OUT, PROJECT, REPORT, CheckError, liberty_for, main, need_file, need_tool, run

CORNERS = ["slow", "typ", "fast"]
FANOUT_LIMIT = 8
LABELS = {"latest": "insertion delay", "skew": "skew"}


def spef_for(spefs, corner):
    if not spefs:
        return ""
    if len(spefs) == 1:
        return need_file(spefs[0], "SPEF")
    named = [path for path in spefs if corner in os.path.basename(path)]
    if len(named) != 1:
        raise CheckError(f"{len(spefs)} SPEF files given and {len(named)} of them name the {corner} corner")
    return need_file(named[0], "SPEF")


def measure(args, corner, work):
    result_path = os.path.join(work, f"{corner}.txt")
    if os.path.exists(result_path):
        os.remove(result_path)
    spef = spef_for(args.spef, corner)
    env = dict(os.environ,
               CLOCK_CORNER=corner,
               CLOCK_NAME=args.clock,
               CLOCK_RESULT=result_path,
               CLOCK_LIBERTY=" ".join(liberty_for(args, corner)),
               CLOCK_DB=os.path.abspath(args.odb),
               CLOCK_SDC=os.path.abspath(args.sdc),
               CLOCK_SPEF=os.path.abspath(spef) if spef else "",
               CLOCK_RC=need_file(args.rc_script, "layer RC script"),
               CLOCK_RCX_RULES=args.rcx_rules,
               CLOCK_FANOUT_LIMIT=str(FANOUT_LIMIT),
               CLOCK_IDEAL_ALLOWED="1" if args.before_tree else "0")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, f"{corner}.log"),
        args.timeout, env=env)

    measured = {"sinks": [], "other": [], "diodes": [], "macro_pins": [], "tree_cells": {}, "no_sink": [], "done": False}
    need_file(result_path, f"{corner} result")
    with open(result_path) as result:
        for number, line in enumerate(result, 1):
            key, _, rest = line.strip().partition(" ")
            fields = rest.split()
            if key == "parasitics":
                measured["parasitics"] = rest
            elif key == "root_loads" and len(fields) == 1:
                measured["root_loads"] = int(fields[0])
            elif key == "clocks" and fields in (["ideal"], ["propagated"]):
                measured["clocks"] = fields[0]
            elif key == "port" and len(fields) == 2:
                measured["port"] = float(fields[0])
            elif key == "sink" and len(fields) == 5:
                measured["sinks"].append((fields[0], fields[1], fields[2] == "1", float(fields[3]),
                                          float(fields[4])))
            elif key == "other" and len(fields) == 1:
                measured["other"].append(fields[0])
            elif key == "diode" and len(fields) == 1:
                measured["diodes"].append(fields[0])
            elif key == "tree_cells" and len(fields) == 2:
                measured["tree_cells"][fields[0]] = int(fields[1])
            elif key == "no_sink" and len(fields) == 3:
                measured["no_sink"].append((fields[0], fields[1].replace("\\", ""), fields[2]))
            elif key == "macro_clock_pin" and len(fields) == 1:
                measured["macro_pins"].append(fields[0].replace("\\", ""))
            elif key == "done" and not fields:
                measured["done"] = True
            else:
                raise CheckError(f"{result_path}:{number}: unreadable line: {line.strip()}")
    measured["no_sink"].sort(key=lambda cell: (cell[0] != args.clock, [int(part) if part.isdigit() else part
                                                                    for part in re.split(r"(\d+)", cell[1])]))
    measured["no_sink_count"] = {clock: sum(1 for cell in measured["no_sink"] if cell[0] == clock)
                                 for clock in measured["tree_cells"]}
    return measured


def bars(args):
    found = [("latest", "every", args.max_latency, "specification"),
             ("skew", "every", args.max_skew, "specification")]
    if args.release_max_skew is not None:
        found.append(("skew", "every", args.release_max_skew, "release"))
    for corner in CORNERS:
        limit = getattr(args, f"release_max_latency_{corner}")
        if limit is not None:
            found.append(("latest", corner, limit, "release"))
    return found


def judge(args, corner, measured):
    misses = []
    if measured.get("clocks") == "ideal" and not args.before_tree:
        misses.append(f"no clock tree: the {args.clock} pin drives {measured['root_loads']} pins directly")
        return misses, None
    if not measured["done"]:
        raise CheckError(f"{corner}: the openroad session stopped before it finished")
    if args.clock not in measured["tree_cells"]:
        raise CheckError(f"{corner}: the session gave no count of tree cells")
    sinks = measured["sinks"]
    if not sinks:
        misses.append(f"no sink of {args.clock} found")
        return misses, None
    names = {name for name, _, _, _, _ in sinks}
    for pin in measured["macro_pins"]:
        if pin not in names:
            misses.append(f"macro clock pin {pin} is not reached by {args.clock}")
    if measured["other"]:
        misses.append(f"{args.clock} reaches {len(measured['other'])} pins that clock nothing, "
                      f"first {measured['other'][0]}")
    if measured["no_sink"]:
        counts = ", ".join(f"{clock} {count}" for clock, count in measured["no_sink_count"].items())
        misses.append(f"{len(measured['no_sink'])} tree cells drive no sink ({counts}), first "
                      + ", ".join(name for _, name, _ in measured["no_sink"][:3]))

    if measured["clocks"] == "ideal":
        figures = {"latest": 0.0, "earliest": 0.0, "skew": 0.0, "late_sink": "-", "early_sink": "-",
                   "macros": [(name, 0.0) for name, _, macro, _, _ in sinks if macro]}
    else:
        origin = measured["port"]
        by_late = sorted(sinks, key=lambda sink: sink[3])
        figures = {"latest": by_late[-1][3] - origin, "earliest": by_late[0][3] - origin,
                   "skew": by_late[-1][3] - by_late[0][3], "late_sink": by_late[-1][0],
                   "early_sink": by_late[0][0],
                   "macros": [(name, late - origin) for name, _, macro, late, _ in sinks if macro]}
        for figure, where, limit, source in bars(args):
            if where in ("every", corner) and figures[figure] > limit:
                misses.append(f"{corner}: {LABELS[figure]} {figures[figure]:.3f} ns over the {source}'s "
                              f"{limit:.2f} ns")
    figures["count"] = len(sinks)
    figures["macro_count"] = sum(1 for sink in sinks if sink[2])
    return misses, figures


def body():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
    parser = argparse.ArgumentParser(description="clock insertion delay and skew at every corner")
    parser.add_argument("--odb", default=os.path.join(PROJECT, "build/final/cranesbill_mis.odb"))
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints/cranesbill_mis_func.sdc"))
    parser.add_argument("--spef", nargs="*", default=[], help="one for every corner, or one naming each corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}-liberty", nargs="+", default=[])
    parser.add_argument("--rc-script", default=os.path.join(platform, "setRC.tcl"))
    parser.add_argument("--rcx-rules", default=os.path.join(platform, "IHP_rcx_patterns.rules"))
    parser.add_argument("--max-latency", type=float, default=2.7, help="the specification's limit")
    parser.add_argument("--max-skew", type=float, default=0.6, help="the specification's limit")
    parser.add_argument("--release-max-skew", type=float, help="the release's own bar at every corner")
    for corner in CORNERS:
        parser.add_argument(f"--release-max-latency-{corner}", type=float, help="the release's own bar")
    parser.add_argument("--before-tree", action="store_true",
                        help="accept a database without a clock tree and report ideal clocks")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = os.path.join(args.out, "clock_tree")
    os.makedirs(work, exist_ok=True)
    description = (
        f"Insertion delay and skew of {args.clock} at each corner, each in its own openroad session with "
        f"that corner's Liberty, clocks propagated and the derates of the SDC taken off. Arrivals of the "
        f"rising edge count from the {args.clock} pin, after the driving cell that the SDC sets, to every "
        f"sink, which is every register, latch and macro clock pin that the clock reaches. Insertion delay "
        f"is the latest arrival and skew the latest minus the earliest. Every tree cell (buffer, inverter or "
        f"gate) of every clock in the SDC must reach a sink, directly or through other tree cells.")
    REPORT.start(os.path.join(args.out, "clock_tree.txt"), *textwrap.wrap(description, 100), "",
                 f"database {os.path.abspath(args.odb)}",
                 f"SDC      {os.path.abspath(args.sdc)}", "",
                 "| bar | corners | limit (ns) | set by |", "|---|---|---|---|",
                 *(f"| {LABELS[figure]} | {where} | {limit:.2f} | {source} |"
                   for figure, where, limit, source in bars(args)), "")
    need_file(args.odb, "database")
    need_file(args.sdc, "SDC")
    need_tool("openroad")

    results = {}
    misses = []
    for corner in args.corners:
        measured = measure(args, corner, work)
        corner_misses, figures = judge(args, corner, measured)
        misses += [miss for miss in corner_misses if miss not in misses]
        results[corner] = (measured, figures)

    REPORT.add("| corner | clocks | sinks | macro pins | insertion max (ns) | insertion min (ns) | skew (ns) |",
               "|---|---|---|---|---|---|---|")
    for corner, (measured, figures) in results.items():
        if figures is None:
            REPORT.add(f"| {corner} | {measured.get('clocks', '-')} | - | - | - | - | - |")
            continue
        REPORT.add(f"| {corner} | {measured['clocks']} | {figures['count']} | {figures['macro_count']} | "
                   f"{figures['latest']:.3f} | {figures['earliest']:.3f} | {figures['skew']:.3f} |")
    REPORT.add("")
    for corner, (measured, figures) in results.items():
        REPORT.add(f"{corner}: parasitics {measured.get('parasitics', 'not read')}")
        if measured["diodes"]:
            REPORT.add(f"  antenna diodes on the clock nets, loads and no sinks: {len(measured['diodes'])}")
        if figures and measured["clocks"] == "propagated":
            REPORT.add(f"  latest sink {figures['late_sink']}", f"  earliest sink {figures['early_sink']}")

    walked = next((measured for measured, figures in results.values() if figures), None)
    if walked:
        REPORT.add("", "| clock | tree cells | without a sink |", "|---|---|---|",
                   *(f"| {clock} | {count} | {walked['no_sink_count'][clock]} |"
                     for clock, count in walked["tree_cells"].items()))
        if walked["no_sink"]:
            REPORT.add("", f"first tree cells without a sink, of {len(walked['no_sink'])}:",
                       *(f"  {clock} {name} {master}" for clock, name, master in walked["no_sink"][:10]))

    propagated = [corner for corner, (measured, figures) in results.items()
                  if figures and measured["clocks"] == "propagated"]
    if propagated:
        REPORT.add("", "| macro clock pin | " + " | ".join(f"{corner} (ns)" for corner in propagated) + " |",
                   "|---|" + "---|" * len(propagated))
        latencies = {corner: dict(results[corner][1]["macros"]) for corner in propagated}
        for name in sorted(latencies[propagated[0]]):
            REPORT.add(f"| {name} | " + " | ".join(f"{latencies[corner].get(name, float('nan')):.3f}"
                                                   for corner in propagated) + " |")
    if args.before_tree and any(measured.get("clocks") == "ideal" for measured, _ in results.values()):
        REPORT.add("", "The database has no clock tree, so clocks stay ideal and every figure is zero. "
                       "Nothing of the tree was measured.")
    if misses:
        REPORT.add("", "misses:", *("  " + miss for miss in misses))
        return False, f"{len(misses)} {'miss' if len(misses) == 1 else 'misses'}, first: {misses[0]}"

    worst = max(results.values(), key=lambda item: item[1]["latest"])[1]
    skew = max(figures["skew"] for _, figures in results.values())
    note = ", ideal clocks (no tree)" if args.before_tree and worst["latest"] == 0 else ""
    return True, (f"insertion delay at most {worst['latest']:.3f} ns, skew at most {skew:.3f} ns over "
                  f"{worst['count']} sinks at {', '.join(args.corners)}, every tree cell drives a sink{note}")


if __name__ == "__main__":
    main("clock_tree", body)
