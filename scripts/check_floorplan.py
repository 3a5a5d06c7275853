#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Placed layout against floorplan and scan targets
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/check_floorplan.py --odb DB --vars vars.sh

import argparse
import json
import os
import re
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from floorplan import PADS, KEEPOUT_FRACTION, UTILIZATION, SITE_Y, minimum_side  # noqa: E402

TOLERANCE      = 0.01
CHAINS         = 8
CHAIN_SPREAD   = 2
SIGNAL_LAYERS  = ("Metal2", "TopMetal2")
KEEPOUT_LAYERS = ("Metal2", "Metal5")
TOP_LAYER      = "TopMetal2"
ORIENTATIONS   = ("R0", "MX")

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_vars(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r'export (\w+)=["\']?(.*?)["\']?\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# flow/spare_cells.tcl names each spare cell spare_GROUP_TYPE_INDEX and ties
# its inputs to the tie cells of its own group.
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+(?:_[a-z]+)*)_(\d+)$")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")


def spare_group(inst):
    match = SPARE.match(inst.getName())
    return int(match.group(1)) if match else None


def signal_pins(inst, direction):
    return [pin for pin in inst.getITerms()
            if pin.getSigType() not in ("POWER", "GROUND") and pin.getIoType() == direction]


def tie_of(pin):
    """Tie cell that alone drives the pin's net, or None."""
    net = pin.getNet()
    if net is None or net.getBTerms():
        return None
    drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getMaster().getName() not in TIE_CELLS:
        return None
    return drivers[0]


def output_loads(pin):
    net = pin.getNet()
    if net is None:
        return 0
    return len([other for other in net.getITerms() if other != pin]) + len(net.getBTerms())


def unused_spare(inst):
    """A spare cell whose inputs all sit on tie cells of its own group and
    whose outputs drive nothing."""
    group = spare_group(inst)
    if group is None:
        return False
    for pin in signal_pins(inst, "INPUT"):
        tie = tie_of(pin)
        if tie is None or spare_group(tie) != group:
            return False
    return all(output_loads(pin) == 0 for pin in signal_pins(inst, "OUTPUT"))


# ---------------------------------------------------------------------------
# Utilization and keep-out
# ---------------------------------------------------------------------------
# Utilization is the area of the row cells and macros over the core less the
# keep-out square. Row fill and decaps (LEF class CORE SPACER) only close
# the gaps, so they are not counted. Antenna diodes and taps are counted.
# Spare cells are counted, and the figure without them is printed beside.
def keepout_of(block):
    """Core width and height, keep-out side (um) and keep-out box (dbu)."""
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    side = width * KEEPOUT_FRACTION
    keepout = (core[2] - round(side * dbu), core[1], core[2], core[1] + round(side * dbu))
    return width, height, side, keepout


def area_figures(block):
    """Row cell, spare cell, macro and fill area in um2, counts of the
    special row cells, and the cells in the keep-out."""
    dbu = block.getDbUnitsPerMicron()
    keepout = keepout_of(block)[3]
    cells = spares = macros = fill = 0.0
    counts = {"CORE_SPACER": 0, "CORE_ANTENNACELL": 0, "CORE_WELLTAP": 0}
    inside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isPad() or master.getType() in ("COVER", "COVER_BUMP", "PAD_SPACER"):
            continue
        if master.getName().startswith("bondpad"):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() in counts:
            counts[master.getType()] += 1
        if master.isBlock():
            macros += area
        elif master.isFiller():
            fill += area
            continue
        else:
            cells += area
            if spare_group(inst) is not None:
                spares += area
        if inst.isPlaced() and overlaps(box_of(inst.getBBox()), keepout):
            inside.append(inst.getName())
    return {"cells": cells, "spares": spares, "macros": macros, "fill": fill, "counts": counts, "inside": inside}


def utilization_of(block, areas):
    """Utilization with and without the spare cells."""
    width, height, side, _ = keepout_of(block)
    free = width * height - side * side
    cells, spares, macros = areas["cells"], areas["spares"], areas["macros"]
    return (cells + macros) / free, (cells - spares + macros) / free


