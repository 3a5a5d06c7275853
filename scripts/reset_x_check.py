#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_x_check.py  Unknown outputs after reset in four-state simulation
# ---------------------------------------------------------------------------
# Run as: python3 scripts/reset_x_check.py [--netlist FILE | --odb DB] [--out DIR]

import argparse
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_RESULTS = os.path.join(REPOSITORY, "build/flow/results/ihp-sg13g2/irb_chip/base")
DATABASES = ("6_final.odb", "4_cts.odb", "3_place.odb")

PDK = os.environ.get("PDK_ROOT", "")
KIT = f"{PDK}/ihp-sg13g2/libs.ref"
CELL_MODEL = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
UDP_MODEL = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"
PAD_MODEL = f"{KIT}/sg13g2_io/verilog/sg13g2_io.v"
SRAM_MODELS = f"{KIT}/sg13g2_sram/verilog"

# ===========================================================================
# Chip ports and stimulus
# ===========================================================================
INPUTS = {"clk": 1, "rst_n": 1, "smp_clk": 1, "vin_data": 16, "vin_sos": 1, "vin_valid": 1,
          "spi_sclk": 1, "spi_cs_n": 1, "spi_mosi": 1, "tck": 1, "tms": 1, "tdi": 1,
          "trst_n": 1, "test_mode": 1, "scan_en": 1}
OUTPUTS = {"vout_clk": 1, "vout_data": 16, "vout_sos": 1, "vout_valid": 1, "spi_miso": 1, "tdo": 1}

# SPI deselected and TAP held in Test-Logic-Reset
IDLE = {"spi_cs_n": 1, "tms": 1}

HALF_PERIOD_NS = {"clk": 4.255, "smp_clk": 10.0, "tck": 25.0}

# Minimum reset lengths (rst_n 4 cycles of smp_clk, trst_n 1 cycle of tck)
RESET_NS = {"rst_n": 80.0, "trst_n": 50.0}

CLK_PERIOD_NS = 2 * HALF_PERIOD_NS["clk"]

CONTROL_OUTPUTS = ("vout_clk", "vout_sos", "vout_valid", "spi_miso", "tdo")
DATA_OUTPUTS = ("vout_data",)

RUN_CYCLES = 600
WINDOW_CYCLES = 400

TIMEOUT_S = 900


def fail(message):
    name = os.path.splitext(os.path.basename(sys.argv[0]))[0]
    print(f"{name}: FAIL {message}", flush=True)
    sys.exit(1)


# ===========================================================================
# Netlist
# ===========================================================================
def newest_database():
    found = [os.path.join(FLOW_RESULTS, name) for name in DATABASES
             if os.path.isfile(os.path.join(FLOW_RESULTS, name))]
    if not found:
        fail(f"none of {', '.join(DATABASES)} in {FLOW_RESULTS}")
    return max(found, key=os.path.getmtime)


def given_database(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return os.path.abspath(path)


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*(?:module|primitive)\s+(\w+)", source.read(), re.M))
    return names


def write_database_netlist(odb, netlist):
    """Runs inside openroad -python. Bond pads only cover a pad's net, and
    pad fillers, corners and row fill carry no signal, so all are left out."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb)
    block = design.getBlock()

    models = defined_modules([CELL_MODEL, PAD_MODEL])
    removed = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            removed.add(master.getName())
            continue
        if master.isBlock() or master.getName() in models:
            continue
        if master.getType() != "COVER" and any(pin.getNet() is not None and pin.getSigType() not in ("POWER", "GROUND")
               for pin in inst.getITerms()):
            fail(f"{inst.getName()} ({master.getName()}) joins a signal net and has no model")
        removed.add(master.getName())
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(sorted(removed))}}} {netlist}")


def netlist_from_database(odb, out):
    netlist = os.path.join(out, os.path.splitext(os.path.basename(odb))[0] + ".v")
    if os.path.exists(netlist):
        os.remove(netlist)
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1",
               os.path.abspath(__file__), "--write-netlist", odb, netlist]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not write the netlist: {error}")
    if result.returncode or not os.path.isfile(netlist):
        print((result.stdout + result.stderr).strip()[-2000:])
        fail(f"openroad did not write a netlist of {odb}")
    return netlist


def chip_ports(netlist):
    """Text of the netlist, once its ports of irb_chip match the chip's."""
    with open(netlist) as source:
        text = source.read()
    match = re.search(r"^\s*module\s+irb_chip\b(.*?)^\s*endmodule", text, re.M | re.S)
    if match is None:
        fail(f"no module irb_chip in {netlist}")
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):0\]\s*)?(\w+)\s*;",
                                           match.group(1), re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    expected = {name: ("input", width) for name, width in INPUTS.items()}
    expected.update({name: ("output", width) for name, width in OUTPUTS.items()})
    if ports != expected:
        missing = sorted(set(expected) - set(ports))
        extra = sorted(set(ports) - set(expected))
        changed = sorted(name for name in set(ports) & set(expected) if ports[name] != expected[name])
        fail(f"ports of irb_chip in {netlist} differ (missing {missing}, extra {extra}, changed {changed})")
    return text


