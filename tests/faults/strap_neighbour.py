#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# strap_neighbour.py  TopMetal2 signal wire routed beside a strap
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init tests/faults/strap_neighbour.py --odb DB

import argparse
import sys

import odb

LAYER = "TopMetal2"
GAP_UM = 3.0
RUN_UM = 200.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database, written back in place")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(LAYER)
    dbu = block.getDbUnitsPerMicron()

    # Longest horizontal TopMetal2 strap of the supplies
    straps = [box for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
              for swire in net.getSWires() for box in swire.getWires()
              if not box.isVia() and box.getTechLayer() == layer and box.getDX() > box.getDY()]
    if not straps:
        sys.exit(f"no horizontal {LAYER} strap")
    strap = max(straps, key=lambda box: box.getDX())

    # Unrouted signal net on a new path beside it
    net = next((net for net in block.getNets() if net.getSigType() == "SIGNAL" and len(net.getITerms()) > 1
                and net.getWire() is None), None)
    if net is None:
        sys.exit("no signal net without a routed wire")
    width = layer.getWidth()
    y = strap.yMax() + round(GAP_UM * dbu) + width // 2
    start = strap.xMin() + round(RUN_UM * dbu)
    end = start + round(RUN_UM * dbu)

    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(start, y)
    encoder.addPoint(end, y)
    encoder.end()
    print(f"{net.getName()} on {LAYER}, {RUN_UM:g} um long, {GAP_UM:g} um above the "
          f"{strap.getDY() / dbu:.2f} um strap at y = {strap.yMin() / dbu:.2f} um")

    odb.write_db(db, args.odb)


if __name__ == "__main__":
    main()
