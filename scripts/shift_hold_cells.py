#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# shift_hold_cells.py  Shift hold delay cells of a database
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init scripts/shift_hold_cells.py --odb DB
#         [--path REPORT]

import argparse
import collections
import re
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--path", help="timing report whose worst path must carry no shift hold cell")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    if database.getChip() is None:
        print(f"shift_hold_cells: FAIL no block in {args.odb}")
        sys.exit(1)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # Cells by stage, and the pin at the end of each chain
    cells = collections.Counter()
    area = collections.Counter()
    endpoints = collections.Counter()
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("shift_hold_"):
            continue
        stage = name.split("_")[2]
        master = inst.getMaster()
        cells[stage] += 1
        area[stage] += master.getWidth() * master.getHeight() / micron / micron
        output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
        for term in output.getNet().getITerms():
            if not term.isOutputSignal() and not term.getInst().getName().startswith("shift_hold_"):
                endpoints[(stage, term.getMTerm().getName())] += 1

    print(f"{'stage':8s} {'cells':>6s} {'area um2':>9s}  chain ends by pin")
    for stage in sorted(cells):
        ends = ", ".join(f"{count} {pin}" for (name, pin), count in sorted(endpoints.items()) if name == stage)
        print(f"{stage:8s} {cells[stage]:6d} {area[stage]:9.1f}  {ends}")
    print(f"{'all':8s} {sum(cells.values()):6d} {sum(area.values()):9.1f}")

    # Worst path of a report
    if args.path:
        worst = None
        for path in open(args.path).read().split("Startpoint:")[1:]:
            match = re.search(r"(-?\d+\.\d+)\s+slack", path)
            if match and (worst is None or float(match.group(1)) < worst[0]):
                worst = (float(match.group(1)), path)
        if worst is None:
            print(f"shift_hold_cells: FAIL no path with a slack in {args.path}")
            sys.exit(1)
        slack, path = worst
        endpoint = re.search(r"Endpoint: (\S+)", path).group(1)
        found = sorted(set(re.findall(r"(shift_hold_\w+)/", path)))
        if found:
            print(f"shift_hold_cells: FAIL the worst path ({slack:+.4f} ns to {endpoint}) carries {', '.join(found)}")
            sys.exit(1)
        print(f"worst path ({slack:+.4f} ns to {endpoint}): no shift hold cell")
    print("shift_hold_cells: PASS")


if __name__ == "__main__":
    main()