def check_area(block, target, stage):
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    width, height, side, keepout = keepout_of(block)
    areas = area_figures(block)
    cells, spares, macros, fill = areas["cells"], areas["spares"], areas["macros"], areas["fill"]
    counts, inside = areas["counts"], areas["inside"]
    utilization, without_spares = utilization_of(block, areas)
    print(f"area: {counts['CORE_SPACER']} fill cells ({fill:.0f} um2) not counted, "
          f"{counts['CORE_ANTENNACELL']} antenna diodes and {counts['CORE_WELLTAP']} taps counted")
    print(f"area: spare cells {spares:.0f} um2 counted, utilization without them {100 * without_spares:.2f}%")
    figures = (f"utilization {100 * utilization:.2f}% (cells {cells:.0f} um2 with spares {spares:.0f} um2, "
               f"macros {macros:.0f} um2, core {width:.2f} x {height:.2f} um less keep-out {side:.2f} um), "
               f"{stage} target {100 * target:.1f} +- {100 * TOLERANCE:.0f}%")

    # Below target only where the macro rows alone set the core side, give or
    # take the rounding of the side to whole rows
    if utilization < target - TOLERANCE:
        least = minimum_side(block)
        check(width <= least + SITE_Y,
              f"{figures}, below target with the core at the macro rows' least side of {least:.2f} um")
    else:
        check(utilization <= target + TOLERANCE, figures)
    check(abs(width - height) < 4.0, f"core is square within a row ({width:.2f} x {height:.2f} um)")
    die = box_of(block.getDieArea())
    check(die[2] - die[0] == die[3] - die[1], f"die is square ({(die[2] - die[0]) / dbu:.2f} um)")
    check(not inside, f"no instance in the keep-out ({len(inside)} found: {', '.join(inside[:5])})")

    hard = [box_of(blockage.getBBox()) for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getInstance() is None]
    covered = any(b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3]
                  for b in hard)
    check(covered, f"hard placement blockage covers the southeast keep-out of {side:.2f} um")

    tech = block.getTech()
    closed = set()
    for obstruction in block.getObstructions():
        b = box_of(obstruction.getBBox())
        if b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3]:
            closed.add(obstruction.getBBox().getTechLayer().getName())
    # The floorplan closes Metal1 to Metal5, and global routing the layers
    # above; routed wires over the keep-out are checked below on every layer.
    signal = routing_layers(tech, *KEEPOUT_LAYERS)
    missing = [name for name in signal if name not in closed]
    check(not missing, f"routing obstructions close the keep-out on {', '.join(signal)}"
          + (f" (missing {', '.join(missing)})" if missing else ""))

    wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire_boxes(wire):
            if overlaps(shape, keepout):
                wires.append(net.getName())
                break
    check(not wires, f"no signal wire in the keep-out ({len(wires)} nets)")


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


