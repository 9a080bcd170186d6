#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", *sys.argv])

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import (DEFAULT_OUT, PROJECT, REPORT, UNCOUNTED_NAMES, UNCOUNTED_TYPES, CheckError, main,
                          read_block)

# cell of a cluster and its master
CLUSTER = {
    "nand2_0": "sg13g2_nand2_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1",
    "nor2_1": "sg13g2_nor2_1",
    "inv_0": "sg13g2_inv_1",
    "inv_1": "sg13g2_inv_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_4",
    "delay": "sg13g2_dlygate4sd3_1",
    "flop": "sg13g2_sdfrbpq_1",
    "diode": "sg13g2_antennanp",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
SPARE_NAME = re.compile(r"spare_(\d+)_(.+)")


def in_use(cell, inst, cluster):
    # The flop is a scan chain member from the start. The tie cell drives its own cluster's
    # tie net, so it counts as used only when an ECO gives it another net.
    if cell == "flop":
        return True
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None:
            continue
        if cell == "diode":
            return True
        if cell == "tielo" and net.getName() == f"spare_{cluster}_low":
            continue
        if mterm.getIoType() in ("OUTPUT", "INOUT"):
            return True
    return False


def nearest(points, centres, size):
    # Cells are taken bin by bin. The clusters within a first radius give an upper bound on
    # the distance of every cell of the bin, and the clusters within that bound are compared.
    origin = numpy.minimum(points.min(axis=0), centres.min(axis=0))
    point_bins = numpy.floor((points - origin) / size).astype(numpy.int64)
    centre_bins = numpy.floor((centres - origin) / size).astype(numpy.int64)
    span = int(max(point_bins.max(), centre_bins.max())) + 1
    distance = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=numpy.int64)

    keys = point_bins[:, 0] * span + point_bins[:, 1]
    order = numpy.argsort(keys, kind="stable")
    bounds = numpy.flatnonzero(numpy.diff(keys[order])) + 1
    for group in numpy.split(order, bounds):
        column, row = point_bins[group[0]]
        reach = numpy.maximum(numpy.abs(centre_bins[:, 0] - column), numpy.abs(centre_bins[:, 1] - row))
        radius = int(reach.min())
        for _ in range(2):
            candidates = numpy.flatnonzero(reach <= radius)
            separation = numpy.abs(points[group, None, :] - centres[None, candidates, :]).sum(axis=2)
            closest = separation.argmin(axis=1)
            best = separation[numpy.arange(len(group)), closest]
            radius = int(best.max() // size) + 1
        distance[group] = best
        which[group] = candidates[closest]
    return distance, which


def body():
    parser = argparse.ArgumentParser(description="spare cell clusters, their share and their spacing")
    parser.add_argument("--odb", default=os.path.join(PROJECT, "build/final/cranesbill_mis.odb"))
    parser.add_argument("--min-share", type=float, default=2.0,
                        help="spare cells, percent of the standard cells without fill and decap")
    parser.add_argument("--max-distance", type=float, default=200.0,
                        help="um, Manhattan, from any logic cell to its nearest cluster centre")
    parser.add_argument("--out", default=DEFAULT_OUT)
    args = parser.parse_args()

    REPORT.start(os.path.join(args.out, "spares.txt"),
                 "spare cell clusters, their share of the standard cells and the distance from every logic cell",
                 f"database {os.path.abspath(args.odb)}", "")
    block = read_block(args.odb)
    unit = block.getDbUnitsPerMicron()

    # sort the instances
    counted_masters = {}
    clusters = {}
    strays = []
    logic = []
    standard = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        master_name = master.getName()
        if master_name not in counted_masters:
            counted_masters[master_name] = not (master.isBlock() or master.getType() in UNCOUNTED_TYPES
                                                or UNCOUNTED_NAMES.search(master_name))
        if not counted_masters[master_name]:
            continue
        standard += 1
        if not inst.isPlaced():
            unplaced += 1
            continue
        name = inst.getName()
        match = SPARE_NAME.fullmatch(name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = inst
        elif name.startswith("spare_"):
            strays.append(name)
        else:
            logic.append(inst)
    if unplaced:
        raise CheckError(f"{unplaced} standard cells are not placed")
    if not logic:
        raise CheckError("the database holds no logic cells")

    # cluster contents and centres
    misses = []
    if strays:
        misses.append(f"{len(strays)} cells named spare_* belong to no cluster: {', '.join(sorted(strays)[:5])}")
    rows = []
    centres = []
    spares = 0
    used_cells = 0
    for index in sorted(clusters):
        cells = clusters[index]
        spares += len(cells)
        missing = sorted(set(CLUSTER) - set(cells))
        extra = sorted(set(cells) - set(CLUSTER))
        wrong = sorted(f"{cell} is {inst.getMaster().getName()}" for cell, inst in cells.items()
                       if cell in CLUSTER and inst.getMaster().getName() != CLUSTER[cell])
        for what, names in (("lacks", missing), ("has extra cells", extra), ("has wrong masters", wrong)):
            if names:
                misses.append(f"cluster {index} {what}: {', '.join(names)}")
        boxes = [inst.getBBox() for inst in cells.values()]
        x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / unit
        y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / unit
        centres.append((x, y))
        used = [cell for cell, inst in cells.items() if in_use(cell, inst, index)]
        used_cells += len(used)
        gates = [cell for cell in used if cell != "flop"]
        state = f"used: {', '.join(sorted(gates))}" if gates else "free"
        rows.append(f"| {index} | {x:.2f}, {y:.2f} | {len(cells)} | {state} |")

    REPORT.add("| cluster | centre (um) | cells | spare gates |", "|---|---|---|---|", *rows)
    if not clusters:
        REPORT.add("| none | | | |")

    # spare share and spacing
    share = 100.0 * spares / standard
    if share < args.min_share:
        misses.append(f"spare share {share:.2f}% is below {args.min_share}%")
    figures = [f"| clusters | {len(clusters)} | |",
               f"| spare cells | {spares} ({used_cells} in use, flops included) | |",
               f"| standard cells without fill and decap, spares included | {standard} | |",
               f"| logic cells | {len(logic)} | |",
               f"| spare share | {share:.2f}% | at least {args.min_share}% |"]
    summary = f"{len(clusters)} clusters, {spares} spares of {standard} cells ({share:.2f}%)"

    if clusters:
        points = numpy.empty((len(logic), 2))
        for number, inst in enumerate(logic):
            box = inst.getBBox()
            points[number] = ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)
        centre_array = numpy.array(centres)
        die = block.getDieArea()
        size = max(math.sqrt(die.dx() * die.dy() / unit ** 2 / len(clusters)), 1.0)
        distance, which = nearest(points, centre_array, size)
        worst = int(distance.argmax())
        worst_inst = logic[worst]
        worst_cluster = sorted(clusters)[which[worst]]
        beyond = int((distance > args.max_distance).sum())
        figures += [f"| worst distance to a cluster centre | {distance[worst]:.2f} um, {worst_inst.getName()} "
                    f"({worst_inst.getMaster().getName()}) at {points[worst][0]:.2f}, {points[worst][1]:.2f} um "
                    f"to cluster {worst_cluster} | at most {args.max_distance} um |",
                    f"| logic cells beyond the bar | {beyond} | 0 |"]
        if beyond:
            misses.append(f"{beyond} logic cells lie more than {args.max_distance} um from a cluster, worst "
                          f"{distance[worst]:.2f} um ({worst_inst.getName()})")
        summary += f", worst distance {distance[worst]:.2f} um ({worst_inst.getName()})"
    else:
        misses.insert(0, "no spare clusters (no instance named spare_K_*)")
        figures.append("| worst distance to a cluster centre | not measured, no cluster | "
                       f"at most {args.max_distance} um |")

    REPORT.add("", "| figure | value | bar |", "|---|---|---|", *figures)
    if misses:
        REPORT.add("", "misses:", *("  " + miss for miss in misses))
        return False, f"{'; '.join(misses[:3])}; {summary}"
    return True, summary


if __name__ == "__main__":
    main("spares", body)
