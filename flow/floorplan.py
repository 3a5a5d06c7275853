#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py  Outline, pad ring, macros and keep-out for irb_chip
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit flow/floorplan.py --odb 1_synth.odb --out DIR

import argparse
import json
import math
import os
import re
import sys

import odb

# ---------------------------------------------------------------------------
# Targets and margins (um)
# ---------------------------------------------------------------------------
UTILIZATION      = 0.53
KEEPOUT_FRACTION = 1.0 / 6.0
CHANNEL          = 40.0
PIN_CHANNEL      = 60.0
HALO             = 10.0
SLIVER           = 30.0
SITE_X           = 0.48
SITE_Y           = 3.78
TRACK_Y          = 0.42
GCELL            = 7.2

# The pad ring takes 360 um a side (seal ring offset 70, bond pad 70, pad
# 180, ring channel 40). The core starts at the next point on the grid of
# sites, rows and tracks (30.24 um), so that cell pins meet the tracks.
RING_SPACE = 362.88

# Placement adds ties, drivers and larger cells after the scan swap. The
# factor is the ratio of placed to swapped cell area measured on this design
# (1.09 with about 46,500 logic cells), so that the placed layout
# meets the target.
PLACEMENT_GROWTH = 1.09

# The clock tree and hold repair add buffers after placement. The factor is
# the ratio of clocked to placed cell area measured on this design (671,548
# to 779,219 um2 at 24 slots), so that the clocked layout meets the target.
# Routing adds little beyond it.
CLOCK_TREE_GROWTH = 1.16

# ---------------------------------------------------------------------------
# Pinout
# ---------------------------------------------------------------------------
def bus(name, high, low):
    step = -1 if high > low else 1
    return [f"{name}_{bit}" for bit in range(high, low + step, step)]


PADS = {
    "west": ["iovdd_w"] + bus("vin_data", 15, 8) + ["vin_sos", "smp_clk", "vin_valid"]
            + bus("vin_data", 7, 0) + ["iovss_w"],
    "east": ["iovdd_e"] + bus("vout_data", 15, 8) + ["vout_sos", "vout_clk", "vout_valid"]
            + bus("vout_data", 7, 0) + ["iovss_e"],
    "north": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "vdd_n0", "vss_n0", "test_mode",
              "scan_en", "vdd_n1", "vss_n1", "tck", "tms", "tdi", "tdo", "trst_n", "vdd_n2",
              "vss_n2", "iovdd_n", "iovss_n"],
    "south": ["vdd_s0", "vss_s0", "rst_n", "vdd_s1", "vss_s1", "clk", "vdd_s2", "vss_s2",
              "iovdd_s0", "iovss_s", "iovdd_s1"],
}

