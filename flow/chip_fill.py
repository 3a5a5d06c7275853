# ---------------------------------------------------------------------------
# chip_fill.py  Activ, GatPoly and metal fill for irb_chip
# ---------------------------------------------------------------------------
# Run as: klayout -n sg13g2 -zz -r flow/chip_fill.py -rd input=IN.gds -rd output=OUT.gds

import re
import sys
import time

import pya

TOP = "irb_chip"

# ---------------------------------------------------------------------------
# Layers (GDS layer, datatype)
# ---------------------------------------------------------------------------
EDGE_SEAL     = (39, 0)
NO_METAL      = (160, 0)
TRANS         = (26, 0)
DEVICE        = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                 (31, 0), (32, 0), (44, 0), (46, 21)]
DEVICE_NOFILL = [(1, 23), (5, 23)]
METALS        = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, FILLER, NOFILL = 0, 22, 23

# ---------------------------------------------------------------------------
# Spacings and sizes (um)
# ---------------------------------------------------------------------------
SEAL_SPACE    = 5.0
PAD_SPACE     = 2.0
DEVICE_SPACE  = 1.5
TRANS_SPACE   = 1.0
FILL_SPACE    = 0.42
FILL_WIDTH    = 1.0
FILL_SIZE     = 5.0

# Every fill square sits at least TILE_MARGIN inside its tile box. Tile
# boxes keep METAL_SPACE off the metal and the next pass keeps TILE_GAP off
# the tile boxes of the passes before, so that any two fill shapes, and fill
# and metal, end up FILL_SPACE apart.
TILE_MARGIN   = 0.15
METAL_SPACE   = FILL_SPACE - TILE_MARGIN
TILE_GAP      = FILL_SPACE - 2 * TILE_MARGIN

# The pad ring and bond pads take no fill on any layer. Standard cells keep
# the metal fill out by their shapes, macros by their outline.
PAD_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")
STD_CELLS = re.compile(r"^sg13g2_[a-z]")

# ---------------------------------------------------------------------------
# Fill tiles (um): tile box, pitch, then (layer, shape box) pairs, where no
# layer stands for the filler datatype of the metal being filled
# ---------------------------------------------------------------------------
# A GatPoly bar pair crosses each Activ square with 0.25 end caps (GFil.j
# asks 0.18), as in the kit's own pattern, so that GatPoly reaches its 15%
# without taking area of its own.
DEVICE_TILE = ((0, 0, 5.0, 4.4), (5.0, 4.4),
               [((1, 22), (0.70, 0.40, 4.30, 4.00)),
                ((5, 22), (0.45, 0.75, 4.55, 1.75)),
                ((5, 22), (0.45, 2.65, 4.55, 3.65))])
METAL_DENSE = ((0, 0, 5.0, 5.0), (5.0, 5.0),   [(None, (0.30, 0.30, 4.70, 4.70))])
METAL_LARGE = ((0, 0, 4.0, 4.0), (4.0, 4.0),   [(None, (0.50, 0.50, 3.50, 3.50))])
METAL_SMALL = ((0, 0, 1.6, 1.6), (1.6, 1.6),   [(None, (0.30, 0.30, 1.30, 1.30))])
METAL_FINE  = ((0, 0, 1.3, 1.3), (1.43, 1.43), [(None, (0.15, 0.15, 1.15, 1.15))])

# The fine tile puts one square between the supply rails of a row (3.34
# apart) at any offset, so that filler cells take Metal1 fill too. Metal2 to
# Metal4 fall short of their density over the logic, where most of the room
# lies in channels between the routes that no tile fits, so their second
# pass fills shapes instead of tiles.
FIRST_TILE  = {"Metal1": METAL_DENSE, "Metal2": METAL_LARGE, "Metal3": METAL_LARGE,
               "Metal4": METAL_LARGE, "Metal5": METAL_LARGE}
