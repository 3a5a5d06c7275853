#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_netlist.py  Netlist, models and chains for the scan simulations
# ---------------------------------------------------------------------------

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CHAINS, LOCKUP, SCAN_CTRL, clock_of, trace_chain  # noqa: E402,F401

PDK = os.environ.get("PDK_ROOT", "")
CELL_MODELS = [f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"]
PAD_MODEL = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
SRAM_MODELS = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"


def fail(message):
    name = os.path.splitext(os.path.basename(sys.argv[0]))[0]
    print(f"{name}: FAIL {message}", flush=True)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------
def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*(?:module|primitive)\s+(\w+)", source.read(), re.M))
    return names


def sram_ports(name):
    path = os.path.join(SRAM_MODELS, f"{name}.v")
    if not os.path.isfile(path):
        fail(f"no model of {name} in {SRAM_MODELS}")
    with open(path) as source:
        declarations = re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*(\w+)\s*;", source.read(), re.M)
    if not declarations:
        fail(f"no ports read from {path}")
    return declarations


def sram_stub(name, value="0"):
    """Ports of the kit's macro model with every output held at one value.
    Test mode selects the bypass ahead of each read-data register."""
    declarations = sram_ports(name)
    lines = [f"module {name} ({', '.join(port for _, _, port in declarations)});"]
    for direction, width, port in declarations:
        lines.append(f"  {direction} {width or ''} {port};")
        if direction == "output":
            lines.append(f"  assign {port} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def delayed_cells(out):
    """The kit's cell models with a 100 ps delay on each register's Q. With
    Q in zero time, a register behind a clock gate or tree buffer takes its
    neighbour's new value on the same edge, and a chain loses bits."""
    with open(CELL_MODELS[0]) as source:
        text = source.read()
    text, count = re.subn(r"\bbuf\s*\(\s*Q\s*,\s*int_fwire_IQ\s*\)", "buf #(0.1) (Q, int_fwire_IQ)", text)
    if count == 0:
        fail("no register output found to delay in the cell models")
    path = os.path.join(out, "sg13g2_stdcell_q_delay.v")
    with open(path, "w") as target:
        target.write(text)
    return path


# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
def unmodelled_masters(block):
    """Masters left out of a simulated netlist, and the SRAM macros. Bond
    pads are covers with no function, and row fill carries no signal. Any
    other cell without a model may carry no signal either."""
    models = defined_modules(CELL_MODELS + [PAD_MODEL])
    srams = set()
    removed = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            srams.add(name)
        elif master.isFiller():
            removed.add(name)
        elif name not in models:
            if master.getType() != "COVER" and any(pin.getNet() is not None and pin.getSigType() not in ("POWER", "GROUND")
                   for pin in inst.getITerms()):
                fail(f"{inst.getName()} ({name}) joins a signal net and has no model")
            removed.add(name)
    return sorted(srams), sorted(removed)


def write_netlist(design, path, removed):
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(removed)}}} {path}")


def chain_flops(block):
    """Flops of each chain from scan input to scan output, lockup latches
    left out."""
    chains = []
    for index in range(CHAINS):
        cells, reason = trace_chain(block, index)
        if cells is None:
            fail(f"chain {index} not traced in the database: {reason}")
        chains.append([cell for cell in cells if not LOCKUP.match(cell.getMaster().getName())])
    return chains


def chip_ports(block):
    """Width (0 for a scalar) and direction of each signal port."""
    widths = {}
    directions = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.match(r"(\w+)(?:\[(\d+)\])?$", term.getName())
        if match is None:
            fail(f"port {term.getName()} not understood")
        name, bit = match.group(1), match.group(2)
        widths[name] = max(widths.get(name, 0), int(bit) + 1 if bit else 0)
        directions[name] = term.getIoType()
    return widths, directions
