#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_cells.py  List and check of the spare cell groups
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init scripts/spare_cells.py --odb DB --csv FILE

import argparse
import collections
import csv
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (SPARE, TIE_CELLS, area_figures, output_loads, signal_pins, spare_group,  # noqa: E402
                             tie_of, utilization_of)

TIE_FANOUT = 8

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def listed(problems, limit=3):
    return f" ({len(problems)}: {'; '.join(problems[:limit])})" if problems else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database, normally 6_final.odb")
    parser.add_argument("--csv", required=True, help="list of the spare cells to write")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"FAIL {args.odb} is missing")
        print("spare_cells: FAIL")
        sys.exit(1)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if block is None:
        print(f"FAIL {args.odb} holds no block")
        print("spare_cells: FAIL")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()

    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    odd = [inst.getName() for inst in spares if SPARE.match(inst.getName()) is None]
    spares = [inst for inst in spares if SPARE.match(inst.getName()) is not None]
    check(not odd, "every spare_ instance named spare_GROUP_TYPE_INDEX" + listed(odd))
    check(bool(spares), f"spare cells found ({len(spares)})")

    # List
    rows = []
    for inst in sorted(spares, key=lambda inst: (spare_group(inst), inst.getName())):
        x, y = inst.getLocation()
        rows.append([inst.getName(), inst.getMaster().getName(), f"{x / dbu:.3f}", f"{y / dbu:.3f}",
                     inst.getOrient(), inst.getPlacementStatus(), spare_group(inst)])
    with open(args.csv, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["instance", "master", "x_um", "y_um", "orientation", "status", "group"])
        writer.writerows(rows)
    print(f"list: {len(rows)} spare cells in {args.csv}")

    # Placement
    loose = [f"{inst.getName()} {inst.getPlacementStatus()}" for inst in spares if inst.getPlacementStatus() != "FIRM"]
    check(not loose, "every spare cell FIXED" + listed(loose))

    # Inputs, outputs and tie nets
    untied, driving, heavy = [], [], []
    tie_nets = set()
    for inst in spares:
        group = spare_group(inst)
        if inst.getMaster().getName() in TIE_CELLS:
            for pin in signal_pins(inst, "OUTPUT"):
                if pin.getNet() is not None:
                    tie_nets.add(pin.getNet().getName())
            continue
        for pin in signal_pins(inst, "INPUT"):
            tie = tie_of(pin)
            if tie is None or spare_group(tie) != group:
                net = pin.getNet()
                untied.append(f"{inst.getName()}/{pin.getMTerm().getName()} on "
                              f"{net.getName() if net is not None else 'no net'}")
        for pin in signal_pins(inst, "OUTPUT"):
            if output_loads(pin):
                driving.append(f"{inst.getName()}/{pin.getMTerm().getName()} drives {pin.getNet().getName()}")
    for name in sorted(tie_nets):
        net = block.findNet(name)
        loads = len([pin for pin in net.getITerms() if pin.isInputSignal()]) + len(net.getBTerms())
        if loads > TIE_FANOUT:
            heavy.append(f"{name} {loads} loads")
    check(not untied, "every spare input on a tie cell of its own group" + listed(untied))
    check(not driving, "no spare output drives a load" + listed(driving))
    check(not heavy, f"every spare tie net within {TIE_FANOUT} loads ({len(tie_nets)} nets)" + listed(heavy))

    # Summary
    groups = {spare_group(inst) for inst in spares}
    types = collections.defaultdict(collections.Counter)
    for inst in spares:
        types[SPARE.match(inst.getName()).group(2)][inst.getMaster().getName()] += 1
    areas = area_figures(block)
    with_spares, without_spares = utilization_of(block, areas)
    logic = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if (master.isCore() and not master.isFiller() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER")
                and spare_group(inst) is None):
            logic += master.getWidth() * master.getHeight() / dbu / dbu
    print(f"groups              {len(groups)}")
    for kind in sorted(types):
        masters = ", ".join(f"{count} {master}" for master, count in sorted(types[kind].items()))
        print(f"  {kind:17s} {masters}")
    print(f"spare area          {areas['spares']:.0f} um2")
    print(f"logic cell area     {logic:.0f} um2 without spares, spares {100 * areas['spares'] / logic:.2f}% of it")
    print(f"utilization         {100 * with_spares:.2f}% with spares, {100 * without_spares:.2f}% without")

    if failures:
        print(f"spare_cells: FAIL ({len(failures)} of the checks above)")
        sys.exit(1)
    print("spare_cells: PASS")


if __name__ == "__main__":
    main()