# West and north lists run north to south and west to east, as the pinout
# reads. The IO rows fill west and east from the south, so those two reverse.
ROW_ORDER = {
    "west": ("IO_WEST", True),
    "east": ("IO_EAST", True),
    "north": ("IO_NORTH", False),
    "south": ("IO_SOUTH", False),
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
HISTORY = [f"u_core.u_hist.u_mem{index}.u_ram" for index in range(6)]
DESCRIPTORS = "u_core.u_trk.u_desc_mem.u_ram"
RECORDS = "u_core.u_trk.u_rec_mem.u_ram"
HISTOGRAM = "u_core.u_trk.u_pri_mem.u_ram"
BITMAP = "u_core.u_pred.u_bitmap_mem.u_ram"

# Flops and their scan twins, for the area after the swap
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

KEPT_BUFFERS = re.compile(r"u_core\.u_testctl\.u_(mbist_mode|scan_in|scan_out)_buf")


def fail(message):
    print(f"floorplan.py: {message}", file=sys.stderr)
    sys.exit(1)


def snap(value, grid):
    return round(value / grid) * grid


def up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def um(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


# ---------------------------------------------------------------------------
# Area from the synthesized netlist
# ---------------------------------------------------------------------------
def measure(block, db):
    dbu = block.getDbUnitsPerMicron()
    masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
    cells = swapped = macros = 0.0
    flops = 0
    pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        name = master.getName()
        if master.isBlock():
            macros += area
        elif master.isPad() or master.getName().startswith("bondpad"):
            pads.append(inst.getName())
        elif name.startswith("sg13g2_buf_") and not KEPT_BUFFERS.match(inst.getName()):
            continue
        else:
            cells += area
            twin = masters.get(SCAN_TWIN.get(name, ""))
            if twin is not None:
                flops += 1
                area = twin.getWidth() * twin.getHeight() / dbu / dbu
            swapped += area
    return cells, swapped, macros, flops, pads


# ---------------------------------------------------------------------------
# Macro arrangement in core coordinates
# ---------------------------------------------------------------------------
def arrange(block, side, height=None):
    """Two history rows on the north and south edges, a second tier against
    each, pins toward the middle band, the south row ending a channel west
    of the keep-out."""
    dbu = block.getDbUnitsPerMicron()

    def find(name):
        inst = block.findInst(name)
        if inst is None:
            fail(f"macro {name} not found")
        master = inst.getMaster()
        return inst, master.getWidth() / dbu, master.getHeight() / dbu

    height = height or side
    keepout = side * KEEPOUT_FRACTION
    history = [find(name) for name in HISTORY]
    top = height
    width, height = history[0][1], history[0][2]

    # Channels rounded up to whole sites, so that snapping never narrows one
    channel = up(CHANNEL, SITE_X)
    width = up(width, SITE_X)
    row_end = math.floor((side - keepout - channel) / SITE_X) * SITE_X
    row_start = row_end - 3 * width - 2 * channel
    if row_start < 0:
        return None

    # A sliver between the core edge and the rows would hold no useful
    # cell, so the rows close up to the edge and the keep-out channel widens.
    if row_start < SLIVER:
        row_start = 0.0
        row_end = 3 * width + 2 * channel
    places = {}
    for column in range(3):
        x = row_start + column * (width + channel)
        places[HISTORY[column]] = (x, top - height, "R0")
        places[HISTORY[3 + column]] = (x, 0.0, "MX")

    # North tier: descriptors at the west end, bitmap at the east end
    inst, w, h = find(DESCRIPTORS)
    places[DESCRIPTORS] = (row_start, top - height - PIN_CHANNEL - h, "R0")
    inst, w, h = find(BITMAP)
    places[BITMAP] = (row_end - up(w, SITE_X), top - height - PIN_CHANNEL - h, "R0")

    # South tier: the records alone at its west end. With the histogram
    # beside them the tier closed 1,031 um of the row's 1,330 um, and over
    # an SRAM TopMetal1 is the one vertical layer open to the nets between
    # the south row and the middle band.
    inst, w, h = find(RECORDS)
    places[RECORDS] = (row_start, height + PIN_CHANNEL, "MX")

    # Histogram in the east band between the rows' end and the core edge,
    # centred in it, its middle at the core's half height
    inst, w, h = find(HISTOGRAM)
    band = side - row_end
    if band < up(w, SITE_X) + 2 * channel:
        return None
    places[HISTOGRAM] = (row_end + (band - w) / 2, (top - h) / 2, "R0")
    return places


def minimum_side(block):
    """Smallest core side on which the macro arrangement fits."""
    side = 1000.0
    while arrange(block, side) is None:
        side += SITE_X
        if side > 5000:
            fail("no core side up to 5 mm holds the macros")
    return side


# ---------------------------------------------------------------------------
# Writers
# ---------------------------------------------------------------------------
def write_text(path, text):
    """Rewrite only on change, so that make restarts no stage needlessly."""
    if os.path.isfile(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as out:
        out.write(text)


def write_outline(path, die, core):
    write_text(path, "# Generated by flow/floorplan.py\n"
               f"export DIE_AREA  = 0 0 {die:.3f} {die:.3f}\n"
               f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")


def write_pads(path, block):
    lines = ["# Generated by flow/floorplan.py", "", "set IO_OFFSET [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]", "",
             "# Pad ring supplies",
             "add_global_connection -net {VDD} -pin_pattern {^vdd$} -power",
             "add_global_connection -net {VSS} -pin_pattern {^vss$} -ground",
             "add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power",
             "add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground", "",
             "make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)",
             "make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)",
             "make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $IO_OFFSET",
             ""]
    for edge in ("north", "east", "south", "west"):
        row, reverse = ROW_ORDER[edge]
        names = [f"u_pad_{pad}" for pad in PADS[edge]]
        for name in names:
            if block.findInst(name) is None:
                fail(f"pad {name} not found")
        if reverse:
            names = names[::-1]
        lines.append(f"# {edge.capitalize()} edge")
        lines.append(f"place_pads -row {row} \\")
        lines += [f"  {name} \\" for name in names[:-1]]
        lines.append(f"  {names[-1]}")
        lines.append("")
    lines += ["place_corners sg13g2_Corner", "",
              "set io_fill [regexp -all -inline {\\S+} $::env(IO_FILLER_CELLS)]",
              "foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {",
              "  place_io_fill -row $row {*}$io_fill",
              "}",
              "connect_by_abutment", "",
              "set bond_y [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]",
              "place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset \"5.0 $bond_y\"",
              "remove_io_rows", ""]
    write_text(path, "\n".join(lines))


def blockage(x1, y1, x2, y2, soft=False):
    flag = " -soft" if soft else ""
    return f"create_blockage -region {{{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}}{flag}"


def write_macros(path, block, places, origin, side, height, keepout):
    dbu = block.getDbUnitsPerMicron()
    lines = ["# Generated by flow/floorplan.py", ""]
    boxes = []
    for name, (x, y, orient) in places.items():
        master = block.findInst(name).getMaster()
        w, h = master.getWidth() / dbu, master.getHeight() / dbu
        # Grid snap toward the middle band keeps edge macros inside the core
        ax = snap(origin + x, SITE_X)
        ay = up(origin + y, TRACK_Y) if orient == "MX" else math.floor((origin + y) / TRACK_Y) * TRACK_Y

        # The pin edge of a macro inside the core goes within one track of a
        # global routing cell's edge, on the side away from the macro, so
        # that the cell holding the pins is almost all free. The priority
        # memory's pin edge 1.38 um into a cell left that cell 5 tracks, and
        # it overflowed at the first global route (14 wires).
        if orient == "R0" and y + h < height - 1e-3:
            line = math.floor(ay / GCELL + 1e-9) * GCELL
            ay = math.floor((line - 1e-6) / TRACK_Y) * TRACK_Y
        elif orient == "MX" and y > 1e-3:
            line = math.ceil((ay + h) / GCELL - 1e-9) * GCELL
            ay = up(line - h, TRACK_Y)
        lines.append(f"place_macro -macro_name {name} -location {{{ax:.3f} {ay:.3f}}} -orientation {orient}")
        boxes.append((ax, ay, ax + w, ay + h))
    lines.append("")
    lines.append("# Halos")
    for x1, y1, x2, y2 in boxes:
        lines.append(blockage(max(origin, x1 - HALO), max(origin, y1 - HALO),
                              min(origin + side, x2 + HALO), min(origin + height, y2 + HALO)))
    lines.append("")

    # Side-by-side macros leave channels for routing only. The placer would
    # fill them and crowd their mouths, so they are soft-blocked.
    lines.append("# Channels between macros of a tier")
    ordered = sorted(boxes, key=lambda box: (round(box[1]), box[0]))
    for left, right in zip(ordered, ordered[1:]):
        if abs(left[1] - right[1]) < 1e-3 and 0 < right[0] - left[2] <= 2 * CHANNEL:
            top = min(left[3], right[3])
            lines.append(blockage(left[2], left[1], right[0], top, soft=True))
    lines.append("")
    lines.append("# Keep-out for the process monitors")
    x1, y1, x2, y2 = keepout
    lines.append(blockage(x1, y1, x2, y2))
    lines.append("")
    write_text(path, "\n".join(lines))
    return boxes


def write_keepout_routing(path, keepout):
    x1, y1, x2, y2 = keepout
    lines = ["# Generated by flow/floorplan.py", "",
             "# Signal layers are closed over the keep-out once the grid is built,",
             "# so that supply straps may still cross it.",
             "set block [ord::get_db_block]",
             "set tech [ord::get_db_tech]",
             "set dbu [$block getDbUnitsPerMicron]",
             f"foreach layer {{Metal1 Metal2 Metal3 Metal4 Metal5}} {{",
             f"  odb::dbObstruction_create $block [$tech findLayer $layer] \\",
             f"    [expr {{round({x1:.3f} * $dbu)}}] [expr {{round({y1:.3f} * $dbu)}}] \\",
             f"    [expr {{round({x2:.3f} * $dbu)}}] [expr {{round({y2:.3f} * $dbu)}}]",
             "}", ""]
    write_text(path, "\n".join(lines))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--side", type=float, help="fixed core side in um (the frozen outline)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    cells, swapped, macros, flops, pads = measure(block, db)
    placed = swapped * PLACEMENT_GROWTH
    clocked = placed * CLOCK_TREE_GROWTH
    side_area = math.sqrt((clocked + macros) / UTILIZATION / (1.0 - KEEPOUT_FRACTION ** 2))
    side_macros = minimum_side(block)
    side = args.side if args.side else max(side_area, side_macros)
    # Whole rows in y, whole sites in x, within a quarter site of square
    height = up(side, SITE_Y)
    side = snap(height, SITE_X)
    places = arrange(block, side, height)
    if places is None:
        fail(f"the macros do not fit a core side of {side:.2f} um")

    origin = RING_SPACE
    die = math.ceil(origin * 2 + max(side, height))
    core = (origin, origin, origin + side, origin + height)
    keep = side * KEEPOUT_FRACTION
    keepout = (origin + side - keep, origin, origin + side, origin + keep)
    free = side * height - keep * keep
    expected = (placed + macros) / free
    expected_clocked = (clocked + macros) / free

    os.makedirs(args.out, exist_ok=True)
    write_outline(os.path.join(args.out, "outline.mk"), die, core)
    write_pads(os.path.join(args.out, "pads.tcl"), block)
    boxes = write_macros(os.path.join(args.out, "macros.tcl"), block, places, origin, side, height, keepout)
    write_keepout_routing(os.path.join(args.out, "keepout.tcl"), keepout)

    summary = {
        "utilization_target": UTILIZATION,
        "keepout_fraction": KEEPOUT_FRACTION,
        "die_side_um": die,
        "core_side_um": side,
        "core_um": core,
        "keepout_um": keepout,
        "side_from_area_um": side_area,
        "side_from_macros_um": side_macros,
        "cell_area_um2": cells,
        "scan_cell_area_um2": swapped,
        "expected_placed_area_um2": placed,
        "macro_area_um2": macros,
        "flops": flops,
        "expected_utilization": expected,
        "expected_clocked_utilization": expected_clocked,
        "pads": PADS,
        "macros": {name: {"box_um": list(box), "orient": places[name][2]}
                   for name, box in zip(places, boxes)},
    }
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(summary, out, indent=2)

    print(f"cells {cells:.0f} um2, after scan swap {swapped:.0f} um2 ({flops} flops), macros {macros:.0f} um2")
    print(f"core side {side:.2f} um (area {side_area:.2f}, macros {side_macros:.2f}), die {die} um")
    print(f"keep-out {keep:.2f} um, expected utilization {100 * expected:.1f}% placed, "
          f"{100 * expected_clocked:.1f}% with the clock tree")
    if side_macros > side_area and not args.side:
        print("note: the macro rows set the core side, so utilization is below target")


if __name__ == "__main__":
    main()
