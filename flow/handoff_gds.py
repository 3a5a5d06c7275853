#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_gds.py  Sealed and filled chip GDS for the hand-off
# ---------------------------------------------------------------------------
# Run as: $PYTHON_EXE flow/handoff_gds.py --gds 6_final.gds --out irb_chip.gds

import argparse
import os
import shutil
import sys

import klayout.db as kdb

TOP = "irb_chip"
SEAL_RING = "sealring"
FILL_PREFIX = "irb_fill_"


def fail(message):
    print(f"handoff_gds: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")

    # ORFS writes an unsealed 6_final.gds of the same name, which the chip
    # GDS step then replaces, so the seal ring and fill are looked for.
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"top cells are {tops}, expected {TOP}")
    top = layout.cell(TOP)
    children = {layout.cell(index).name for index in top.each_child_cell()}
    if SEAL_RING not in children:
        fail(f"{TOP} holds no {SEAL_RING} instance")
    fills = sorted(name for name in children if name.startswith(FILL_PREFIX))
    if not fills:
        fail(f"{TOP} holds no fill cells ({FILL_PREFIX}*)")

    box = top.dbbox()
    partial = args.out + ".part"
    shutil.copyfile(args.gds, partial)
    os.replace(partial, args.out)
    print(f"handoff_gds: PASS {TOP} {box.width():.2f} x {box.height():.2f} um, "
          f"seal ring and {len(fills)} fill cells", flush=True)


if __name__ == "__main__":
    main()