# ===========================================================================
# Models
# ===========================================================================
def srams_in(text):
    return sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))


def sram_model(name):
    """Ports of the kit's macro model around a plain array. Read data is X
    until a read, and a word is X until written. BIST ports are not read,
    because neither check runs the memory test."""
    path = os.path.join(SRAM_MODELS, f"{name}.v")
    if not os.path.isfile(path):
        fail(f"no model of {name} in {SRAM_MODELS}")
    with open(path) as source:
        text = source.read()
    declarations = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", text, re.M)
    widths = {port: int(msb) + 1 if msb else 1 for _, msb, port in declarations}
    prefixes = sorted({port.split("_")[0] for port in widths if port.endswith("_DOUT")})
    if not prefixes or any(f"{prefix}_{pin}" not in widths for prefix in prefixes
                           for pin in ("CLK", "MEN", "WEN", "REN", "ADDR", "DIN", "BM")):
        fail(f"ports of {name} not understood")
    data_width = widths[f"{prefixes[0]}_DOUT"]
    address_width = widths[f"{prefixes[0]}_ADDR"]

    lines = [f"module {name} ({', '.join(port for _, _, port in declarations)});"]
    for direction, msb, port in declarations:
        lines.append(f"  {direction} {f'[{msb}:0] ' if msb else ''}{port};")
    lines.append(f"  reg [{data_width - 1}:0] memory [0:{(1 << address_width) - 1}];")
    for prefix in prefixes:
        lines += [f"  reg [{data_width - 1}:0] {prefix}_read;",
                  f"  assign {prefix}_DOUT = {prefix}_read;",
                  f"  always @(posedge {prefix}_CLK)",
                  f"    if ({prefix}_MEN) begin",
                  f"      if ({prefix}_WEN)",
                  f"        memory[{prefix}_ADDR] <= (memory[{prefix}_ADDR] & ~{prefix}_BM) | ({prefix}_DIN & {prefix}_BM);",
                  f"      if ({prefix}_REN)",
                  f"        {prefix}_read <= memory[{prefix}_ADDR];",
                  "    end"]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def delayed_cells(out):
    """The kit's cell models with 100 ps on each register's Q. With Q in
    zero time, a register behind a clock gate or tree buffer takes its
    neighbour's new value on the same edge."""
    with open(CELL_MODEL) as source:
        text = source.read()
    text, count = re.subn(r"\bbuf\s*\(\s*Q\s*,\s*int_fwire_IQ\s*\)", "buf #(0.1) (Q, int_fwire_IQ)", text)
    if count == 0:
        fail("no register output found to delay in the cell models")
    path = os.path.join(out, "sg13g2_stdcell_q_delay.v")
    with open(path, "w") as target:
        target.write(text)
    return path


def model_files(out, design_text):
    for path in (CELL_MODEL, UDP_MODEL, PAD_MODEL):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    srams = srams_in(design_text)
    if not srams:
        fail("no SRAM macro found in the design")
    stubs = os.path.join(out, "sram_models.v")
    with open(stubs, "w") as target:
        target.write("".join(sram_model(name) for name in srams))
    return [stubs, delayed_cells(out), UDP_MODEL, PAD_MODEL]


