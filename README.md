# Lawton-IRB interference pulse predictor and blanker

Lawton-IRB removes asynchronous interference pulses from the pulse-compressed
video of a solid-state X-band marine radar. It flags range cells that stand
out against the same cell of the two previous sweeps, learns each interferer's
pulse repetition interval in a histogram, tracks up to 24 interferers in an
association array, predicts their pulses in the next sweep and replaces
flagged and predicted cells with the mean of the two previous sweeps. The chip
`irb_chip` is one flat level in IHP SG13G2: a 72-pad ring, ten SRAM macros,
a 117.5 MHz core clock, an SPI register port, full scan, MBIST and a JTAG TAP.

<img src="doc/images/irb_chip_placed.png" width="360" alt="Placed irb_chip">

The picture shows the placed chip (`make doc-image`, scaled from the picture
that `make place` writes): the six history SRAMs in rows along the north and
south edges, the track and bitmap memories against them, the logic in the
middle band and the process-monitor keep-out at the southeast corner.

## Status

The design is not signed off. It has been synthesized, placed with its eight
scan chains stitched, taken through the clock tree and globally routed with
no overflow. Detailed routing was stopped with 28 router violations left, so
there is no final database, GDS or whole sign-off run yet. The figures below
come from commits 9816b63 (placement), 5ec34fc and 26c0353 (clock tree,
global route, early constraint checks) and 9fd76c4 (function checks), whose
RTL and bench equal those of the current commit.

The targets of the specification against the measured results are given
below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 8.51 ns | placed WNS +0.050 ns, TNS 0 in func and mbist (ideal clocks) | `make place`, 9816b63 |
| Clock tree, setup and hold | no negative slack | setup +0.130 ns slow, +4.006 ns fast; hold +0.102 ns slow, +0.047 ns fast after delay chains at the video outputs | `make cts`, 26c0353, `runs/video_hold.rst` |
| Global route | no overflow | 0 overflow; setup -0.318 ns slow (TNS -1.26 ns), hold -0.157 ns fast on the global routes | `make route`, 26c0353, `runs/route.rst` |
| Detailed route | no violation | stopped after 7 passes with 28 violations | `make route`, 26c0353, `runs/route.rst` |
| Setup and hold uncertainty | 0.26 / 0.6 ns setup, 50 ps hold | in every mode's SDC; sdc and constrained pass | `signoff run --early`, 5ec34fc |
| Throughput | at most 2.0 core cycles a sample | 1.9999 | `signoff run --only bench`, 9fd76c4 |
| Latency, FIFO read to FIFO write | at most 10 core cycles | 5, held by an RTL assertion on every bench run | `signoff run --only bench`, 9fd76c4 |
| Bench, coverage, mutants | pass; 90% lines and branches | 17 of 17 items; 100% lines, 98.8% branches; mutants 26 of 30 and 15 of 20 | `signoff run --only lock,design,bench,coverage,mutants`, 9fd76c4 |
| Utilization | 53% in a square die | 53.02% with the clock tree (49.05% at placement, as planned) | `make cts`, 5ec34fc |
| Cells | about 31,000 | 37,561 logic cells at `N_SLOTS` 24 (`runs/slots.rst`) | `make synth`, 6aedf0e |
| Scan | 8 chains within 2 flip-flops, lockup latches | 7 of 620 and 1 of 621 flip-flops, 11 latches; shift simulation passes | `make ci-flow`, `make scan-sim` |
| MBIST pass and readout | on the final netlist | passes on the RTL; no final netlist yet | open |
| Video in / out port budgets | 9 ns in, 8 ns out into 10 pF | in the SDC; video-output hold +1.278 ns slow, +0.235 ns fast after the clock tree; not yet on an extracted layout | `make cts`, 26c0353 |
| Static IR drop | 2% per rail at 1.25 times the workload power | not analysed yet | open |

Each open item has a row in `signoff/pending`. The run records under `runs/`
give the detail of each figure.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the design off. It also needs OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`) with OpenROAD and Yosys, the IHP
SG13G2 kit (`PDK_ROOT`, default `/opt/pdk`), Verilator, Icarus Verilog 13
(for the own netlist checks), KLayout, ImageMagick's `convert` and Python 3.

## Test

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs `signoff run signoff/irb_chip.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the flow's own checks (unconstrained
endpoints, names that match nothing, macro legality, supply connections) and
`scripts/check_floorplan.py`, and then `signoff run --early` on the placed
database.

## Build

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis with clock gates, cell count |
| `make floorplan` | floorplan script, pad ring, macros, keep-out, power grid |
| `make place` | placement with scan stitching and repair at both corners, placed timing, picture |
| `make cts` | clock tree with timing repair, clocked timing at both corners |
| `make scan-sim` | shift simulation through every chain on the placed netlist |
| `make route` | global route with repair and antenna repair, detailed route |
| `make final`, `make chip-gds` | final stage, then seal ring and fill on the GDS (not yet run on a routed layout) |
| `make x-check`, `make latency` | the own checks on a netlist from the newest database |
| `make cases` | regenerates the bench cases from the reference model |
| `make bench` | builds and runs the chip bench in Verilator |
| `make doc-image` | the small picture above |

Build results go to `build/`, which may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | chip testbench and behavioural SRAM models |
| `model/` | reference model and case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, synthesis, floorplan, power grid and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review record |
| `runs/` | run table and run records |
