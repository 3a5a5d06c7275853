#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# open_scan_enable.py  Scan flop with its scan enable left open
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init tests/faults/open_scan_enable.py --odb DB

import argparse
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import LOCKUP, trace_chain  # noqa: E402

CHAIN = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database, written back in place")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # A flop halfway along the chain keeps its SCD link, so the chain
    # still traces and only the shift itself can go wrong
    cells, reason = trace_chain(block, CHAIN)
    if cells is None:
        sys.exit(f"chain {CHAIN} not traced: {reason}")
    flops = [cell for cell in cells if not LOCKUP.match(cell.getMaster().getName())]
    flop = flops[len(flops) // 2]
    pin = flop.findITerm("SCE")
    if pin is None or pin.getNet() is None:
        sys.exit(f"{flop.getName()} has no connected SCE pin")
    print(f"SCE of {flop.getName()} cut from {pin.getNet().getName()}")
    pin.disconnect()

    odb.write_db(db, args.odb)


if __name__ == "__main__":
    main()
