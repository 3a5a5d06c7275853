#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# skipped_stage.py  Output write enable taken one stage early
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init tests/faults/skipped_stage.py --odb DB

import argparse
import sys

import odb

REGISTER = "u_core.u_blank.out_write_reg"
EARLY_NET = "u_core.stage2_strobe"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database, written back in place")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    flop = block.findInst(REGISTER)
    early = block.findNet(EARLY_NET)
    if flop is None or flop.findITerm("D") is None or early is None:
        sys.exit(f"no register {REGISTER} or no net {EARLY_NET}")

    pin = flop.findITerm("D")
    print(f"D of {REGISTER} moved from {pin.getNet().getName()} to {EARLY_NET}")
    pin.disconnect()
    pin.connect(early)

    odb.write_db(db, args.odb)


if __name__ == "__main__":
    main()
