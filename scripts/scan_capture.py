#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_capture.py  One-domain scan capture on the netlist with SDF
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init scripts/scan_capture.py --odb DB --vars vars.tcl --out DIR

import argparse
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from openroad import Design, Tech

sys.dont_write_bytecode = True
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)
import gate_eval  # noqa: E402
from check_floorplan import unused_spare  # noqa: E402
from scan_netlist import (CELL_MODELS, CHAINS, PAD_MODEL, SCAN_CTRL, chain_flops, chip_ports,  # noqa: E402
                          clock_of, fail, sram_ports, sram_stub, unmodelled_masters, write_netlist)

REPOSITORY = os.path.dirname(SCRIPTS)
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Corner, its Liberty list in vars.tcl and the field of the SDF triples
CORNERS = {"slow": ("SLOW_LIB_FILES", "max"), "fast": ("FAST_LIB_FILES", "min")}

PERIOD_NS = 40
RISE_NS = 10
FALL_NS = 30
RESET_NS = 100
CLOCKS = ("clk", "smp_clk", "tck")

# Input levels in shift and in capture. Every input not named here is held
# low in shift and random in capture.
SHIFT_LEVELS = {"rst_n": 1, "trst_n": 1, "test_mode": 1, "scan_en": 1, "spi_cs_n": 1}
CAPTURE_LEVELS = {"rst_n": 1, "trst_n": 1, "test_mode": 1, "scan_en": 0}

SDF_TIMEOUT_S = 900
COMPILE_TIMEOUT_S = 900
RUN_SECONDS_PER_CYCLE = 0.5


# ===========================================================================
# Database
# ===========================================================================
def read_database(odb, out):
    """Netlist, chains with the clock domain of each flop, ports and SRAMs."""
    tech = Tech()
    design = Design(tech)
    design.readDb(odb)
    block = design.getBlock()

    chains = []
    domains = {}
    for cells in chain_flops(block):
        chains.append([netlist_name(inst) for inst in cells])
        for inst in cells:
            clock = clock_of(inst.findITerm("CLK"))
            if clock is None or clock[0] not in CLOCKS:
                fail(f"{inst.getName()} is clocked by none of {', '.join(CLOCKS)}")
            domains[netlist_name(inst)] = clock
    off_chain = sorted(netlist_name(inst) for inst in block.getInsts()
                       if inst.findITerm("SCD") is not None and netlist_name(inst) not in domains)
    spares = {netlist_name(inst) for inst in block.getInsts()
              if inst.findITerm("SCD") is not None and unused_spare(inst)}
    widths, directions = chip_ports(block)
    srams, removed = unmodelled_masters(block)
    netlist = os.path.join(out, "irb_chip.v")
    write_netlist(design, netlist, removed)
    if not os.path.isfile(netlist):
        fail(f"no netlist written from {odb}")
    return netlist, chains, domains, off_chain, spares, widths, directions, srams


def netlist_name(inst):
    """Instance name as write_verilog gives it, without the database's
    escapes before brackets."""
    return re.sub(r"\\(.)", r"\1", inst.getName())


def read_vars(path):
    """Settings of the flow's vars.tcl, with references to other settings."""
    settings = {"FLOW_HOME": FLOW_HOME}
    with open(path) as source:
        for line in source:
            match = re.match(r'^set env\((\w+)\) "(.*)"$', line.strip())
            if match:
                settings[match.group(1)] = re.sub(r"\$::env\((\w+)\)",
                                                  lambda found: settings.get(found.group(1), ""), match.group(2))
    return settings


# ===========================================================================
# SDF
# ===========================================================================
def start_sdf(corner, odb, spef, vars_path, out):
    path = os.path.join(out, f"irb_chip_{corner}.sdf")
    environment = dict(os.environ, IRB_FLOW=os.path.join(REPOSITORY, "flow"), IRB_VARS=vars_path,
                       IRB_CORNER=corner, IRB_CHECK_ODB=odb, IRB_SPEF=spef, IRB_SDF=path,
                       IRB_CONSTRAINTS=os.path.join(REPOSITORY, "constraints"))
    log = open(os.path.join(out, f"sdf_{corner}.log"), "w")
    process = subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", "1",
                                os.path.join(SCRIPTS, "scan_capture_sdf.tcl")],
                               env=environment, stdout=log, stderr=subprocess.STDOUT)
    return process, path, log


