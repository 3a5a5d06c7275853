#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slow_clock_branch.py  Delay cell in place of a clk tree buffer
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init tests/faults/slow_clock_branch.py --odb DB

import argparse
import sys

import odb

# One eighth of the clk tree, below its third level
BUFFER = "clkbuf_3_0_0_clk_core_regs"
DELAY = "sg13g2_dlygate4sd3_1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database, written back in place")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    buffer = block.findInst(BUFFER)
    master = db.findMaster(DELAY)
    if buffer is None or master is None:
        sys.exit(f"no instance {BUFFER} or no master {DELAY}")
    print(f"{BUFFER} swapped from {buffer.getMaster().getName()} to {DELAY}")
    if not buffer.swapMaster(master):
        sys.exit(f"{BUFFER} did not take {DELAY}")

    odb.write_db(db, args.odb)


if __name__ == "__main__":
    main()
