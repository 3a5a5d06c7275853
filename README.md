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

The design is not signed off. The chip has been placed, clocked, routed,
repaired on its extracted routes, sealed and filled (flow variant
`closecr`, flow of commit 9470253), and one whole run of
`signoff run signoff/irb_chip.toml --record` on that layout gave
SIGNOFF FAIL: antenna and DRC failed, which were not yet on the pending list, and slack, clocks and electrical are open. Function, logic, crossings, equivalence, gate-level runs,
placement, routing, the power grid, SRAM macros and the constraint checks
pass, and so do LVS, the static drop and every DRC rule but one: TM2.bR finds 7 signal wires on TopMetal2 within 5 um of the straps. The fill now meets every density rule. Setup misses by 2.85 ns at the slow corner in func,
mbist and jtag (323 endpoints), against 5.26 ns on the first layout: the
routed clock and data nets over the association array still detour, and
the routed ECO sizes against them without removing them
(`runs/closure.rst`). Slew, capacitance, clock slew at the typical
corner, one antenna net and an output hold of 9 ps in shift are open with
it. Of the project's own checks on the same database, scan shift, scan
capture at both corners, the reset check, latency and the MBIST runs pass,
while TM2.bR finds 7 signal wires on TopMetal2 too close to the straps and
utilization is 54.11% against 53 +- 1%. Each open item has a row in
`signoff/pending`. The release has not
been made, and `make signoff` has not been run end to end from a clean
checkout: the figures come from the stages run one by one on that commit's
flow, as `runs/closure.rst` lists.

The RTL is frozen at commit 1d9e9d5, and with it the outline: a die of
2,412 x 2,412 um (5.818 mm2) and a core of 1,685.76 x 1,685.88 um, held as
sign-off goals in `signoff/irb_chip.toml`.

The targets of the specification against the measured results are given
below. "Sign-off run" is the whole run on variant `closecr` with the flow
of commit 9470253.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C) | no negative slack at 8.51 ns | -2.848 ns in func, mbist and jtag (323 endpoints, TNS -461.5 ns); shift and capture pass | sign-off run |
| Hold, all corners | no negative slack | every mode and corner passes except an output budget: -0.009 ns at the fast corner in shift and capture (scan_quiet_reg to vout_data[11]) | sign-off run |
| Setup and hold uncertainty | 0.26 / 0.6 ns setup, 50 ps hold | in every mode's SDC; sdc, constrained and exceptions pass | sign-off run |
| Slew, capacitance, fanout | the kit's limits | 18 pins over slew and 19 over capacitance at the slow corner; SRAM BIST address slew 0.480 ns at the fast corner (at most 0.38); fanout passes | sign-off run |
| Clock slew | 150 ps | 377 ps at the typical corner at 22 of 4,974 clock pins | sign-off run |
| Detailed route | no violation | 0 router markers after the routed ECO; routing passes; one antenna net at 241 against 200 | sign-off run, `runs/closure.rst` |
| Throughput | at most 2.0 core cycles a sample | 1.9999 | sign-off run |
| Latency, FIFO read to FIFO write | at most 10 core cycles | 5 on the final netlist | `make own-checks` on variant `closecr` |
| Bench, coverage, mutants | pass; 90% lines and branches | bench and gate-level runs pass; coverage passes; mutants pass (survivors are listed in the run's notes, such as `u_core.u_mbist.pass` without reset) | sign-off run |
| Utilization | 53% in a square die | 54.11% on the final layout: over by 0.11 points, after the shift-hold delay cells and the ECO's buffers | `make own-checks` on variant `closecr` |
| Cells | about 31,000 | 37,410 logic cells at `N_SLOTS` 24 (`runs/slots.rst`) | `make synth` |
| Scan shift | 8 chains within 2 flip-flops, lockup latches | 7 of 620 and 1 of 621 flip-flops; shift simulation passes through all chains (877 cycles) on the final netlist | `make own-checks` on variant `closecr` |
| Scan capture | one-domain capture on the final netlist at both corners | 96 patterns (32 per clock) at the slow and the fast corner, 4,961 flip-flops compared each, no wrong bit and no X | `make own-checks` on variant `closecr` |
| MBIST | pass run and one planted fault per macro type, read through the TAP | 6 of 6 runs pass with slow-corner delays at 8.51 ns; each planted fault reports its macro's FAIL bit | `make own-checks` on variant `closecr` |
| Static IR drop | 2% per rail at 1.25 times the heavier workload's power | 0.23% VDD and 0.23% VSS (2.76 mV) at the video's 49.2 mW, so 0.29% at 1.25 times that; 0.229% VDD and 0.230% VSS at the MBIST load's 29.1 mW | sign-off run and `make power-mbist` |
| Power | both heavy workloads recorded | dense-interference video 49.2 mW (the heavier, and the sign-off workload); concurrent MBIST 29.1 mW | sign-off run and `make power-mbist` |
| DRC and LVS | no marker, no waiver | DRC: 7 TM2.bR markers, signal wires on TopMetal2 beside the straps; density and every other rule of the main and extra decks pass (4,529 s). LVS passes | sign-off run |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 7 markers in 3,904 shapes: signal wires on TopMetal2 beside the straps | `make own-checks` on variant `closecr` |

The run records under `runs/` give the detail of each figure:
`runs/closure.rst` for the layout and its timing, `runs/signoff_first.rst`
for the first layout, `runs/fill_density.rst`, `runs/scan_capture.rst`,
`runs/mbist_gate.rst` and `runs/handoff.rst`.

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
| `make route` | global route with repair and a full route again, detailed route, then the timing ECO on the extracted routes |
| `make final` | final stage, then seal ring and fill on the GDS (`make chip-gds`) |
| `make signoff` | everything above, the sign-off command, the MBIST power run and the own checks |
| `make power-mbist` | power and static drop of the concurrent MBIST load |
| `make own-checks` | scan shift and scan capture simulations, four-state reset check, latency, TM2.bR spacing, floorplan and utilization, and the MBIST runs with slow-corner delays, on the final database |
| `make handoff` | hand-off views of the final database under `build/handoff/`, with a listing |
| `make pinout` | the pad table of the interface document, from the final database |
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
| `tests/faults/` | faults that the sign-off command plants in copies of the build, one for each own check |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, synthesis, floorplan, power grid, hooks and chip fill |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, crossings and open items |
| `doc/` | specification, interface, integration notes, review record |
| `runs/` | run table and run records |