def read_sdf(path):
    """Cell delays as (instance, from, to) -> [rise, fall] triples and the
    interconnect delays as (driver, load, triple)."""
    paths = {}
    wires = []
    instance = None
    triple = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)|\(\)")
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                instance = re.sub(r"\\(.)", r"\1", text[len("(INSTANCE"):].rstrip(")").strip())
                continue
            match = re.match(r"\(INTERCONNECT (\S+) (\S+) (.*)", text)
            if match:
                delays = [found for found in triple.finditer(match.group(3))]
                values = [tuple(float(part) for part in found.groups()) for found in delays if found.group(1)]
                wires.append((re.sub(r"\\(.)", r"\1", match.group(1)), re.sub(r"\\(.)", r"\1", match.group(2)),
                              (min(value[0] for value in values), max(value[1] for value in values),
                               max(value[2] for value in values))))
                continue
            match = re.match(r"\(IOPATH (\S+) (\S+) (.*)", text)
            if match:
                delays = []
                for found in triple.finditer(match.group(3)):
                    delays.append(tuple(float(part) for part in found.groups()) if found.group(1) else None)
                key = (instance, match.group(1), match.group(2))
                merged = paths.setdefault(key, [None] * len(delays))
                for position, value in enumerate(delays[:len(merged)]):
                    if value is None:
                        continue
                    old = merged[position]
                    merged[position] = value if old is None else (min(old[0], value[0]), max(old[1], value[1]),
                                                                  max(old[2], value[2]))
    return paths, wires


def pick(triple, field):
    return 0.0 if triple is None else triple[{"min": 0, "typ": 1, "max": 2}[field]]


def rise_fall(delays, field):
    """Output rise and fall delay of one path."""
    rise = pick(delays[0], field) if delays else 0.0
    fall = pick(delays[1], field) if len(delays) > 1 else rise
    return rise, fall


def net_delays(sdf, instances, cells, blackboxes, field):
    """Delays of the SDF as delayed assigns, since Icarus runs some twenty
    times slower with the SDF annotated. A combinational cell's output takes
    its path and the wire into the pin that starts it, the slowest such pair
    at the slow corner and the fastest at the fast corner, which is exact
    for the buffers and inverters of the clock trees. A register, latch or
    clock gate takes its path from the clock on its output and the wire into
    each of its pins on that pin. Returns the delays of output pins and of
    input pins as (instance, pin) -> (rise, fall), and the count of wires to
    the SRAMs and bond pads, which are left out."""
    paths, wires = read_sdf(sdf)
    kinds = {name: cell for cell, name, _ in instances}
    choose = max if field == "max" else min
    into = {}
    ports = {}
    inputs = {}
    dropped = 0
    for driver, load, delay in wires:
        if "/" not in load:
            # Output pad to its port
            ports[driver.rsplit("/", 1)[0]] = pick(delay, field)
            continue
        instance, pin = load.rsplit("/", 1)
        kind = kinds.get(instance)
        if kind is None or kind in blackboxes:
            dropped += 1
        elif cells[kind].state:
            inputs[instance, pin] = (pick(delay, field), pick(delay, field))
        else:
            into[instance, pin] = pick(delay, field)

    arcs = {}
    for (instance, source, target), delays in paths.items():
        kind = kinds.get(instance)
        if kind is None or kind in blackboxes or source.startswith("RESET"):
            continue
        if cells[kind].state and source not in ("CLK", "GATE_N"):
            continue
        rise, fall = rise_fall(delays, field)
        wire = into.get((instance, source), 0.0)
        arcs.setdefault((instance, target), []).append((rise + wire, fall + wire))
    outputs = {}
    for key, found in arcs.items():
        wire = ports.get(key[0], 0.0)
        outputs[key] = (choose(rise for rise, _ in found) + wire, choose(fall for _, fall in found) + wire)
    return outputs, inputs, len(paths), dropped


def verilog_name(name, ports):
    if re.match(r"^[A-Za-z_]\w*$", name) or name in ports or name.startswith("1'b"):
        return name
    return f"\\{name} "


