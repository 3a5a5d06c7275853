#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_input_rewired.py  Spare gate input moved off its tie net
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init tests/faults/spare_input_rewired.py --odb DB

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database, written back in place")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    spare = block.findInst("spare_0_nand2_0")
    if spare is None:
        sys.exit("no spare_0_nand2_0 in the database")

    # The output net of the nearest logic cell, as a change that taps it
    # without taking the spare off the spare list would leave it
    x, y = spare.getLocation()
    best = None
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or inst.getMaster().getType() != "CORE":
            continue
        outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
        if not outputs:
            continue
        distance = abs(inst.getLocation()[0] - x) + abs(inst.getLocation()[1] - y)
        if best is None or distance < best[0]:
            best = (distance, outputs[0].getNet())
    if best is None:
        sys.exit("no logic net to take")

    # The dont-touch tie net would refuse the change
    pin = spare.findITerm("A")
    tie = pin.getNet()
    spare.setDoNotTouch(False)
    tie.setDoNotTouch(False)
    pin.disconnect()
    pin.connect(best[1])
    spare.setDoNotTouch(True)
    tie.setDoNotTouch(True)
    print(f"spare_0_nand2_0/A moved from {tie.getName()} to {best[1].getName()}")

    odb.write_db(db, args.odb)


if __name__ == "__main__":
    main()
