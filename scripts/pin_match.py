#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", *sys.argv])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import DEFAULT_OUT, PROJECT, REPORT, CheckError, main, read_block

# north pin prefix, south partner prefix
PAIRS = [("fm_in_", "fm_out_"), ("ring_in_", "ring_out_")]
TRACK_LAYER = "Metal2"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_shape(bterm, unit):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        raise CheckError(f"pin {bterm.getName()} has no shape")
    layers = {box.getTechLayer().getName() for box in boxes}
    if len(layers) != 1:
        raise CheckError(f"pin {bterm.getName()} has shapes on {', '.join(sorted(layers))}")
    x_low = min(box.xMin() for box in boxes)
    x_high = max(box.xMax() for box in boxes)
    y_low = min(box.yMin() for box in boxes)
    y_high = max(box.yMax() for box in boxes)
    return (x_low + x_high) / 2 / unit, y_low, y_high, boxes[0].getTechLayer()


def body():
    parser = argparse.ArgumentParser(description="north pins against their south partners")
    parser.add_argument("--odb", default=os.path.join(PROJECT, "build/final/cranesbill_mis.odb"))
    parser.add_argument("--out", default=DEFAULT_OUT)
    args = parser.parse_args()

    REPORT.start(os.path.join(args.out, "pin_match.txt"),
                 "x of every north pin against its south partner, within one routing track",
                 f"database {os.path.abspath(args.odb)}", "")
    block = read_block(args.odb)
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    terms = {bterm.getName(): bterm for bterm in block.getBTerms()}

    pairs = []
    misses = []
    for north_prefix, south_prefix in PAIRS:
        north = sorted((name for name in terms if name.startswith(north_prefix)), key=natural)
        south = sorted((name for name in terms if name.startswith(south_prefix)), key=natural)
        if not north:
            raise CheckError(f"no pins named {north_prefix}*")
        partners = {south_prefix + name[len(north_prefix):] for name in north}
        for name in sorted(set(south) - partners, key=natural):
            misses.append(f"{name} has no north partner")
        for name in north:
            partner = south_prefix + name[len(north_prefix):]
            if partner not in terms:
                misses.append(f"{name} has no south partner")
                continue
            pairs.append((name, partner))

    # one track is the layer's pitch across its direction
    layer = block.getDataBase().getTech().findLayer(TRACK_LAYER)
    if layer is None:
        raise CheckError(f"the technology has no layer {TRACK_LAYER}")
    pitch = layer.getPitchX() if layer.getDirection() == "VERTICAL" else layer.getPitchY()
    if pitch <= 0:
        raise CheckError(f"{TRACK_LAYER} has no pitch in the technology")
    track = pitch / unit

    REPORT.add(f"one track: {TRACK_LAYER} pitch {track:.3f} um, from the technology in the database", "",
               "| north pin | south pin | layers | north x (um) | south x (um) | offset (um) |",
               "|---|---|---|---|---|---|")
    worst = 0.0
    for name, partner in pairs:
        north_x, _, north_high, north_layer = pin_shape(terms[name], unit)
        south_x, south_low, _, south_layer = pin_shape(terms[partner], unit)
        if north_high != die.yMax():
            misses.append(f"{name} is not on the north edge")
        if south_low != die.yMin():
            misses.append(f"{partner} is not on the south edge")
        offset = abs(north_x - south_x)
        worst = max(worst, offset)
        if offset > track + 1e-9:
            misses.append(f"{name} at x = {north_x:.3f} um and {partner} at x = {south_x:.3f} um are "
                          f"{offset:.3f} um apart, more than one track ({track:.3f} um)")
        REPORT.add(f"| {name} | {partner} | {north_layer.getName()}, {south_layer.getName()} | {north_x:.3f} | "
                   f"{south_x:.3f} | {offset:.3f} |")

    summary = f"{len(pairs)} pairs, largest offset {worst:.3f} um, one track {track:.3f} um"
    if misses:
        REPORT.add("", "misses:", *("  " + miss for miss in misses))
        return False, f"{len(misses)} misses, first: {misses[0]}; {summary}"
    return True, summary


if __name__ == "__main__":
    main("pin_match", body)
