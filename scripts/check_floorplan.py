#!/usr/bin/env python3
"""Usage: openroad -python -exit scripts/check_floorplan.py PLACED_ODB, with the flow settings
that make exports from flow/config.mk in the environment."""

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

# floorplan targets
ASPECT_RATIO = 2.0
MIN_HALO_UM = 20.0
TOP_SIGNAL_LAYER = "Metal5"
TOP_SUPPLY_LAYER = "TopMetal1"
MACROS = [
    ("u_stage1/u_buffer/u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", "north"),
    ("u_stage2/u_buffer/u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", "north"),
    ("u_stage3/u_buffer/u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", "south"),
    ("u_listen/u_buffer/u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", "south"),
    ("u_code_bank/u_bank/u_macro", "RM_IHPSG13_1P_256x16_c2_bm_bist", "south"),
]
ORIENTATION = {"north": "R0", "south": "MX"}
PIN_SIDES = [
    ("smp_", "west"),
    ("rb_", "east"),
    ("fm_in_", "north"),
    ("fm_out_", "south"),
    ("ring_in_", "north"),
    ("ring_out_", "south"),
    ("ring_clk", "east"),
    ("ring_rst_n", "east"),
    ("clk", "east"),
    ("rst_n", "east"),
    ("scan_", "east"),
    ("test_mode", "east"),
]
SETTINGS = ["DIE_WIDTH", "DIE_HEIGHT", "MACRO_HALO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "PIN_LAYER_NORTH_SOUTH", "PIN_LAYER_EAST_WEST"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def plain(name):
    return name.replace("\\", "")


def side_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py PLACED_ODB")
    missing = [name for name in SETTINGS if name not in os.environ]
    if missing:
        sys.exit(f"FAIL: flow settings not set: {' '.join(missing)} (run through make check-floorplan)")
    settings = {name: os.environ[name] for name in SETTINGS}

    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        sys.exit(f"FAIL: cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    die = block.getDieArea()
    core = block.getCoreArea()

    # die
    ratio = die.dx() / die.dy()
    check(abs(ratio - ASPECT_RATIO) < 1e-6, f"die is {um(die.dx()):.2f} x {um(die.dy()):.2f} um, ratio {ratio:.4f}, not 2:1")
    check(abs(um(die.dx()) - float(settings["DIE_WIDTH"])) < 1e-6 and abs(um(die.dy()) - float(settings["DIE_HEIGHT"])) < 1e-6,
          "die differs from DIE_WIDTH and DIE_HEIGHT")

    # macros: masters, orientation, rows, halos
    halo = float(settings["MACRO_HALO"])
    check(halo >= MIN_HALO_UM, f"MACRO_HALO {halo} um is below {MIN_HALO_UM} um")
    halo_dbu = int(round(halo * dbu))
    by_name = {plain(inst.getName()): inst for inst in block.getInsts()}
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(blocks) == len(MACROS), f"{len(blocks)} macros in the database, {len(MACROS)} expected")
    keepouts = []
    for path, master, row in MACROS:
        inst = by_name.get(path)
        if not check(inst is not None, f"{path} not found"):
            continue
        box = inst.getBBox()
        check(inst.getMaster().getName() == master, f"{path} is {inst.getMaster().getName()}, not {master}")
        check(inst.getOrient() == ORIENTATION[row], f"{path} is {inst.getOrient()}, not {ORIENTATION[row]} in the {row} row")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{path} is not fixed ({inst.getPlacementStatus()})")
        edge = box.yMax() == core.yMax() if row == "north" else box.yMin() == core.yMin()
        check(edge, f"{path} does not touch the {row} core edge")
        keepout = (max(box.xMin() - halo_dbu, core.xMin()), max(box.yMin() - halo_dbu, core.yMin()),
                   min(box.xMax() + halo_dbu, core.xMax()), min(box.yMax() + halo_dbu, core.yMax()))
        keepouts.append((path, keepout))
        print(f"macro {path:28s} {master:32s} {inst.getOrient():2s} "
              f"({um(box.xMin()):.2f}, {um(box.yMin()):.2f}) ({um(box.xMax()):.2f}, {um(box.yMax()):.2f})")

    # keep-outs: a hard blockage over each box plus halo, no row and no cell inside it
    blockages = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
                 for b in block.getBlockages() if not b.isSoft()]
    for path, keepout in keepouts:
        covered = any(b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3] for b in blockages)
        check(covered, f"no placement blockage covers {path} and its halo")
        for row in block.getRows():
            box = row.getBBox()
            if overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), keepout):
                failures.append(f"row {row.getName()} lies inside the halo of {path}")
                break
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for path, keepout in keepouts:
            if overlaps(rect, keepout):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"cell {plain(inst.getName())} lies inside the halo of {path}")
    check(intruders == 0, f"{intruders} cells lie inside macro halos")

    # pins: sides, layers, north and south partners
    window_lx = max(keepout[2] for _, keepout in keepouts) if keepouts else core.xMin()
    layer_for_side = {"north": settings["PIN_LAYER_NORTH_SOUTH"], "south": settings["PIN_LAYER_NORTH_SOUTH"],
                      "east": settings["PIN_LAYER_EAST_WEST"], "west": settings["PIN_LAYER_EAST_WEST"]}
    centres = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        expected = next((side for prefix, side in PIN_SIDES if name.startswith(prefix) or name == prefix), None)
        check(expected is not None, f"port {name} belongs to no interface")
        pins = bterm.getBPins()
        if not check(len(pins) > 0 and pins[0].getPlacementStatus() != "NONE", f"port {name} is not placed"):
            continue
        boxes = pins[0].getBoxes()
        box = boxes[0]
        side = side_of(box, die)
        check(side == expected, f"port {name} is on the {side} edge, not {expected}")
        layer = box.getTechLayer().getName()
        check(layer == layer_for_side.get(side), f"port {name} is on {layer}, not {layer_for_side.get(side)}")
        centres[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    track = None
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == settings["PIN_LAYER_NORTH_SOUTH"]:
            xs = grid.getGridX()
            track = xs[1] - xs[0] if len(xs) > 1 else None
    if check(track is not None, f"no tracks on {settings['PIN_LAYER_NORTH_SOUTH']}"):
        pairs = 0
        for name, (x, _) in centres.items():
            if "_in_" not in name or not (name.startswith("fm_") or name.startswith("ring_")):
                continue
            partner = name.replace("_in_", "_out_", 1)
            if not check(partner in centres, f"{name} has no south partner {partner}"):
                continue
            pairs += 1
            offset = abs(centres[partner][0] - x)
            check(offset <= track, f"{partner} is {um(offset):.3f} um from {name}, more than one track ({um(track):.2f} um)")
            check(window_lx <= x <= core.xMax(), f"{name} lies outside the pass-through window")
        check(pairs == 20, f"{pairs} north and south pin pairs, 20 expected")

    # layers: no signal above Metal5 in the settings or the database, nothing on TopMetal2
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIN_LAYER_NORTH_SOUTH", "PIN_LAYER_EAST_WEST"):
        layer = tech.findLayer(settings[name])
        if check(layer is not None, f"{name} names no layer"):
            check(layer.getRoutingLevel() <= top, f"{name} = {settings[name]} lies above {TOP_SIGNAL_LAYER}")
    supply_top = tech.findLayer(TOP_SUPPLY_LAYER).getRoutingLevel()
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        limit = supply_top if special else top
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    failures.append(f"net {plain(net.getName())} has a shape on {layer.getName()}")
                    break
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    check(box.getTechLayer().getName() == TOP_SUPPLY_LAYER,
                          f"supply pin {bterm.getName()} is on {box.getTechLayer().getName()}, not {TOP_SUPPLY_LAYER}")

    # utilization, reported only: the target applies to the final layout
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts())
    print(f"utilization {100 * cell_area / (core.dx() * core.dy()):.1f}% (cells and macros over the core)")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
