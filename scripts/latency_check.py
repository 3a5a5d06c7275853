#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# latency_check.py  Input FIFO read to output FIFO write latency
# ---------------------------------------------------------------------------
# Run as: python3 scripts/latency_check.py [--netlist FILE | --odb DB | --rtl] [--out DIR]

import argparse
import glob
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_x_check import (REPOSITORY, CLK_PERIOD_NS, RESET_NS, bench_head, chip_ports,  # noqa: E402
                           fail, given_database, model_files, netlist_from_database, newest_database,
                           simulate)

# Nets kept by synthesis: the read side's accept of the input FIFO, which
# equals the core's read once the fill has ended, and the register that
# drives the output FIFO's write enable.
READ_NET = "u_core.u_vin.u_fifo.rd_accept"
WRITE_NET = "u_core.u_blank.out_write"

EXPECTED_CYCLES = 5
LIMIT_CYCLES = 10

# Fill of about 260 clk cycles after the clk domain leaves reset
FILL_CYCLES = 2 + 260
MARGIN_CYCLES = 60

STREAM_WORDS = 48
TAIL_CYCLES = 80


# ===========================================================================
# Testbench
# ===========================================================================
def net_reference(name, rtl):
    return f"dut.{name}" if rtl else f"dut.\\{name} "


def write_latency_bench(path, rtl):
    stream_ns = RESET_NS["rst_n"] + (FILL_CYCLES + MARGIN_CYCLES) * CLK_PERIOD_NS
    first_cycle = int(RESET_NS["rst_n"] / CLK_PERIOD_NS) + 1
    read = net_reference(READ_NET, rtl)
    write = net_reference(WRITE_NET, rtl)
    lines = bench_head("irb_latency_tb")
    lines += ["  integer end_cycle = 0;", ""]

    # One sos word, then valid words, on the falling edge of smp_clk
    lines += ["  // Stream after the fill",
              "  initial begin",
              f"    #{stream_ns:.3f};",
              "    @(negedge smp_clk);",
              "    vin_sos = 1;",
              "    vin_valid = 1;",
              "    vin_data = 16'h0100;",
              f"    repeat ({STREAM_WORDS - 1}) begin",
              "      @(negedge smp_clk);",
              "      vin_sos = 0;",
              "      vin_data = vin_data + 1;",
              "    end",
              "    @(negedge smp_clk);",
              "    vin_valid = 0;",
              "    vin_data = 0;",
              f"    end_cycle = cycle + {TAIL_CYCLES};",
              "    wait (cycle == end_cycle);",
              "    @(negedge clk);",
              "    $display(\"END %0d\", cycle);",
              "    $finish;",
              "  end", ""]

    # Both enables sampled between clk edges
    lines += ["  // Enables between clk edges",
              "  always @(negedge clk)",
              f"    if (cycle >= {first_cycle}) begin",
              f"      if ({read} === 1'b1) $display(\"READ %0d\", cycle);",
              f"      else if ({read} !== 1'b0) $display(\"UNKNOWN read %0d\", cycle);",
              f"      if ({write} === 1'b1) $display(\"WRITE %0d\", cycle);",
              f"      else if ({write} !== 1'b0) $display(\"UNKNOWN write %0d\", cycle);",
              "    end", "",
              "  always @(posedge vout_sos) $display(\"SOS_OUT %0d\", cycle);", "",
              "endmodule", ""]
    with open(path, "w") as target:
        target.write("\n".join(lines))
    return stream_ns


def declared(text, name):
    return re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\" + re.escape(name) + r"\s*;", text, re.M) is not None


# ===========================================================================
# Pairs of reads and writes
# ===========================================================================
def judge(lines, expected, stream_cycle):
    reads, writes, sos_out, last = [], [], [], None
    for line in lines:
        match = re.match(r"^UNKNOWN (read|write) (\d+)$", line)
        if match:
            fail(f"{match.group(1)} enable unknown at cycle {match.group(2)}")
        match = re.match(r"^(READ|WRITE|SOS_OUT|END) (\d+)$", line)
        if match is None:
            fail(f"line not understood: {line}")
        kind, cycle = match.group(1), int(match.group(2))
        {"READ": reads, "WRITE": writes, "SOS_OUT": sos_out}.get(kind, []).append(cycle)
        if kind == "END":
            last = cycle
    if last is None:
        fail("the run ended without its last line")
    if not sos_out:
        fail("the sos word of the stream never reached vout_sos")

    # Reads too close to the end have no write yet
    due = [cycle for cycle in reads if cycle + LIMIT_CYCLES <= last]
    if len(writes) < len(due) or len(writes) > len(reads):
        fail(f"{len(reads)} reads against {len(writes)} writes")
    latencies = [write - read for read, write in zip(reads, writes)]
    stream = sum(1 for cycle in reads if cycle >= stream_cycle)
    if stream < 1 + STREAM_WORDS:
        fail(f"only {stream} reads after the stream began")

    wrong = [(read, latency) for read, latency in zip(reads, latencies)
             if latency != expected or latency > LIMIT_CYCLES]
    print(f"reads    {len(reads)} (cycles {reads[0]} to {reads[-1]}), {stream} after the stream began")
    print(f"writes   {len(writes)}")
    print(f"latency  {min(latencies)} to {max(latencies)} clk cycles")
    print(f"FIGURE latency_cycles {max(latencies)}")
    for read, latency in wrong[:10]:
        print(f"MISMATCH read at cycle {read} written {latency} cycles later")
    return len(wrong), len(latencies)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="netlist of irb_chip (default: one written from the newest database)")
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--rtl", action="store_true", help="simulate the RTL")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "build/latency"), help="work folder")
    parser.add_argument("--expect", type=int, default=EXPECTED_CYCLES, help="cycles from read to write")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    flags = []
    if args.rtl:
        sources = sorted(glob.glob(os.path.join(REPOSITORY, "rtl", "*.sv")))
        if not sources:
            fail("no RTL in rtl/")
        text = "".join(open(path).read() for path in sources)
        flags = ["-gno-assertions"]
        print(f"rtl      {len(sources)} files")
    else:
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
        for name in (READ_NET, WRITE_NET):
            if not declared(text, name):
                fail(f"net {name} not found in {netlist}")
        sources = [netlist]
    print(f"read     {READ_NET}")
    print(f"write    {WRITE_NET}")

    bench = os.path.join(args.out, "irb_latency_tb.v")
    stream_ns = write_latency_bench(bench, args.rtl)
    lines = simulate(args.out, "irb_latency_tb", [bench] + sources + model_files(args.out, text), flags)
    wrong, pairs = judge(lines, args.expect, int(stream_ns / CLK_PERIOD_NS))

    summary = f"{pairs} reads written after {args.expect} clk cycles ({time.time() - start:.0f} s)"
    if wrong:
        fail(f"{wrong} of {pairs} reads not written after {args.expect} clk cycles")
    print(f"latency_check: PASS {summary}")


if __name__ == "__main__":
    main()
