#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import DEFAULT_OUT, PROJECT, REPORT, CheckError, main, need_file

KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                          "sg13g2.lyp")

# masks that a metal-only change may order
METAL = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"}
UPPER = {"Via4", "Metal5"}
TOP = {"TopVia1", "TopMetal1"}


def kit_layers(path):
    # name.purpose by layer/datatype, the kit's order, and the masks that it lists ahead of Metal1
    need_file(path, "kit layer properties")
    names = {}
    order = []
    for entry in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        match = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if not name or not match:
            continue
        names.setdefault((int(match.group(1)), int(match.group(2))), name)
        order.append(name.split(".")[0])
    if "Metal1" not in order:
        raise CheckError(f"{path}: no Metal1 among {len(names)} layers")
    rank = {key: number for number, key in enumerate(names)}
    return names, rank, set(order[:order.index("Metal1")])


def layer_class(mask, front_end):
    if mask in METAL:
        return "metal"
    if mask in UPPER:
        return "Via4, Metal5"
    if mask in TOP:
        return "top metal"
    return "base" if mask in front_end else "other"


def read_layout(path, what):
    need_file(path, what)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def flat_texts(top, index):
    texts = collections.Counter()
    if index is None:
        return texts
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        shape = shapes.shape()
        place = (shapes.trans() * shape.text_trans).disp
        texts[(shape.text_string, place.x, place.y)] += 1
        shapes.next()
    return texts


def body():
    parser = argparse.ArgumentParser(description="layers that differ between the start GDS and the ECO'd GDS")
    parser.add_argument("--start", default=os.path.join(PROJECT, "build/final/cranesbill_mis.gds"))
    parser.add_argument("--eco", default=os.path.join(PROJECT, "build/eco/final/cranesbill_mis.gds"))
    parser.add_argument("--layers", default=KIT_LAYERS, help="the kit's KLayout layer properties")
    parser.add_argument("--allow", action="append", choices=sorted(UPPER), default=[],
                        help="let this mask change; needs --reason")
    parser.add_argument("--reason", default="", help="why Via4 or Metal5 changes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default=DEFAULT_OUT)
    args = parser.parse_args()

    REPORT.start(os.path.join(args.out, "mask_list.txt"),
                 "layers of the ECO'd GDS against the start GDS, flattened from the top cell",
                 f"start {os.path.abspath(args.start)}", f"ECO'd {os.path.abspath(args.eco)}",
                 f"layer names {os.path.abspath(args.layers)}", "")
    if args.allow and not args.reason.strip():
        raise CheckError(f"--allow {', '.join(args.allow)} needs a --reason")
    names, rank, front_end = kit_layers(args.layers)
    began = time.time()
    start, start_top = read_layout(args.start, "start GDS")
    eco, eco_top = read_layout(args.eco, "ECO'd GDS")
    if start_top.name != eco_top.name:
        raise CheckError(f"top cells differ: {start_top.name} against {eco_top.name}")
    if abs(start.dbu - eco.dbu) > 1e-9:
        raise CheckError(f"database units differ: {start.dbu} against {eco.dbu} um")

    # Both layouts share one deep shape store, so the XOR works on the cell hierarchy and
    # flattens only where the two differ.
    store = db.DeepShapeStore()
    store.threads = args.threads
    layers = sorted({(info.layer, info.datatype) for layout in (start, eco)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())},
                    key=lambda key: (rank.get(key, len(rank)), key))
    rows = []
    changed = []
    misses = []
    for number, datatype in layers:
        info = db.LayerInfo(number, datatype)
        start_index = start.find_layer(info)
        eco_index = eco.find_layer(info)
        start_region = db.Region(start_top.begin_shapes_rec(start_index), store) if start_index is not None \
            else db.Region()
        eco_region = db.Region(eco_top.begin_shapes_rec(eco_index), store) if eco_index is not None \
            else db.Region()
        difference = start_region ^ eco_region
        polygons = difference.count()
        area = difference.area() * start.dbu ** 2 if polygons else 0.0
        start_texts = flat_texts(start_top, start_index)
        eco_texts = flat_texts(eco_top, eco_index)
        texts = sum(((start_texts - eco_texts) + (eco_texts - start_texts)).values())

        name = names.get((number, datatype), "not in the kit's table")
        mask = name.split(".")[0]
        group = layer_class(mask, front_end)
        if not polygons and not texts:
            result = "same"
        elif group == "metal":
            result = "changed"
        elif group == "Via4, Metal5" and mask in args.allow:
            result = "changed, allowed"
        else:
            result = "changed, not allowed"
            misses.append(f"{name} {number}/{datatype}")
        if polygons or texts:
            changed.append((mask, name, f"{number}/{datatype}", polygons, area, texts))
        rows.append(f"| {name} | {number}/{datatype} | {group} | {polygons} | {area:.3f} | {texts} | {result} |")
        print(f"{name} {number}/{datatype}: {polygons} polygons, {texts} texts, {time.time() - began:.0f} s",
              flush=True)

    REPORT.add("| layer | GDS | class | polygons in the XOR | XOR area (um2) | texts changed | result |",
               "|---|---|---|---|---|---|---|", *rows, "")
    if args.allow:
        REPORT.add(f"allowed to change: {', '.join(args.allow)}, because {args.reason.strip()}", "")
    REPORT.add("Metal1 to Metal4 and Via1 to Via3 may change. Via4 and Metal5 may change only with a reason. "
               "TopVia1, TopMetal1, the base layers and every other layer must not change. Texts are compared "
               "by string and position.", "")

    masks = []
    for entry in changed:
        if entry[0] not in masks:
            masks.append(entry[0])
    listing = ", ".join(masks) if masks else "none"
    REPORT.add(f"changed masks: {listing}")

    # the list for the integration notes
    headings = ("mask", "layer", "GDS", "polygons", "area (um2)", "texts")
    table = [(mask, name, gds, str(polygons), f"{area:.3f}", str(texts))
             for mask, name, gds, polygons, area, texts in changed]
    widths = [max(len(cell) for cell in column) for column in zip(headings, *table)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, headings, rule, *table, rule] if table else ["No layer differs between the two GDS files."]
    document = os.path.join(args.out, "mask_list.rst")
    os.makedirs(args.out, exist_ok=True)
    with open(document, "w") as out:
        for line in lines:
            text = line if isinstance(line, str) else "  ".join(cell.ljust(width) for cell, width in zip(line, widths))
            out.write(text.rstrip() + "\n")
    REPORT.add(f"table for the documents: {document}")

    summary = f"changed masks: {listing}; {len(layers)} layers compared in {time.time() - began:.0f} s"
    if misses:
        REPORT.add("", "misses:", *(f"  {miss} differs" for miss in misses))
        return False, f"differ but must not: {', '.join(misses)}; {summary}"
    return True, summary


if __name__ == "__main__":
    main("mask_list", body)
