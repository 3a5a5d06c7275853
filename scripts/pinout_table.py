#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pinout_table.py  Pad ring pinout from a placed database
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init scripts/pinout_table.py --odb DB
#         [--doc doc/interface.rst] [--csv FILE] [--expect 72]

import argparse
import re
import sys

import odb

SECTION = "Pinout"

# Every pad centre lies in the 362.88 um ring space of its edge
RING_DEPTH_UM = 400.0

# North and south read west to east, east and west north to south
EDGES = ("north", "east", "south", "west")

SUPPLY_PADS = ("PAD_POWER", "PAD_GROUND")
SIGNAL_PINS = {"PAD_INPUT": "p2c", "PAD_OUTPUT": "c2p"}


def fail(message):
    print(f"pinout_table: FAIL {message}", flush=True)
    sys.exit(1)


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def iterm_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


# ---------------------------------------------------------------------------
# Pads
# ---------------------------------------------------------------------------
def nearest_edge(block, x, y):
    die = block.getDieArea()
    gaps = {"north": die.yMax() - y, "east": die.xMax() - x,
            "south": y - die.yMin(), "west": x - die.xMin()}
    edge = min(gaps, key=gaps.get)
    return edge, gaps[edge] / block.getDbUnitsPerMicron()


def signal_of(inst, bond):
    """Port on a signal pad, supply net on a supply pad."""
    kind = inst.getMaster().getType()
    bond_net = iterm_net(bond, "pad")
    if bond_net is None:
        fail(f"bond pad {bond.getName()} is not connected")
    if kind in SUPPLY_PADS:
        if bond_net.getSigType() not in ("POWER", "GROUND"):
            fail(f"supply pad {inst.getName()} bonds to signal net {bond_net.getName()}")
        return bond_net.getName()

    pad_net = iterm_net(inst, "pad")
    if pad_net is None or pad_net != bond_net:
        fail(f"pad {inst.getName()} is not joined to its bond pad")
    ports = [bterm.getName() for bterm in pad_net.getBTerms()]
    if len(ports) != 1:
        fail(f"pad {inst.getName()} drives {len(ports)} ports on net {pad_net.getName()}")

    core_net = iterm_net(inst, SIGNAL_PINS.get(kind, ""))
    if core_net is None or len(core_net.getITerms()) < 2:
        fail(f"pad {inst.getName()} has no core-side connection")
    return ports[0]


def read_pads(block, expect):
    dbu = block.getDbUnitsPerMicron()
    pads = [inst for inst in block.getInsts()
            if inst.getMaster().getType() in SUPPLY_PADS + tuple(SIGNAL_PINS)]
    if len(pads) != expect:
        fail(f"{len(pads)} pads in the ring, expected {expect}")

    rows = []
    for inst in pads:
        bond = block.findInst(f"IO_BOND_{inst.getName()}")
        if bond is None or not bond.getMaster().getName().startswith("bondpad"):
            fail(f"pad {inst.getName()} has no bond pad")
        if not inst.isPlaced() or not bond.isPlaced():
            fail(f"pad {inst.getName()} or its bond pad is not placed")

        pad_x, pad_y = centre(inst.getBBox())
        bond_x, bond_y = centre(bond.getBBox())
        edge, depth = nearest_edge(block, pad_x, pad_y)
        bond_edge, bond_depth = nearest_edge(block, bond_x, bond_y)
        if depth > RING_DEPTH_UM:
            fail(f"pad {inst.getName()} stands {depth:.1f} um inside the {edge} edge")
        if bond_edge != edge or bond_depth >= depth:
            fail(f"bond pad of {inst.getName()} is not outside the pad on the {edge} edge")

        rows.append({
            "edge": edge,
            "instance": inst.getName(),
            "cell": inst.getMaster().getName(),
            "signal": signal_of(inst, bond),
            "x": bond_x / dbu,
            "y": bond_y / dbu,
        })

    ports = {bterm.getName() for bterm in block.getBTerms()}
    bonded = {row["signal"] for row in rows}
    loose = sorted(ports - bonded)
    if loose:
        fail(f"ports without a pad: {' '.join(loose)}")
    signals = [row["signal"] for row in rows]
    repeated = sorted({name for name in signals
                       if signals.count(name) > 1 and name not in ("VDD", "VSS", "IOVDD", "IOVSS")})
    if repeated:
        fail(f"ports on more than one pad: {' '.join(repeated)}")
    return rows


