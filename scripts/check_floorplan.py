#!/usr/bin/env python3
"""Usage: openroad -python -exit scripts/check_floorplan.py PLACED_ODB, with the flow settings
that make exports from flow/config.mk in the environment."""

import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import layout_areas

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


REPEATER = re.compile(r"^sg13g2_(buf_|dlygate|dlyb|inv_)")
FIRST_STAGE = re.compile(r"^(.*_sync/)first_stage$|^(.*_rst_sync/)(a?sync)_first$")
CLK_CHAINS = 8
CHAINS = 9


def is_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def register(inst):
    return re.sub(r"\$.*$", "", plain(inst.getName()))


def source_port(net, through_gates):
    """The input port behind a net, through buffers (and clock gates), with the inversions counted."""
    inverted = False
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inverted
        driver = net.getFirstOutput()
        if driver is None:
            return None, inverted
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if through_gates and name.startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
        elif REPEATER.match(name):
            inverted ^= name.startswith("sg13g2_inv_")
            net = inst.findITerm("A").getNet()
        else:
            return None, inverted
    return None, inverted


def scan_loads(net):
    """Scan inputs and scan outputs reached from a net through repeaters."""
    found = []
    pending = [(net, False)]
    while pending:
        net, inverted = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD":
                found.append(("flop", inst, inverted))
            elif REPEATER.match(name):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append((output.getNet(), inverted ^ name.startswith("sg13g2_inv_")))
    return found


def check_scan(block):
    """Chains, their clocks and ends, and the scan enable at every flop."""
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    by_register = {register(inst): inst for inst in flops}
    second_of = {}
    for name, inst in by_register.items():
        match = FIRST_STAGE.match(name)
        if match:
            prefix, reset_prefix, kind = match.groups()
            second = f"{prefix}q" if prefix else f"{reset_prefix}{kind}_second"
            if check(second in by_register, f"synchronizer stage {name} has no second stage {second}"):
                second_of[inst.getName()] = by_register[second]
    clock_of = {}
    for inst in flops:
        clock, inverted = source_port(inst.findITerm("CLK").getNet(), True)
        clock_of[inst.getName()] = clock
        check(clock in ("clk", "ring_clk") and not inverted, f"flop {plain(inst.getName())} is clocked by {clock}{' inverted' if inverted else ''}")
        enable, inverted = source_port(inst.findITerm("SCE").getNet(), False)
        check(enable == "scan_en" and not inverted, f"flop {plain(inst.getName())} has its scan enable from {enable}")

    seen = set()
    lengths = []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if not check(bterm is not None and bterm.getNet() is not None, f"scan_in[{index}] is not connected"):
            lengths.append(0)
            continue
        net = bterm.getNet()
        chain = []
        while True:
            loads = scan_loads(net)
            if not check(len(loads) == 1, f"chain {index} forks or breaks after {len(chain)} flops ({len(loads)} scan loads)"):
                break
            kind, target, inverted = loads[0]
            check(not inverted, f"chain {index} is inverted after {len(chain)} flops")
            if kind == "port":
                check(target == f"scan_out[{index}]", f"chain {index} ends at {target}")
                break
            if not check(target.getName() not in seen, f"flop {plain(target.getName())} is in two chains or twice in one"):
                break
            seen.add(target.getName())
            chain.append(target)
            net = target.findITerm("Q").getNet()
        lengths.append(len(chain))
        clocks = {clock_of.get(inst.getName()) for inst in chain}
        expected = "clk" if index < CLK_CHAINS else "ring_clk"
        check(clocks <= {expected}, f"chain {index} holds flops of {sorted(str(c) for c in clocks)}, not {expected} alone")
        for position, inst in enumerate(chain):
            if inst.getName() in second_of:
                following = chain[position + 1] if position + 1 < len(chain) else None
                check(following is not None, f"chain {index} ends on the synchronizer stage {register(inst)}")
                check(following is None or following.getName() == second_of[inst.getName()].getName(),
                      f"synchronizer stage {register(inst)} shifts into something other than its second stage")
    check(len(seen) == len(flops), f"{len(flops) - len(seen)} flops are in no chain")
    clk_lengths = lengths[:CLK_CHAINS]
    check(max(clk_lengths) - min(clk_lengths) <= 2, f"clk chains are not balanced: {clk_lengths}")
    print(f"scan chains {lengths}, {len(second_of)} synchronizers")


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

    check_scan(block)

    # utilization, reported only: the target applies to the final layout
    print(f"utilization {layout_areas(block)['utilization']:.1f}% (cells and macros over the core, fill aside)")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