SECOND_TILE = {"Metal1": METAL_FINE,  "Metal5": METAL_SMALL}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# KLayout ends with status 0 on sys.exit with a message, so errors exit with 1
def fail(message):
    print(f"chip_fill: {message}", file=sys.stderr)
    sys.exit(1)


# Without -rd input, the name is Python's built-in function
if callable(input) or "output" not in globals():
    fail("define -rd input=<gds> and -rd output=<gds>")

start = time.time()
layout = pya.Layout()
layout.read(input)
tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    fail(f"expected the single top cell {TOP}, found {tops}")
top = layout.cell(TOP)
dbu = layout.dbu


def layer(spec):
    return layout.layer(spec[0], spec[1])


def um(value):
    return int(round(value / dbu))


def region_of(specs, recursive=True):
    region = pya.Region()
    for spec in specs:
        index = layout.find_layer(spec[0], spec[1])
        if index is None:
            continue
        if recursive:
            region.insert(top.begin_shapes_rec(index))
        else:
            region.insert(top.shapes(index))
    return region


# ---------------------------------------------------------------------------
# Fill area inside the seal ring
# ---------------------------------------------------------------------------
seal = region_of([EDGE_SEAL]).merged()
inside = seal.holes().sized(-um(SEAL_SPACE))
if inside.is_empty():
    fail("no seal ring (EdgeSeal 39/0) in the input")
die_area = top.bbox().area() * dbu * dbu

# ---------------------------------------------------------------------------
# Cell outlines
# ---------------------------------------------------------------------------
# Device fill keeps out of every placed cell with its whole outline. Metal
# fill keeps out of a macro on each layer that the macro draws.
device_layers = [layer(spec) for spec in DEVICE]
metal_layers  = {name: [layer((gds, DRAWN)), layer((gds, FILLER))]
                 for name, gds in METALS.items()}
seal_layer    = layer(EDGE_SEAL)


def kind_of(cell):
    if not cell.bbox(seal_layer).empty():
        return "seal"
    if PAD_CELLS.match(cell.name):
        return "pad"
    if STD_CELLS.match(cell.name):
        return "std"
    if any(not cell.bbox(index).empty() for index in device_layers):
        return "macro"
    return "via"


pads     = pya.Region()
devices  = pya.Region()
outlines = {name: pya.Region() for name in METALS}
kinds    = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in kinds:
        kinds[cell.cell_index()] = kind_of(cell)
    kind = kinds[cell.cell_index()]
    box = instance.bbox()
    if kind == "pad":
        pads.insert(box)
    if kind in ("std", "macro"):
        devices.insert(box)
    if kind == "macro":
        for name, indexes in metal_layers.items():
            if any(not cell.bbox(index).empty() for index in indexes):
                outlines[name].insert(box)

pads = pads.sized(um(PAD_SPACE))
outlined = [index for index, kind in kinds.items() if kind in ("seal", "pad", "macro")]
print(f"chip_fill: {len(kinds)} placed cell types, inside the seal ring "
      f"{inside.area() * dbu * dbu / die_area:.1%} of the die")


# ---------------------------------------------------------------------------
# Fill cells
# ---------------------------------------------------------------------------
def fill_cell(name, tile, gds=None):
    cell = layout.create_cell(name)
    for spec, box in tile[2]:
        spec = spec or (gds, FILLER)
        cell.shapes(layer(spec)).insert(pya.DBox(*box))
    return cell


# A polygon that takes no tile at all goes to the unfilled region, not to
# the remaining parts, so both are passed on to the next pass.
def fill(region, cell, tile, remaining=None):
    box = pya.Box(*[um(value) for value in tile[0]])
    step_x = pya.Vector(um(tile[1][0]), 0)
    step_y = pya.Vector(0, um(tile[1][1]))
    unfilled = pya.Region()
    top.fill_region(region, cell.cell_index(), box, step_x, step_y, pya.Point(0, 0),
                    remaining, pya.Vector(um(TILE_GAP), um(TILE_GAP)), unfilled)
    if remaining is not None:
        remaining.insert(unfilled)
    return sum(parent.inst().size() for parent in cell.each_parent_inst())