def write_timed_netlist(path, source, instances, assigns, outputs, inputs):
    """The netlist with each delay as an assign between the net and a wire
    of the pin's own."""
    with open(source) as text:
        header = re.search(r"^module\s+irb_chip\b.*?;\s*\n(?:\s*(?:input|output|inout)\b[^;]*;\s*\n)*",
                           text.read(), re.M | re.S).group(0)
    ports = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", header, re.M):
        ports.add(match.group(3))
        if match.group(1):
            high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
            ports.update(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))

    nets = set()
    for _, _, pins in instances:
        for values in pins.values():
            nets.update(value for value in values if not value.startswith("1'b"))
    for left, right in assigns:
        nets.update((left, right))
    declarations = [f" wire {verilog_name(net, ports)};" for net in sorted(nets - ports)]
    delays = []
    cells = []
    for cell, name, pins in instances:
        connections = []
        for pin, values in pins.items():
            if inputs.get((name, pin), (0.0, 0.0)) != (0.0, 0.0) and not values[0].startswith("1'b"):
                wire = f"delay_{len(delays)}"
                rise, fall = inputs[name, pin]
                declarations.append(f" wire {wire};")
                delays.append(f" assign #({rise:.4f}, {fall:.4f}) {wire} = {verilog_name(values[0], ports)};")
                text = wire
            elif (name, pin) in outputs:
                wire = f"delay_{len(delays)}"
                rise, fall = outputs[name, pin]
                declarations.append(f" wire {wire};")
                delays.append(f" assign #({rise:.4f}, {fall:.4f}) {verilog_name(values[0], ports)} = {wire};")
                text = wire
            elif len(values) == 1:
                text = verilog_name(values[0], ports)
            else:
                text = "{" + ", ".join(verilog_name(value, ports) for value in values) + "}"
            connections.append(f".{pin}({text})")
        cells.append(f" {cell} {verilog_name(name, ports)} ({', '.join(connections)});")
    lines = ["`timescale 1ns/1ps", header] + declarations
    lines += [f" assign {verilog_name(left, ports)} = {verilog_name(right, ports)};" for left, right in assigns]
    lines += delays + cells + ["endmodule"]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    return len(delays)


# ===========================================================================
# Patterns and expected responses
# ===========================================================================
def make_patterns(groups, count, chains, widths, directions, seed):
    """Loads and capture inputs. Each group of clocks gets count patterns."""
    generator = random.Random(seed)
    random_inputs = []
    for name in sorted(directions):
        if directions[name] != "INPUT" or name in CLOCKS or name in CAPTURE_LEVELS:
            continue
        random_inputs += [f"{name}[{bit}]" for bit in range(widths[name])] if widths[name] else [name]
    patterns = []
    for group in groups:
        for _ in range(count):
            patterns.append({"clocks": group,
                             "load": {flop: generator.getrandbits(1) for chain in chains for flop in chain},
                             "inputs": {name: generator.getrandbits(1) for name in random_inputs}})
    return patterns


def lanes_of(values):
    ones = 0
    for lane, value in enumerate(values):
        ones |= value << lane
    return ones


def expected_responses(evaluator, patterns, chains, off_chain):
    """Flop states after capture in every lane, from the Liberty functions."""
    mask = evaluator.mask
    flops = [flop for chain in chains for flop in chain]

    def drive(levels, inputs):
        for port in evaluator.ports:
            if evaluator.ports[port] != "input":
                continue
            base = port.split("[")[0]
            if base in CLOCKS:
                evaluator.set(port, 0, mask)
            elif base in levels:
                evaluator.set(port, mask * levels[base], mask * (1 - levels[base]))
            else:
                ones = lanes_of([pattern["inputs"].get(port, 0) for pattern in patterns]) if inputs else 0
                evaluator.set(port, ones, ~ones)

    # Both resets low with test mode high, which drives every reset pin
    for name in list(evaluator.flops) + list(evaluator.latches):
        evaluator.set_state(name, 0, 0)
    drive(dict(SHIFT_LEVELS, rst_n=0, trst_n=0), False)
    evaluator.settle()
    reset = {name: evaluator.state(name) for name in off_chain}
    unknown = [name for name, (ones, zeros) in reset.items() if ones | zeros != mask]
    if unknown:
        fail(f"flops off the chains not known after reset: {', '.join(unknown)}")

    def load():
        for flop in flops:
            ones = lanes_of([pattern["load"][flop] for pattern in patterns])
            evaluator.set_state(flop, ones, ~ones)
        for name, value in reset.items():
            evaluator.set_state(name, *value)
        for name in evaluator.latches:
            evaluator.set_state(name, 0, 0)

    # One shift cycle must move every chain by one flop and hold the rest
    load()
    drive(SHIFT_LEVELS, False)
    evaluator.settle()
    evaluator.pulse({clock: mask for clock in CLOCKS})
    broken = []
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain):
            want = 0 if position == 0 else lanes_of([pattern["load"][chain[position - 1]] for pattern in patterns])
            if position > 0 and evaluator.state(flop) != (want, ~want & mask):
                broken.append(f"{index}:{position} {flop}")
    for name, value in reset.items():
        if evaluator.state(name) != value:
            broken.append(f"{name} changed in shift")
    if broken:
        fail(f"the evaluator's shift does not follow the chains ({len(broken)}: {', '.join(broken[:3])})")

    # Capture
    load()
    drive(CAPTURE_LEVELS, True)
    evaluator.settle()
    lanes = {clock: lanes_of([clock in pattern["clocks"] for pattern in patterns]) for clock in CLOCKS}
    clocked = evaluator.pulse(lanes)
    return {flop: evaluator.state(flop) for flop in flops}, clocked


