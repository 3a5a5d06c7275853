#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_tm2_spacing.py  TopMetal2 wide-line spacing (TM2.bR) on a database
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init scripts/check_tm2_spacing.py --odb DB

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb
import odb

LAYER = "TopMetal2"

# Rule TM2.bR of the SG13G2 layout rules, section 5.25: beside a line wider
# than 5 um, TopMetal2 keeps 5 um over a parallel run of more than 50 um
WIDE_UM  = 5.0
SPACE_UM = 5.0
RUN_UM   = 50.0

SHOWN = 20

PDK = os.environ.get("PDK_ROOT", "")
KIT_LEFS = f"{PDK}/ihp-sg13g2/libs.ref/*/lef/*.lef"


def fail(message):
    print(f"check_tm2_spacing: FAIL {message}", flush=True)
    sys.exit(1)


def kit_cells():
    names = set()
    for path in glob.glob(KIT_LEFS):
        with open(path) as source:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", source.read(), re.M))
    if not names:
        fail(f"no cell read from {KIT_LEFS}")
    return names


# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------
def via_boxes(via, origin, layer):
    x, y = origin
    return [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() == layer]


def wire_shapes(block, layer):
    """Special and regular wires of every net, vias included."""
    shapes = []
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    shapes += [(rect, name, "via") for rect in via_boxes(via, box.getViaXY(), layer)]
                elif box.getTechLayer() == layer:
                    shapes.append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), name, "wire"))
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire_path_shapes(wire):
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes += [(rect, name, "via") for rect in via_boxes(via, shape.getViaXY(), layer)]
            elif shape.getTechLayer() == layer:
                shapes.append(((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), name, "wire"))
    return shapes


def wire_path_shapes(wire):
    """Every shape of a routed wire, path by path."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


def cell_shapes(block, layer, kit):
    """Pins and obstructions of the placed cells, in chip coordinates."""
    shapes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        boxes = [box for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry()]
        boxes += list(master.getObstructions())
        boxes = [box for box in boxes if box.getTechLayer() == layer]
        if not boxes:
            continue
        origin = "kit cell" if master.getName() in kit else "own cell"
        transform = inst.getTransform()
        for box in boxes:
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            rect = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))
            shapes.append((rect, inst.getName(), origin))
    return shapes


# ---------------------------------------------------------------------------
# Rule
# ---------------------------------------------------------------------------
def markers(shapes, dbu):
    """Edge pairs closer than the space, each beside a wide part, with a
    projection longer than the run. Shielding is off, so two wide lines
    side by side are measured against each other too."""
    metal = kdb.Region()
    for rect, _, _ in shapes:
        metal.insert(kdb.Box(*rect))
    metal.merge()
    half = round(WIDE_UM * dbu / 2)
    wide = metal.sized(-half).sized(half)
    found = metal.separation_check(wide, round(SPACE_UM * dbu), False, kdb.Metrics.Euclidian, None,
                                   round(RUN_UM * dbu) + 1, None, False)

    # Two wide lines give a pair from each side
    unique = {}
    for pair in found.each():
        key = tuple(sorted((pair.first.bbox().to_s(), pair.second.bbox().to_s())))
        unique.setdefault(key, pair)
    return metal, wide, list(unique.values())


def owners(edge, shapes):
    middle = edge.bbox().center()
    return sorted({f"{name} ({origin})" for (x1, y1, x2, y2), name, origin in shapes
                   if x1 <= middle.x <= x2 and y1 <= middle.y <= y2})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database to judge")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"{args.odb} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {args.odb}")
    block = chip.getBlock()
    layer = db.getTech().findLayer(LAYER)
    if layer is None:
        fail(f"no layer {LAYER} in the technology")
    dbu = block.getDbUnitsPerMicron()

    # Kit cells are not excluded. Their abstracts' metal stands in for the
    # layout, which the kit's own rule deck judges inside each cell.
    shapes = wire_shapes(block, layer) + cell_shapes(block, layer, kit_cells())
    for origin in ("wire", "via", "own cell", "kit cell"):
        print(f"shapes   {origin:9s} {sum(1 for _, _, kind in shapes if kind == origin)}")
    if not any(kind == "wire" for _, _, kind in shapes):
        fail(f"no {LAYER} wire in {args.odb}")

    metal, wide, found = markers(shapes, dbu)
    print(f"polygons {metal.count()}, {wide.count()} of them with parts wider than {WIDE_UM:g} um")
    for pair in found[:SHOWN]:
        first, second = pair.first, pair.second
        run = max(first.length(), second.length()) / dbu
        print(f"MARKER {pair.distance() / dbu:.2f} um over {run:.1f} um between "
              f"({first.p1.x / dbu:.2f}, {first.p1.y / dbu:.2f})-({first.p2.x / dbu:.2f}, {first.p2.y / dbu:.2f}) "
              f"and ({second.p1.x / dbu:.2f}, {second.p1.y / dbu:.2f})-({second.p2.x / dbu:.2f}, {second.p2.y / dbu:.2f}): "
              f"{', '.join(owners(first, shapes))} | {', '.join(owners(second, shapes))}")

    summary = (f"{len(shapes)} {LAYER} shapes, {SPACE_UM:g} um beside lines wider than {WIDE_UM:g} um "
               f"over runs above {RUN_UM:g} um")
    if found:
        fail(f"{len(found)} marker{'s' if len(found) > 1 else ''}, {summary}")
    print(f"check_tm2_spacing: PASS {summary}")


if __name__ == "__main__":
    main()