def order(rows):
    key = {"north": lambda row: row["x"], "south": lambda row: row["x"],
           "east": lambda row: -row["y"], "west": lambda row: -row["y"]}
    ordered = []
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=key[edge])
        for number, row in enumerate(on_edge, 1):
            row["order"] = number
        ordered += on_edge
    return ordered


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def rst_table(rows):
    columns = [("Edge", lambda row: row["edge"].capitalize()),
               ("No.", lambda row: str(row["order"])),
               ("Instance", lambda row: f"``{row['instance']}``"),
               ("Pad cell", lambda row: f"``{row['cell']}``"),
               ("Signal", lambda row: f"``{row['signal']}``"),
               ("X um", lambda row: f"{row['x']:.2f}"),
               ("Y um", lambda row: f"{row['y']:.2f}")]
    cells = [[value(row) for _, value in columns] for row in rows]
    widths = [max(len(title), *(len(line[index]) for line in cells))
              for index, (title, _) in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    return [rule, line([title for title, _ in columns]), rule] + [line(values) for values in cells] + [rule]


def section_body(rows):
    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
    intro = (
        "This section is generated by ``scripts/pinout_table.py`` from the final database "
        "(``make pinout``) and is not edited by hand. "
        f"The ring holds {len(rows)} pads: {counts['north']} on the north edge, "
        f"{counts['east']} on the east, {counts['south']} on the south and "
        f"{counts['west']} on the west. Pads are numbered from west to east on the north "
        "and south edges and from north to south on the east and west edges. The signal "
        "is the port that the pad carries, or its supply net, and the coordinates are "
        "those of the bond pad centre from the lower left corner of the die. The pads are "
        "listed below."
    )
    return wrap(intro) + [""] + rst_table(rows)


def wrap(text, width=78):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + [current]


def write_doc(path, rows):
    with open(path) as source:
        lines = source.read().split("\n")

    def is_title(index):
        return (index + 1 < len(lines) and re.match(r"^\d+\.\s+\S", lines[index])
                and re.match(r"^=+$", lines[index + 1])
                and len(lines[index + 1]) >= len(lines[index]))

    starts = [index for index in range(len(lines)) if is_title(index)]
    matches = [index for index in starts if re.match(rf"^\d+\.\s+{SECTION}\s*$", lines[index])]
    if len(matches) != 1:
        fail(f"{path} has {len(matches)} sections titled {SECTION}, expected 1")
    first = matches[0] + 2
    later = [index for index in starts if index > matches[0]]
    end = later[0] if later else len(lines)

    updated = lines[:first] + [""] + section_body(rows) + [""] + (lines[end:] if later else [])
    with open(path, "w") as target:
        target.write("\n".join(updated))


def write_csv(path, rows):
    with open(path, "w") as target:
        target.write("edge,order,instance,cell,signal,bond_x_um,bond_y_um\n")
        for row in rows:
            target.write(f"{row['edge']},{row['order']},{row['instance']},{row['cell']},"
                         f"{row['signal']},{row['x']:.3f},{row['y']:.3f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--doc")
    parser.add_argument("--csv")
    parser.add_argument("--expect", type=int, default=72)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        fail(f"cannot read {args.odb}")
    rows = order(read_pads(db.getChip().getBlock(), args.expect))

    if args.doc:
        write_doc(args.doc, rows)
    if args.csv:
        write_csv(args.csv, rows)
    counts = " ".join(f"{edge} {sum(1 for row in rows if row['edge'] == edge)}" for edge in EDGES)
    print(f"pinout_table: PASS {len(rows)} pads ({counts})", flush=True)


if __name__ == "__main__":
    main()