# ===========================================================================
# Testbench
# ===========================================================================
def write_bench(path, widths, directions, length, most):
    inputs = sorted(name for name in directions if directions[name] == "INPUT")
    lines = ["`timescale 1ns/1ps", "module irb_capture_tb;", ""]
    for name in sorted(directions):
        width = f"[{widths[name] - 1}:0] " if widths[name] else ""
        if directions[name] == "INPUT":
            lines.append(f"  reg  {width}{name} = 0;")
        else:
            lines.append(f"  wire {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(directions))
    lines += ["", "  irb_chip dut (", connections, "  );", ""]

    shift = [f"      {name} = {SHIFT_LEVELS.get(name, 0)};" for name in inputs
             if name not in CLOCKS and name != "vin_data"]
    capture_fields = [name for name in inputs if name not in CLOCKS and name not in CAPTURE_LEVELS]
    capture_width = 3 + sum(max(widths[name], 1) for name in capture_fields)
    lines += [f"  reg [{CHAINS - 1}:0] load [0:{(most + 1) * length - 1}];",
              f"  reg [{capture_width - 1}:0] capture [0:{most - 1}];",
              "  reg [2:0] pulse;",
              "  string stimulus, unload;",
              "  integer patterns, pattern, cycle, out;", "",
              "  initial begin",
              "    if (!$value$plusargs(\"patterns=%d\", patterns) || !$value$plusargs(\"stimulus=%s\", stimulus)",
              "        || !$value$plusargs(\"unload=%s\", unload)) begin",
              "      $display(\"BENCH STOP: plusargs missing\");",
              "      $finish;",
              "    end",
              "    $readmemh({stimulus, \"/load.hex\"}, load);",
              "    $readmemb({stimulus, \"/capture.bin\"}, capture);",
              "    out = $fopen(unload, \"w\");", ""]
    lines += ["    // Reset with test mode high, which drives every reset pin"]
    lines += [line.replace("      ", "    ", 1) for line in shift]
    lines += ["    rst_n = 0;", "    trst_n = 0;",
              f"    #{RESET_NS} rst_n = 1;", "    trst_n = 1;", f"    #{RESET_NS};", "",
              "    for (pattern = 0; pattern <= patterns; pattern = pattern + 1) begin",
              f"      for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin",
              "        if (pattern > 0)",
              f"          $fdisplay(out, \"%0d %0d %b\", pattern - 1, cycle, vout_data[{CHAINS - 1}:0]);",
              f"        vin_data[{CHAINS - 1}:0] = load[pattern * {length} + cycle];",
              f"        #{RISE_NS} {{{', '.join(CLOCKS)}}} = 3'b111;",
              f"        #{FALL_NS - RISE_NS} {{{', '.join(CLOCKS)}}} = 3'b000;",
              f"        #{PERIOD_NS - FALL_NS};",
              "      end",
              "      if (pattern < patterns) begin"]
    lines += [f"        {name} = {level};" for name, level in CAPTURE_LEVELS.items()]
    lines.append(f"        {{pulse, {', '.join(capture_fields)}}} = capture[pattern];")
    lines += [f"        #{RISE_NS} {{{', '.join(CLOCKS)}}} = pulse;",
              f"        #{FALL_NS - RISE_NS} {{{', '.join(CLOCKS)}}} = 3'b000;",
              f"        #{PERIOD_NS - FALL_NS};"]
    lines += [line.replace("      ", "        ", 1) for line in shift]
    lines += ["        vin_data = 0;",
              "      end",
              "    end",
              "    $fclose(out);",
              "    $display(\"BENCH DONE %0d patterns\", patterns);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as target:
        target.write("\n".join(lines))
    return capture_fields


def write_stimulus(folder, patterns, chains, length, capture_fields, widths):
    os.makedirs(folder, exist_ok=True)
    rows = []
    for pattern in patterns + [None]:
        for cycle in range(length):
            word = 0
            for index, chain in enumerate(chains):
                position = length - 1 - cycle
                if pattern is not None and position < len(chain):
                    word |= pattern["load"][chain[position]] << index
            rows.append(f"{word:02x}")
    with open(os.path.join(folder, "load.hex"), "w") as target:
        target.write("\n".join(rows) + "\n")
    rows = []
    for pattern in patterns:
        bits = "".join("1" if clock in pattern["clocks"] else "0" for clock in CLOCKS)
        for name in capture_fields:
            if widths[name]:
                bits += "".join(str(pattern["inputs"][f"{name}[{bit}]"]) for bit in reversed(range(widths[name])))
            else:
                bits += str(pattern["inputs"][name])
        rows.append(bits)
    with open(os.path.join(folder, "capture.bin"), "w") as target:
        target.write("\n".join(rows) + "\n")


# ===========================================================================
# Simulation
# ===========================================================================
def compile_bench(out, bench, netlist, stubs):
    """Specify blocks are left out, so the cells switch in zero time and
    every delay comes from the netlist's assigns."""
    binary = os.path.join(out, "irb_capture_tb.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "irb_capture_tb", bench, netlist, stubs,
               *CELL_MODELS, PAD_MODEL]
    result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_TIMEOUT_S)
    if result.returncode:
        print("\n".join((result.stdout + result.stderr).splitlines()[:20]))
        fail("iverilog stopped")
    return binary


def run_bench(binary, cwd, arguments, cycles):
    start = time.time()
    limit = 600 + cycles * RUN_SECONDS_PER_CYCLE
    try:
        result = subprocess.run(["vvp", "-n", binary] + arguments, cwd=cwd, capture_output=True, text=True,
                                timeout=limit)
    except subprocess.TimeoutExpired:
        return None, f"timeout after {limit:.0f} s", time.time() - start
    return result, "", time.time() - start


class Earlier:
    """Log of an earlier run, judged again."""
    def __init__(self, path):
        with open(path) as source:
            self.stdout = source.read()
        self.stderr = ""
        self.returncode = 0


def read_unload(path):
    words = {}
    with open(path) as source:
        for line in source:
            pattern, cycle, bits = line.split()
            words[int(pattern), int(cycle)] = bits
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--vars", required=True, help="vars.tcl of the flow variant, for the Liberty of each corner")
    parser.add_argument("--spef", help="parasitics (default: the database's name with .spef)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--pulse", default="clk,smp_clk,tck",
                        help="clock groups pulsed in capture, one group for each pattern set, + joins clocks")
    parser.add_argument("--patterns", type=int, default=32, help="patterns for each clock group")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--flip-expected", type=int, default=0, help="expected bits to invert, to see the check fail")
    parser.add_argument("--judge-only", action="store_true", help="judge the unloads of the last run in --out again")
    args = parser.parse_args()

    start = time.time()
    spef = args.spef or os.path.splitext(args.odb)[0] + ".spef"
    corners = args.corners.split(",")
    groups = [tuple(group.split("+")) for group in args.pulse.split(",")]
    for path in [args.odb, args.vars, spef] + CELL_MODELS + [PAD_MODEL]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if any(corner not in CORNERS for corner in corners) or any(clock not in CLOCKS for group in groups for clock in group):
        fail(f"corners are {', '.join(CORNERS)} and clocks {', '.join(CLOCKS)}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    odb = os.path.abspath(args.odb)
    settings = read_vars(args.vars)

    # SDF sessions run while the patterns are evaluated
    sessions = {corner: start_sdf(corner, odb, os.path.abspath(spef), os.path.abspath(args.vars), out)
                for corner in corners}

    netlist, chains, domains, off_chain, spares, widths, directions, srams = read_database(odb, out)
    lengths = [len(chain) for chain in chains]
    length = max(lengths)
    flops = [flop for chain in chains for flop in chain]
    held = sorted(set(off_chain) - spares)
    print(f"chains   {lengths} flops, {len(held)} flop off the chains ({', '.join(held)}), "
          f"{len(spares)} tied spare flops")
    if set(off_chain) - set(SCAN_CTRL) - spares:
        fail(f"flops on no chain besides SCAN_CTRL: {', '.join(sorted(set(off_chain) - set(SCAN_CTRL) - spares))}")

    # Expected responses from the Liberty functions
    libraries = [path for path in settings.get(CORNERS[corners[0]][0], "").split()
                 if re.search(r"sg13g2_(stdcell|io)_", os.path.basename(path))]
    with open(netlist) as source:
        used = set(re.findall(r"^\s*(sg13g2_\w+)\s", source.read(), re.M))
    cells = gate_eval.read_liberty(libraries, used)
    blackboxes = {name: {port for direction, _, port in sram_ports(name) if direction == "output"} for name in srams}
    patterns = make_patterns(groups, args.patterns, chains, widths, directions, args.seed)
    try:
        evaluator = gate_eval.Evaluator(netlist, cells, "irb_chip", len(patterns), blackboxes)
        expected, clocked = expected_responses(evaluator, patterns, chains, off_chain)
    except ValueError as error:
        fail(f"evaluator: {error}")
    mask = evaluator.mask
    unknown = sorted(flop for flop in flops if expected[flop][0] | expected[flop][1] != mask)
    print(f"evaluator {len(evaluator.nodes)} gates, {len(evaluator.flops)} flops, {len(evaluator.latches)} latches, "
          f"{len(evaluator.boxed)} SRAM outputs X, {len(patterns)} patterns ({time.time() - start:.0f} s)")

    # Flips for the failing run, as if the expected word were corrupted
    flipped = set()
    generator = random.Random(args.seed + 1)
    while len(flipped) < args.flip_expected:
        flipped.add((generator.randrange(len(patterns)), generator.choice(flops)))

    # Each domain's flops must be clocked in its patterns, the others never
    per_group = {}
    lane_groups = {}
    for lane, pattern in enumerate(patterns):
        lane_groups.setdefault(pattern["clocks"], []).append(lane)
    problems = []
    for group, lanes in lane_groups.items():
        group_mask = lanes_of([1 if lane in lanes else 0 for lane in range(len(patterns))])
        inside = [flop for flop in flops if domains[flop][0] in group]
        never = [flop for flop in inside if not clocked.get(flop, 0) & group_mask]
        strays = [flop for flop in flops if domains[flop][0] not in group and clocked.get(flop, 0) & group_mask]
        changed = sum(1 for flop in flops for lane in lanes
                      if ((expected[flop][0] >> lane) & 1) != patterns[lane]["load"][flop])
        per_group[group] = {"inside": len(inside), "never": len(never), "held": len(flops) - len(inside),
                            "changed": changed, "lanes": lanes}
        if strays:
            problems.append(f"{len(strays)} flops outside {'+'.join(group)} clocked ({strays[0]})")
    if problems:
        fail("; ".join(problems))

    # Netlist with the delays of each corner
    _, instances, assigns = gate_eval.read_netlist(netlist, "irb_chip")
    stubs = os.path.join(out, "sram_stubs.v")
    with open(stubs, "w") as target:
        target.write("".join(sram_stub(name, "'x") for name in srams))
    stimulus = os.path.join(out, "patterns")
    group_names = {group: "+".join(group) for group in lane_groups}
    binaries = {}
    for corner in corners:
        process, sdf, log = sessions[corner]
        try:
            status = process.wait(timeout=SDF_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"no SDF at the {corner} corner within {SDF_TIMEOUT_S} s")
        log.close()
        if status or not os.path.isfile(sdf):
            fail(f"openroad wrote no SDF at the {corner} corner (see {log.name})")
        field = CORNERS[corner][1]
        folder = os.path.join(out, f"{corner}_{field}")
        os.makedirs(folder, exist_ok=True)
        outputs, inputs, count, dropped = net_delays(sdf, instances, cells, blackboxes, field)
        timed = os.path.join(folder, "irb_chip_timed.v")
        delays = write_timed_netlist(timed, netlist, instances, assigns, outputs, inputs)
        bench = os.path.join(folder, "irb_capture_tb.v")
        fields = write_bench(bench, widths, directions, length, args.patterns)
        binaries[corner] = os.path.join(folder, "irb_capture_tb.vvp")
        if not args.judge_only:
            compile_bench(folder, bench, timed, stubs)
        print(f"sdf      {corner} ({field}): {count} cell paths and their wires as {delays} delayed assigns, "
              f"{dropped} SRAM and bond pad wires left out ({time.time() - start:.0f} s)")
    for group, lanes in lane_groups.items():
        write_stimulus(os.path.join(stimulus, group_names[group]), [patterns[lane] for lane in lanes],
                       chains, length, fields, widths)

    # One run for each corner and clock group
    jobs = [(corner, group) for corner in corners for group in lane_groups]

    def run(job):
        corner, group = job
        folder = os.path.dirname(binaries[corner])
        unload = os.path.join(folder, f"unload_{group_names[group]}.txt")
        log = os.path.join(folder, f"run_{group_names[group]}.log")
        if args.judge_only:
            if not os.path.isfile(unload) or not os.path.isfile(log):
                return job, None, f"no earlier run in {folder}", 0.0, unload
            return job, Earlier(log), "", 0.0, unload
        if os.path.exists(unload):
            os.remove(unload)
        result, problem, seconds = run_bench(binaries[corner], folder,
                                             [f"+patterns={len(lane_groups[group])}",
                                              f"+stimulus={os.path.join(stimulus, group_names[group])}",
                                              f"+unload={unload}"], (len(lane_groups[group]) + 1) * (length + 1))
        if result is not None:
            with open(log, "w") as target:
                target.write(result.stdout + result.stderr)
        return job, result, problem, seconds, unload

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, jobs))

    # Judgement
    failures = []
    print()
    print(f"{'corner':6s}  {'clocks':12s}  {'patterns':>8s}  {'compared':>9s}  {'in domain':>9s}  {'never':>5s}  "
          f"{'held':>5s}  {'changed':>7s}  {'wrong':>6s}  {'X':>5s}  {'time s':>6s}")
    mismatches = []
    for (corner, group), result, problem, seconds, unload in results:
        lanes = lane_groups[group]
        label = f"{corner} {group_names[group]}"
        if result is None:
            failures.append(f"{label}: {problem}")
            continue
        notes = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"SDF|ERROR|Error", line)]
        if result.returncode or "BENCH DONE" not in result.stdout or notes:
            failures.append(f"{label}: vvp status {result.returncode}"
                            + (f", {len(notes)} messages, first: {notes[0]}" if notes else ""))
            continue
        words = read_unload(unload)
        wrong = unknown_bits = compared = 0
        for order, lane in enumerate(lanes):
            for index, chain in enumerate(chains):
                for cycle in range(len(chain)):
                    flop = chain[len(chain) - 1 - cycle]
                    word = words.get((order, cycle))
                    got = "x" if word is None else word[CHAINS - 1 - index]
                    want = (expected[flop][0] >> lane) & 1
                    if (lane, flop) in flipped:
                        want ^= 1
                    if (expected[flop][0] | expected[flop][1]) >> lane & 1 == 0:
                        want = "x"
                    compared += 1
                    if got not in "01":
                        unknown_bits += 1
                    if got != str(want):
                        wrong += 1
                        mismatches.append(f"MISMATCH {corner} pattern {lane} ({group_names[group]}) chain {index} "
                                          f"cycle {cycle} {flop} ({domains[flop][0]}): expected {want}, got {got}")
        figures = per_group[group]
        print(f"{corner:6s}  {group_names[group]:12s}  {len(lanes):8d}  {compared:9d}  {figures['inside']:9d}  "
              f"{figures['never']:5d}  {figures['held']:5d}  {figures['changed']:7d}  {wrong:6d}  {unknown_bits:5d}  "
              f"{seconds:6.0f}")
        if wrong or unknown_bits:
            failures.append(f"{label}: {wrong} of {compared} bits wrong, {unknown_bits} X")
    print()
    for line in mismatches[:10]:
        print(line)
    if unknown:
        failures.append(f"{len(unknown)} flops with an unknown expected value ({', '.join(unknown[:3])})")

    summary = (f"{len(patterns)} patterns ({', '.join(f'{len(lanes)} {group_names[group]}' for group, lanes in lane_groups.items())}) "
               f"at {', '.join(corners)}, {len(flops)} flops each, {time.time() - start:.0f} s")
    if failures:
        for line in failures:
            print(f"FAIL {line}")
        fail(f"{len(failures)} of {len(jobs)} runs, {summary}")
    print(f"scan_capture: PASS {summary}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        fail(f"stopped: {type(error).__name__} {error}")
