# Lawton-IRB interference pulse predictor and blanker

Lawton-IRB removes asynchronous interference pulses from the pulse-compressed
video of a solid-state X-band marine radar. It flags range cells that stand
out against the same cell of the two previous sweeps, learns each interferer's
pulse repetition interval in a histogram, tracks up to 24 interferers in an
association array, predicts their pulses in the next sweep and replaces
flagged and predicted cells with the mean of the two previous sweeps. The chip
`irb_chip` is one flat level in IHP SG13G2: a 72-pad ring, ten SRAM macros,
a 117.5 MHz core clock, an SPI register port, full scan, MBIST and a JTAG TAP.

<img src="doc/images/irb_chip_routed.png" width="360" alt="Routed irb_chip">

The picture shows the routed chip (`make doc-image`): the six history SRAMs
in rows along the north and south edges, the track and bitmap memories
against them, the logic in the middle band and the process-monitor keep-out
at the southeast corner. `doc/images/irb_chip_congestion.png` shows the
placement's congestion estimate on the same layout.

## Status

The design is not signed off. The whole chip has been taken to a routed,
sealed and filled GDS (flow variant `main`), and one whole run of
`signoff run signoff/irb_chip.toml` on commit 087a95e gave SIGNOFF FAIL,
with every failure on the pending list. Function, logic, crossings,
layout, power, static drop, LVS, goals and the constraint checks pass.
Setup misses by 5.26 ns at the slow corner, because the repair at global
route left long detours over the association array (`runs/route_main.rst`),
and slew, capacitance, clock slew and several hold paths fail with it. DRC
finds only density faults, in the Metal2 to Metal4 fill over the
association array. There is no timing repair on the routed database yet,
the scan capture patterns are not built, and `make signoff` has not been
run end to end from a clean checkout. Each open item has a row in
`signoff/pending`.

The RTL is frozen at commit 1d9e9d5, and with it the outline: a die of
2,412 x 2,412 um (5.818 mm2) and a core of 1,685.76 x 1,685.88 um, held as
sign-off goals in `signoff/irb_chip.toml`. The layout figures below come
from the flow of commit 5bb53b5 without the routed-database repair stage,
which is the flow of the current commit.

The targets of the specification against the measured results are given
below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C) | no negative slack at 8.51 ns | -5.262 ns in func, mbist and jtag (702 endpoints); shift and capture +1.696 ns | whole sign-off run, 087a95e |
| Hold, all corners | no negative slack | -0.151 ns fast, -0.075 ns typical on scan paths; -0.696 ns slow in shift between domains | whole sign-off run, 087a95e |
| Setup and hold uncertainty | 0.26 / 0.6 ns setup, 50 ps hold | in every mode's SDC; sdc, constrained and exceptions pass | whole sign-off run, 087a95e |
| Detailed route | no violation | 0 router markers after 11 passes and two antenna rounds; routing and antenna pass | `make route`, 5bb53b5, `runs/route_main.rst` |
| Throughput | at most 2.0 core cycles a sample | 1.9999 | whole sign-off run, 087a95e |
| Latency, FIFO read to FIFO write | at most 10 core cycles | 5 on the final netlist | `make own-checks`, 087a95e |
| Bench, coverage, mutants | pass; 90% lines and branches | bench and gate-level runs pass; coverage and mutants pass | whole sign-off run, 087a95e |
| Utilization | 53% in a square die | 53.31% on the final layout | `make own-checks`, 087a95e |
| Cells | about 31,000 | 37,410 logic cells at `N_SLOTS` 24 (`runs/slots.rst`) | `make synth` |
| Scan | 8 chains within 2 flip-flops, lockup latches | 7 of 620 and 1 of 621 flip-flops, 11 latches; shift simulation passes on the final netlist | `make own-checks`, 087a95e |
| MBIST pass and readout | on the final netlist | pass run and result readout pass in the gate-level bench | whole sign-off run, 087a95e |
| Static IR drop | 1.6% per rail at the heavier workload's power | 0.23% VDD (2.82 mV) and 0.22% VSS at the video's 48.9 mW; 0.23% and 0.21% at the MBIST load's 28.7 mW | whole sign-off run and `make power-mbist`, 087a95e |
| Power | both heavy workloads recorded | dense-interference video 48.9 mW (the heavier, and the sign-off workload); concurrent MBIST 28.7 mW | whole sign-off run and `make power-mbist`, 087a95e |
| DRC and LVS | no marker | DRC: only M2.j and the Metal2 to Metal4 window density rules fail (9 markers); LVS passes | whole sign-off run, 087a95e |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no marker in 3,559 shapes | `make own-checks`, 087a95e |

The run records under `runs/` give the detail of each figure, and
`runs/signoff_first.rst` the worst paths of each mode.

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
| `make route` | global route with repair and antenna repair, detailed route |
| `make final` | final stage, then seal ring and fill on the GDS (`make chip-gds`) |
| `make signoff` | everything above, the sign-off command, the MBIST power run and the own checks |
| `make power-mbist` | power and static drop of the concurrent MBIST load |
| `make own-checks` | scan shift simulation, four-state reset check, latency, TM2.bR spacing, floorplan and utilization on the final database |
| `make cases` | regenerates the bench cases from the reference model |
| `make bench` | builds and runs the chip bench in Verilator |
| `make route-images`, `make doc-image` | pictures of the routed chip and its congestion, and their small copies |

Build results go to `build/`, which may be a link to a cache folder. The
flow variant is `main` (`FLOW_VARIANT`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | chip testbench and behavioural SRAM models |
| `model/` | reference model and case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, synthesis, floorplan, power grid, hooks and chip fill |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, crossings and open items |
| `doc/` | specification, interface, integration notes, review record |
| `runs/` | run table and run records |