def wire_boxes(wire):
    for shape in wire_shapes(wire):
        yield (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def routing_layers(tech, low, high):
    names = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    return names[names.index(low):names.index(high) + 1]


# ---------------------------------------------------------------------------
# Pads
# ---------------------------------------------------------------------------
def check_pads(block):
    die = box_of(block.getDieArea())
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    for edge, names in PADS.items():
        places = []
        missing = []
        for pad in names:
            inst = block.findInst(f"u_pad_{pad}")
            if inst is None or not inst.isPlaced():
                missing.append(pad)
                continue
            b = box_of(inst.getBBox())
            places.append(((b[0] + b[2]) / 2, (b[1] + b[3]) / 2))
        check(not missing, f"{edge} pads placed ({len(names) - len(missing)} of {len(names)})")
        if missing:
            continue
        if edge == "north":
            on_edge = all(y > centre[1] and abs(y - centre[1]) > abs(x - centre[0]) for x, y in places)
            ordered = all(a[0] < b[0] for a, b in zip(places, places[1:]))
        elif edge == "south":
            on_edge = all(y < centre[1] and abs(y - centre[1]) > abs(x - centre[0]) for x, y in places)
            ordered = all(a[0] < b[0] for a, b in zip(places, places[1:]))
        elif edge == "west":
            on_edge = all(x < centre[0] and abs(x - centre[0]) > abs(y - centre[1]) for x, y in places)
            ordered = all(a[1] > b[1] for a, b in zip(places, places[1:]))
        else:
            on_edge = all(x > centre[0] and abs(x - centre[0]) > abs(y - centre[1]) for x, y in places)
            ordered = all(a[1] > b[1] for a, b in zip(places, places[1:]))
        check(on_edge, f"{edge} pads on the {edge} edge")
        check(ordered, f"{edge} pads in the pinout order")


# ---------------------------------------------------------------------------
# Macros and layers
# ---------------------------------------------------------------------------
def check_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
    check(len(macros) == 10, f"ten macros ({len(macros)} found)")
    check(not turned, "macro orientations R0 or MX only" + (f" ({', '.join(turned)})" if turned else ""))


def check_layers(block, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("IRB_TOP_SIGNAL_LAYER")
    check((low, high) == SIGNAL_LAYERS,
          f"flow routes signals on {low}..{high} (wanted {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[1]})")
    tech = block.getTech()
    allowed = set(routing_layers(tech, *SIGNAL_LAYERS))
    names = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    above = set(names[names.index(TOP_LAYER) + 1:])
    stray = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    layer = shape.getTechLayer() if not shape.isVia() else None
                    if layer is not None and layer.getName() in above:
                        stray.add(f"{net.getName()} on {layer.getName()}")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire_shapes(wire):
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer not in allowed:
                stray.add(f"{net.getName()} on {layer}")
    check(not stray, f"no signal wire outside {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[1]}, nothing above {TOP_LAYER}"
          + (f" ({', '.join(sorted(stray)[:5])})" if stray else ""))


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Synthesis names the SCAN_CTRL register after the core port that it drives
SCAN_CTRL = ("u_core.u_tap.quiet_q_reg", "u_core.scan_quiet_reg")
# The scan inputs are timed on smp_clk, the clock of the vin_data pads
INPUT_CLOCK = ("smp_clk", "rise")
REPEATER = re.compile(r"sg13g2_(buf|dlygate)")
LOCKUP = re.compile(r"sg13g2_dllrq")


def driver_of(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin.getInst()
    return None


def clock_of(pin):
    """Clock pad and edge that reach a clock pin through buffers, inverters
    and clock gates."""
    inverted = False
    net = pin.getNet()
    while net is not None:
        inst = driver_of(net)
        if inst is None:
            return None
        master = inst.getMaster()
        name = master.getName()
        if master.isPad():
            return inst.getName()[len("u_pad_"):], "fall" if inverted else "rise"
        if "inv" in name:
            inverted = not inverted
            net = inst.findITerm("A").getNet()
        elif REPEATER.match(name) or "clkbuf" in name:
            net = inst.findITerm("A").getNet()
        elif "lgcp" in name:
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def chain_loads(net, end):
    """Scan inputs, latch inputs and the scan output that a net reaches
    through repeaters."""
    found = []
    nets = [net]
    while nets:
        for pin in nets.pop().getITerms():
            inst = pin.getInst()
            name = pin.getMTerm().getName()
            master = inst.getMaster().getName()
            if inst.getName() == end and name == "A":
                found.append(pin)
            elif name == "SCD" or (name == "D" and LOCKUP.match(master)):
                found.append(pin)
            elif name == "A" and REPEATER.match(master):
                output = inst.findITerm("X")
                if output.getNet() is not None:
                    nets.append(output.getNet())
    return found


def trace_chain(block, index):
    """Flops and lockup latches from scan input buffer i to scan output
    buffer i, or the reason that the trace stopped."""
    start = block.findInst(f"u_core.u_testctl.u_scan_in_buf_{index}")
    end = f"u_core.u_testctl.u_scan_out_buf_{index}"
    if start is None or block.findInst(end) is None:
        return None, "scan buffers missing"
    net = start.findITerm("X").getNet()
    cells = []
    seen = set()
    while True:
        if net is None:
            return None, f"open after {cells[-1].getName() if cells else 'the scan input'}"
        loads = chain_loads(net, end)
        if len(loads) != 1:
            return None, f"{len(loads)} chain loads on {net.getName()}"
        inst = loads[0].getInst()
        if inst.getName() == end:
            return cells, ""
        if inst.getName() in seen:
            return None, f"loop at {inst.getName()}"
        seen.add(inst.getName())
        cells.append(inst)
        net = inst.findITerm("Q").getNet()


def check_chains(block, before_scan):
    traced = [trace_chain(block, index) for index in range(CHAINS)]
    if all(cells is None for cells, _ in traced) and before_scan:
        print("SKIP scan chains not stitched yet (--before-scan)")
        return
    broken = [f"{index}: {reason}" for index, (cells, reason) in enumerate(traced) if cells is None]
    check(not broken, f"{CHAINS} chains traced from scan input to scan output"
          + (f" (broken {'; '.join(broken)})" if broken else ""))
    chains = [(index, cells) for index, (cells, _) in enumerate(traced) if cells is not None]
    if not chains:
        return

    # Register coverage
    # Only an unused spare flop, tied within its own group with its output
    # open, may stay off the chains. A spare flop that a change has put to
    # use is held to the chains like any other.
    flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    spares = {inst.getName() for inst in block.getInsts()
              if inst.findITerm("SCD") is not None and unused_spare(inst)}
    ctrl = flops & set(SCAN_CTRL)
    on_chains = {inst.getName() for _, cells in chains for inst in cells if not LOCKUP.match(inst.getMaster().getName())}
    check(len(ctrl) == 1 and not ctrl & on_chains, f"SCAN_CTRL ({', '.join(sorted(ctrl)) or 'not found'}) on no chain")
    if not broken:
        missing = sorted(flops - on_chains - ctrl - spares)
        check(not missing, f"every other scan flop on a chain, {len(spares)} tied spare flops aside"
              + (f" ({len(missing)} off: {', '.join(missing[:3])})" if missing else ""))

    lengths = []
    unlatched, unclocked, sync_ends, falling_late = [], [], [], []
    for index, cells in chains:
        previous = None
        latch = None
        rising_seen = False
        length = 0
        for inst in cells:
            if LOCKUP.match(inst.getMaster().getName()):
                if previous is not None and "sync_q1" in previous[0]:
                    sync_ends.append(f"{index}: {previous[0]} ahead of {inst.getName()}")
                latch = inst
                continue
            length += 1
            clock = clock_of(inst.findITerm("CLK"))
            if clock is None:
                unclocked.append(inst.getName())
                previous, latch = None, None
                continue
            if clock[1] == "fall" and rising_seen:
                falling_late.append(f"{index}: {inst.getName()}")

            # A rising-edge head outside the inputs' clock counts as a
            # crossing from the scan input
            launch = previous
            if length == 1 and clock[1] == "rise" and clock[0] != INPUT_CLOCK[0]:
                launch = ("the scan input", INPUT_CLOCK)
            rising_seen = rising_seen or clock[1] == "rise"
            if launch is not None and launch[1][0] != clock[0]:
                gate = clock_of(latch.findITerm("GATE_N")) if latch is not None else None
                if gate != launch[1]:
                    unlatched.append(f"{index}: {launch[0]} ({launch[1][0]}) to {inst.getName()} ({clock[0]})")
            previous, latch = (inst.getName(), clock), None
        lengths.append(length)
        if previous is not None and "sync_q1" in previous[0]:
            sync_ends.append(f"{index}: {previous[0]}")
        print(f"chain {index}: {length} flops, {len(cells) - length} lockup latches")

    check(max(lengths) - min(lengths) <= CHAIN_SPREAD,
          f"chain lengths {lengths} within {CHAIN_SPREAD} flops of each other")
    check(not unclocked, "every chain flop clocked from a clock pad"
          + (f" ({len(unclocked)} not: {', '.join(unclocked[:3])})" if unclocked else ""))
    check(not unlatched, "lockup latch on the launching clock at every domain change"
          + (f" ({len(unlatched)} missing: {'; '.join(unlatched[:3])})" if unlatched else ""))
    check(not sync_ends, "no chain or domain run ends on a synchronizer's first stage"
          + (f" ({'; '.join(sync_ends)})" if sync_ends else ""))
    check(not falling_late, "no falling-edge flop after a rising-edge one"
          + (f" ({'; '.join(falling_late[:3])})" if falling_late else ""))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--vars", required=True, help="the flow's vars.sh")
    parser.add_argument("--before-scan", action="store_true", help="chains are not stitched yet")
    parser.add_argument("--plan", required=True, help="the floorplan script's floorplan.json")
    args = parser.parse_args()

    for path in (args.odb, args.vars, args.plan):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            sys.exit(1)

    settings = read_vars(args.vars)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # The specification's 53% holds from the clock tree on. Before it, the
    # figure that the floorplan planned for placement stands in.
    with open(args.plan) as source:
        plan = json.load(source)
    if os.path.basename(args.odb)[:2] in ("2_", "3_"):
        check_area(block, plan["expected_utilization"], "placement")
    else:
        check_area(block, UTILIZATION, "final")
    check_pads(block)
    check_macros(block)
    check_layers(block, settings)
    check_chains(block, args.before_scan)

    if failures:
        print(f"check_floorplan: FAIL ({len(failures)} of the checks above)")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
