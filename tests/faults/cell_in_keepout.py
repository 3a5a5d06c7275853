#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_in_keepout.py  Standard cell moved into the southeast keep-out
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init tests/faults/cell_in_keepout.py --odb DB

import argparse
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from floorplan import KEEPOUT_FRACTION  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database, written back in place")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    core = block.getCoreArea()
    side = round(core.dx() * KEEPOUT_FRACTION)
    centre = (core.xMax() - side // 2, core.yMin() + side // 2)

    # The nearest placed logic cell, as a careless ECO would put it
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
             and inst.getPlacementStatus() == "PLACED"]
    if not cells:
        sys.exit("no placed core cell")
    cell = min(cells, key=lambda inst: abs(inst.getLocation()[0] - centre[0]) + abs(inst.getLocation()[1] - centre[1]))
    print(f"{cell.getName()} ({cell.getMaster().getName()}) moved to ({centre[0] / block.getDbUnitsPerMicron():.2f}, "
          f"{centre[1] / block.getDbUnitsPerMicron():.2f}) um")
    cell.setLocation(*centre)

    odb.write_db(db, args.odb)


if __name__ == "__main__":
    main()
