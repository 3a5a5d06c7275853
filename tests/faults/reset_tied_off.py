#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_tied_off.py  Control register with its reset tied inactive
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init tests/faults/reset_tied_off.py --odb DB

import argparse
import sys

import odb

# Streaming flag of the output side; Yosys names it after fifo_rd_en
REGISTER = "u_core.u_vout.fifo_rd_en_reg"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database, written back in place")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    flop = block.findInst(REGISTER)
    if flop is None or flop.findITerm("RESET_B") is None:
        sys.exit(f"no register {REGISTER} with a RESET_B pin")
    # The spare cells' ties drive dont-touch nets, which odb refuses to
    # connect to, so the first tie whose net is free to take a pin serves
    ties = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_tiehi"]
    nets = [tie.findITerm("L_HI").getNet() for tie in ties]
    free = [net for net in nets if net is not None and not net.isDoNotTouch()]
    if not free:
        sys.exit(f"no sg13g2_tiehi drives a net that may take a pin ({len(ties)} ties)")
    high = free[0]

    pin = flop.findITerm("RESET_B")
    print(f"RESET_B of {REGISTER} moved from {pin.getNet().getName()} to {high.getName()}")
    pin.disconnect()
    pin.connect(high)

    odb.write_db(db, args.odb)


if __name__ == "__main__":
    main()