# ===========================================================================
# Testbench
# ===========================================================================
def bench_head(module):
    """Clocks, idle inputs and both resets held for their minimum length
    from time 0, where every register of the netlist starts at X."""
    lines = ["`timescale 1ns/1ps", f"module {module};", ""]
    for name, width in INPUTS.items():
        lines.append(f"  reg  {f'[{width - 1}:0] ' if width > 1 else ''}{name} = {IDLE.get(name, 0)};")
    for name, width in OUTPUTS.items():
        lines.append(f"  wire {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in list(INPUTS) + list(OUTPUTS))
    lines += ["", "  irb_chip dut (", connections, "  );", ""]
    lines += [f"  always #{half} {name} = ~{name};" for name, half in HALF_PERIOD_NS.items()]
    lines += [f"  initial #{length} {name} = 1;" for name, length in RESET_NS.items()]
    lines += ["", "  integer cycle = 0;", "  always @(posedge clk) cycle = cycle + 1;", ""]
    return lines


def write_x_bench(path):
    first = RUN_CYCLES - WINDOW_CYCLES
    lines = bench_head("irb_x_tb")
    for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
        lines += [f"  integer unknown_{name} = 0;", f"  real first_{name} = -1.0;"]
    lines += ["", "  // Outputs sampled between clk edges",
              "  always @(negedge clk)",
              f"    if (cycle > {first}) begin"]
    for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
        lines += [f"      if ((^{name}) !== 1'b0 && (^{name}) !== 1'b1) begin",
                  f"        unknown_{name} = unknown_{name} + 1;",
                  f"        if (first_{name} < 0) first_{name} = $realtime;",
                  "      end"]
    lines += ["    end", "",
              "  initial begin",
              f"    wait (cycle == {RUN_CYCLES});",
              "    @(negedge clk);"]
    for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
        lines.append(f"    $display(\"OUTPUT {name} %0d %0.1f %b\", unknown_{name}, first_{name}, {name});")
    lines += [f"    $display(\"SAMPLES {WINDOW_CYCLES}\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as target:
        target.write("\n".join(lines))


# ===========================================================================
# Simulation
# ===========================================================================
def simulate(out, top, sources, flags=()):
    """Compiles and runs in Icarus, and returns the lines of the run."""
    binary = os.path.join(out, f"{top}.vvp")
    command = ["iverilog", "-g2012", *flags, "-o", binary, "-s", top, *sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not run: {error}")
    if result.returncode:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry" not in line]
        print("\n".join(errors[:20]))
        fail("iverilog stopped")

    # Icarus 12 leaves the delayed nets of the cells' timing checks undriven,
    # so every register would stay X
    if re.search(r"delayed signal \S+ will not be driven", result.stdout + result.stderr):
        fail("this iverilog does not drive the cell models' delayed nets (Icarus 13 does)")

    try:
        result = subprocess.run(["vvp", "-n", os.path.basename(binary)], cwd=out,
                                capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp did not finish: {error}")
    with open(os.path.join(out, f"{top}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode:
        print((result.stdout + result.stderr).strip()[-2000:])
        fail(f"vvp stopped with status {result.returncode}")

    # Icarus closes a run with a line of its own
    return [line for line in result.stdout.splitlines()
            if line.strip() and not re.match(r"^\S+:\d+: \$finish called at \d+", line)]


def judge(lines):
    results = {}
    samples = None
    for line in lines:
        match = re.match(r"^OUTPUT (\w+) (\d+) (-?[\d.]+) ([01xz]+)$", line)
        if match:
            results[match.group(1)] = (int(match.group(2)), float(match.group(3)), match.group(4))
            continue
        match = re.match(r"^SAMPLES (\d+)$", line)
        if match:
            samples = int(match.group(1))
            continue
        fail(f"line not understood: {line}")
    if samples is None or set(results) != set(CONTROL_OUTPUTS + DATA_OUTPUTS):
        fail("the run ended without a verdict on every output")

    first = RUN_CYCLES - WINDOW_CYCLES
    failed = 0
    for kind, names in (("control", CONTROL_OUTPUTS), ("data", DATA_OUTPUTS)):
        for name in names:
            unknown, first_ns, value = results[name]
            if unknown:
                failed += 1
                print(f"FAIL {kind:8s} {name:11s} unknown at {unknown} of {samples} samples, "
                      f"first at {first_ns:.1f} ns, last value {value}")
            else:
                print(f"PASS {kind:8s} {name:11s} known at all {samples} samples, last value {value}")
    return failed, first


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="netlist of irb_chip (default: one written from the newest database)")
    source.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "build/x_check"), help="work folder")
    parser.add_argument("--write-netlist", nargs=2, metavar=("ODB", "NETLIST"), help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.write_netlist:
        write_database_netlist(*args.write_netlist)
        return

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    if args.netlist:
        if not os.path.isfile(args.netlist):
            fail(f"{args.netlist} is missing")
        netlist = os.path.abspath(args.netlist)
        print(f"netlist  {netlist}")
    else:
        odb = given_database(args.odb) if args.odb else newest_database()
        netlist = netlist_from_database(odb, args.out)
        print(f"database {odb}")
    text = chip_ports(netlist)

    bench = os.path.join(args.out, "irb_x_tb.v")
    write_x_bench(bench)
    lines = simulate(args.out, "irb_x_tb", [bench, netlist] + model_files(args.out, text))
    failed, first = judge(lines)

    summary = (f"{len(CONTROL_OUTPUTS)} control outputs and vout_data sampled on every clk cycle "
               f"from {first} to {RUN_CYCLES} after reset ({time.time() - start:.0f} s)")
    if failed:
        fail(f"{failed} outputs unknown, {summary}")
    print(f"reset_x_check: PASS {summary}")


if __name__ == "__main__":
    main()
