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

The design is not signed off. It has been synthesized and placed; the scan
chains, the clock tree, routing and the GDS are not built yet. The figures
below come from commit STATUS_COMMIT.

The targets of the specification against the measured results are given
below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 8.51 ns | placed WNS +0.048 ns, TNS 0 in func and mbist (ideal clocks) | `make place`, 6aedf0e |
| Setup uncertainty | 0.26 ns clk, 0.6 ns smp_clk | in every mode's SDC | `signoff run --early` |
| Hold uncertainty | 50 ps | in every mode's SDC; hold not yet judged (no clock tree) | open |
| Throughput | at most 2.0 core cycles a sample | 1.9999 | `signoff run --only bench`, 6aedf0e |
| Latency, FIFO read to FIFO write | at most 10 core cycles | 5, held by an RTL assertion in every bench run | `signoff run --only bench` |
| Utilization | 53% in a square die | 51.33% at placement; the core is at the least side that holds the macro rows | `make place`, 6aedf0e |
| Video in / out port budgets | 9 ns in, 8 ns out into 10 pF | in the SDC; not yet timed on a routed layout | open |
| Static IR drop | 2% per rail at 1.25 times the workload power | not yet analysed | open |
| Cells | about 31,000 | 37,561 logic cells at `N_SLOTS` 24 | `make synth`, 6aedf0e |
| Scan, MBIST on the final netlist | pass | MBIST passes on the RTL; scan not yet stitched | open |

What is closed and what is open is listed in `signoff/pending`, one row for
each open item, and in the run records under `runs/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the design off. It also needs OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`) with OpenROAD and Yosys, the IHP
SG13G2 kit (`PDK_ROOT`, default `/opt/pdk`), Verilator, KLayout, ImageMagick's
`convert` and Python 3.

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
| `make place` | placement with repair at both corners, placed timing, picture |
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