# The rest of the fill area is filled with its own outline, opened to the
# minimum width and cut into pieces of at most FILL_SIZE. The opening sizes
# by 1 dbu less than half the width, so that strips of exactly FILL_WIDTH
# stay. Cuts and openings can leave two pieces closer than FILL_SPACE where
# a narrow neck was dropped, and such pieces are removed.
def fill_shapes(rest):
    half = um(FILL_WIDTH) // 2 - 1
    pitch = um(FILL_SIZE + FILL_SPACE)
    frame = inside.bbox()
    columns = pya.Region()
    rows = pya.Region()
    for x in range(frame.left - frame.left % pitch, frame.right, pitch):
        columns.insert(pya.Box(x - um(FILL_SPACE), frame.bottom, x, frame.top))
    for y in range(frame.bottom - frame.bottom % pitch, frame.top, pitch):
        rows.insert(pya.Box(frame.left, y - um(FILL_SPACE), frame.right, y))

    shapes = rest.sized(-um(TILE_MARGIN)).sized(-half).sized(half)
    shapes = (shapes - columns - rows).sized(-half).sized(half)
    faults = (shapes.space_check(um(FILL_SPACE)).polygons(1)
              + shapes.width_check(um(FILL_WIDTH)).polygons(1))
    return shapes.not_interacting(faults)


def report(name, cell, count):
    areas = {}
    for index in layout.layer_indexes():
        shapes = pya.Region(cell.shapes(index))
        if not shapes.is_empty():
            info = layout.get_info(index)
            key = f"{info.layer}/{info.datatype}"
            areas[key] = shapes.area() * count * dbu * dbu / die_area
    text = "  ".join(f"{key} +{value:.2%}" for key, value in areas.items())
    print(f"chip_fill: {name:<14} {count:>7} tiles  {text}")


# ---------------------------------------------------------------------------
# Activ and GatPoly
# ---------------------------------------------------------------------------
region = (inside - pads - devices.sized(um(DEVICE_SPACE))
          - region_of(DEVICE, recursive=False).sized(um(DEVICE_SPACE))
          - region_of(DEVICE_NOFILL))
cell = fill_cell("irb_fill_device", DEVICE_TILE)
report("Activ, GatPoly", cell, fill(region, cell, DEVICE_TILE))

# ---------------------------------------------------------------------------
# Metal1 to Metal5
# ---------------------------------------------------------------------------
# TopMetal1 and TopMetal2 carry the power grid and the pad ring above their
# minimum density, so they get no fill.
blocked = region_of([NO_METAL]) + region_of([TRANS]).sized(um(TRANS_SPACE))
for name, gds in METALS.items():
    drawn = pya.Region()
    for index in metal_layers[name]:
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(outlined)
        drawn.insert(shapes)
    drawn += outlines[name]
    region = (inside - pads - blocked - region_of([(gds, NOFILL)])
              - drawn.sized(um(METAL_SPACE)))
    rest = pya.Region()
    cell = fill_cell(f"irb_fill_{name.lower()}_large", FIRST_TILE[name], gds)
    report(f"{name} large", cell, fill(region, cell, FIRST_TILE[name], rest))
    if name in SECOND_TILE:
        cell = fill_cell(f"irb_fill_{name.lower()}_small", SECOND_TILE[name], gds)
        report(f"{name} small", cell, fill(rest, cell, SECOND_TILE[name]))
    else:
        shapes = fill_shapes(rest)
        top.shapes(layer((gds, FILLER))).insert(shapes)
        print(f"chip_fill: {name + ' shapes':<14} {shapes.count():>7} shapes "
              f"{gds}/{FILLER} +{shapes.area() * dbu * dbu / die_area:.2%}")

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"chip_fill: wrote {output} in {time.time() - start:.0f} s")
