#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_sim.py  Shift simulation through the eight scan chains
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init scripts/scan_shift_sim.py --odb DB --out DIR

import argparse
import os
import random
import subprocess
import sys

from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import (CELL_MODELS, CHAINS, PAD_MODEL, chain_flops, chip_ports, delayed_cells,  # noqa: E402
                          fail, sram_stub, unmodelled_masters, write_netlist)

PERIOD_NS = 40
EXTRA_CYCLES = 256
SEED = 1

# Input levels in shift: resets released, test mode and scan enable high
HELD = {"rst_n": 1, "trst_n": 1, "test_mode": 1, "scan_en": 1, "spi_cs_n": 1}
CLOCKS = ("clk", "smp_clk", "tck")


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
def write_bench(path, block, lengths, cycles):
    widths, directions = chip_ports(block)
    if any(name not in directions for name in CLOCKS + tuple(HELD) + ("vin_data", "vout_data")):
        fail("the netlist lacks a clock, test or scan port")

    random.seed(SEED)
    pattern = [random.getrandbits(CHAINS) for _ in range(cycles)]
    with open(os.path.join(os.path.dirname(path), "pattern.hex"), "w") as target:
        target.write("".join(f"{word:02x}\n" for word in pattern))

    lines = ["`timescale 1ns/10ps", "module irb_scan_tb;", ""]
    for name in sorted(directions):
        width = f"[{widths[name] - 1}:0] " if widths[name] else ""
        if directions[name] == "INPUT":
            lines.append(f"  reg  {width}{name} = {HELD.get(name, 0)};")
        else:
            lines.append(f"  wire {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(directions))
    lines += ["", "  irb_chip dut (", connections, "  );", ""]
    lines += [f"  reg [{CHAINS - 1}:0] sent [0:{cycles - 1}];",
              f"  integer length [0:{CHAINS - 1}];",
              f"  integer compared [0:{CHAINS - 1}];",
              "  integer cycle, chain, errors;", "",
              "  initial begin",
              "    $readmemh(\"pattern.hex\", sent);"]
    lines += [f"    length[{index}] = {length}; compared[{index}] = 0;" for index, length in enumerate(lengths)]
    lines += ["    errors = 0;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      {{{', '.join(CLOCKS)}}} = 3'b111;",
              f"      #{PERIOD_NS // 2} {{{', '.join(CLOCKS)}}} = 3'b000;",
              # Strobe, then the next bit, both after the falling edge
              f"      #{PERIOD_NS // 4};",
              f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin",
              "        if (cycle >= length[chain]) begin",
              "          compared[chain] = compared[chain] + 1;",
              "          if (vout_data[chain] !== sent[cycle - length[chain]][chain]) begin",
              "            errors = errors + 1;",
              "            if (errors <= 10)",
              "              $display(\"MISMATCH chain %0d cycle %0d: vout_data %b, sent %b\", chain, cycle,",
              "                       vout_data[chain], sent[cycle - length[chain]][chain]);",
              "          end",
              "        end",
              "      end",
              f"      vin_data[{CHAINS - 1}:0] = sent[cycle];",
              f"      #{PERIOD_NS // 4};",
              "    end",
              f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1)",
              "      $display(\"chain %0d: length %0d, %0d bits compared\", chain, length[chain], compared[chain]);",
              "    if (errors == 0) $display(\"SCAN SHIFT PASS\");",
              "    else $display(\"SCAN SHIFT FAIL: %0d bits wrong\", errors);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as target:
        target.write("\n".join(lines))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="stitched database")
    parser.add_argument("--out", required=True, help="folder for the netlist, models and bench")
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
    args = parser.parse_args()

    for path in [args.odb] + CELL_MODELS + [PAD_MODEL] + ([args.netlist] if args.netlist else []):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    # Chain lengths from the database
    lengths = [len(cells) for cells in chain_flops(block)]
    cycles = max(lengths) + EXTRA_CYCLES

    srams, removed = unmodelled_masters(block)
    netlist = args.netlist or os.path.join(args.out, "irb_chip.v")
    if not args.netlist:
        write_netlist(design, netlist, removed)
    stubs = os.path.join(args.out, "sram_stubs.v")
    with open(stubs, "w") as target:
        target.write("".join(sram_stub(name) for name in srams))
    cells = delayed_cells(args.out)
    bench = os.path.join(args.out, "irb_scan_tb.v")
    write_bench(bench, block, lengths, cycles)

    # Icarus
    binary = os.path.join(args.out, "irb_scan_tb.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "irb_scan_tb",
               bench, netlist, stubs, cells, CELL_MODELS[1], PAD_MODEL]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        print(result.stdout + result.stderr)
        fail("iverilog stopped")
    result = subprocess.run(["vvp", "-n", os.path.basename(binary)], cwd=args.out,
                            capture_output=True, text=True, timeout=3600)
    print(result.stdout.strip())
    if result.returncode or "SCAN SHIFT PASS" not in result.stdout:
        fail(f"shift through {CHAINS} chains of {lengths} flops")
    print(f"scan_shift_sim: PASS {cycles} cycles through chains of {lengths} flops")


if __name__ == "__main__":
    main()
