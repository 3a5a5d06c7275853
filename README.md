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

Release 1.0 is commit 27b3f41, and the chip is not signed off. `make
signoff` was run from a clean checkout of commit 5ac3e7c with an empty
`build/`: it built the chip from the RTL to the sealed and filled GDS in
3 h 34 min (flow variant `closecr`) and then ran the sign-off command, the
MBIST power run and the own checks. The release run
`signoff run signoff/irb_chip.toml --release` then ran on the same build
from a clean checkout of 27b3f41, which adds the planted faults of the own
checks, the record and the pending list of that layout and no flow change.
It gave SIGNOFF FAIL: 28 checks passed, and slack, clocks and electrical
failed, the three open items, which a release run fails by rule. The
sign-off run inside `make signoff` also failed antenna and DRC, only
because that commit's pending list still held rows for them under which
nothing failed; 27b3f41 removed the rows. Both runs are recorded in
`runs/release_1_0.rst`.

Closed on that layout: the function checks (bench, coverage, mutants,
gate-level runs), equivalence and the RTL match, structure, crossings,
placement, SRAM macros, the power grid, routing, antennas, DRC and LVS, the
constraint checks, hold in every mode at every corner, power and static
drop of both heavy workloads, and all seven own checks (scan shift, scan
capture at both corners, the four-state reset check, latency, TM2.bR,
floorplan and utilization, the MBIST runs with slow-corner delays).

Open, each with a row in `signoff/pending`: setup misses by 1.325 ns at
the slow corner in func, mbist and jtag (262 endpoints, TNS -135.6 ns);
13 pins are over the slew limit and 13 over the capacitance limit at the
slow corner, and one SRAM address input has 0.519 ns of slew at the
typical corner; clock slew is 358.6 ps at the typical corner at 20 clock
pins. The release's clock slew misses lie on long leaf nets of gated
clocks whose registers spread over the association array.

Since the release, the gap between the flow's timing and sign-off's was
traced to two causes, and the flow was changed for both
(`runs/corner_rc.rst`). Sign-off times the slow corner with the extracted
capacitance 12% up and the fast corner with it 12% down, while the flow had
estimated and extracted nominal capacitance at both corners. The flow now
scales its estimates and the ECO's extracted routes the same way. Second,
the resizer sizes a net on its Steiner tree, so a routed net that detours
around the association array stays over its slew limit through every
repair. The worst path of the release runs through such a net (`_10464_`,
pins 310 um apart, 0.184 pF routed), and the ECO now gives each net left
over a slew or load limit a buffer halfway along. Register clock pins over
the clock slew limit get a buffer halfway to their driver after the clock
tree and in each ECO round, and the ECO's last round runs in the density
fill stage, a session of its own, since a second round in the same session
loses the extracted parasitics after its first change.

None of these changes has been through a whole sign-off run yet. On the
routed database of release 1.0, one ECO round with the scaled capacitance
alone gave -1.31 ns (a scratch timing script that matches sign-off on the
release to 0.005 ns) against the release's -1.325 ns, because the worst net
could not be buffered. A new build with all the changes (flow variant
`cornerrc`) was placed (-0.037 ns with ideal clocks and the scaled
capacitance), clocked (+0.205 ns at the slow corner, 85 clock buffers added
for slew) and globally routed with no overflow (-0.98 ns on the global
routes), but its detailed route ran all 64 iterations in 3 h 9 min and
left 21 shorts over the track record memory.

The cause was TopMetal1's capacity in the global router
(`runs/sram_crossing.rst`): its tracks lie 2.28 um apart, while a wire and
its spacing take 3.28 um, so the router counted three wires in each 7.2 um
gcell where two fit. Over the SRAMs TopMetal1 is the only vertical layer,
and the detailed router ran the crossings that did not fit on Metal5
across the macro grid's stripes. From commit 110de4a the global router
holds TopMetal1 back by 0.33, which leaves two wires a gcell. `cornerrc`
routed again from the clock tree with it: -1.12 ns after the full global
route (6,165,316 um, no overflow), detailed route to 0 markers in 36 min,
then five antenna rounds in 74 min to one net left for the ECO's last
round. The ECO's first round read -1.88 ns (TNS -338.13 ns) on the
extracted routes with the scaled capacitance, repaired 1,028 cells, and its
reroute of 2,093 nets ended all 64 iterations with 10 shorts over the track
record memory; the ECO's marker clean-up, which ran there for the first
time, rerouted the 3 nets named in them and did not converge. No figure of
this flow exists after an ECO, and none from sign-off. The reroutes stall where nets cross the SRAMs: 213 nets
cross the track record memory, which with the priority memory stands
between the southern history memories and the logic. The figures below
are those of the release.

The RTL is frozen at commit 1d9e9d5, and with it the outline: a die of
2,412 x 2,412 um (5.818 mm2) and a core of 1,685.76 x 1,685.88 um, held as
sign-off goals in `signoff/irb_chip.toml`.

The targets of the specification against the measured results are given
below. "Sign-off run" is the sign-off command's whole run in `make signoff`
from the clean checkout of commit 5ac3e7c, and "own checks" and "MBIST
power" are the other two parts of that target.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C) | no negative slack at 8.51 ns | -1.325 ns in func, mbist and jtag (262 endpoints, TNS -135.6 ns); shift and capture pass | sign-off run |
| Hold, all corners | no negative slack | every mode and corner passes (worst +0.053 ns) | sign-off run |
| Setup and hold uncertainty | 0.26 / 0.6 ns setup, 50 ps hold | in every mode's SDC; sdc, constrained and exceptions pass | sign-off run |
| Slew, capacitance, fanout | the kit's limits | 13 pins over slew (worst 3.176 ns) and 13 over capacitance (worst 354.3 fF) at the slow corner; SRAM address slew 0.519 ns at the typical corner (at most 0.476); the fast corner and fanout pass | sign-off run |
| Clock slew | 150 ps | 358.6 ps at the typical corner at 20 of 4,974 clock pins | sign-off run |
| Detailed route | no violation | 0 router markers after the routed ECO; routing and antenna pass | sign-off run |
| Throughput | at most 2.0 core cycles a sample | 1.9999 | sign-off run |
| Latency, FIFO read to FIFO write | at most 10 core cycles | 5 on the final netlist (105 reads) | own checks |
| Bench, coverage, mutants | pass; 90% lines and branches | bench 17 of 17 and the gate-level runs pass; coverage 100% of lines and 99.2% of branches; mutants 26 of 30 and 15 of 20 caught (the survivors, such as `u_core.u_mbist.pass` without reset, are listed in `runs/release_1_0.rst`) | sign-off run |
| Utilization | 53% in a square die | 53.97% on the final layout (cells 805,924 um2) | own checks |
| Cells | about 31,000 | 37,410 logic cells at `N_SLOTS` 24 (`runs/slots.rst`) | `make synth` |
| Scan shift | 8 chains within 2 flip-flops, lockup latches | 7 chains of 620 and 1 of 621 flip-flops; the shift simulation passes through all chains (877 cycles) on the final netlist | own checks |
| Scan capture | one-domain capture on the final netlist at both corners | 96 patterns (32 per clock) at the slow and the fast corner, 4,961 flip-flops compared each, no wrong bit and no X | own checks |
| MBIST | pass run and one planted fault per macro type, read through the TAP | 6 of 6 runs pass with slow-corner delays at 8.51 ns: the pass run reads PASS 1, and each planted fault reads its macro's FAIL bit (index 7, 10, 11, 12, 13) | own checks |
| Static IR drop | 2% per rail at 1.25 times the heavier workload's power | 0.230% VDD and 0.231% VSS (2.77 mV) at the video's 49.08 mW, so 0.29% at 1.25 times that; 0.226% VDD and 0.230% VSS at the MBIST load's 29.01 mW | sign-off run and MBIST power |
| Power | both heavy workloads recorded | dense-interference video 49.08 mW (the heavier, and the sign-off workload); concurrent MBIST 29.01 mW | sign-off run and MBIST power |
| DRC and LVS | no marker, no waiver | DRC passes with no marker (591 rules of the main deck and density, 2,754 s in the release run; a release runs no extra rules); LVS passes | sign-off run |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no marker in 3,919 TopMetal2 shapes | own checks |

The run records under `runs/` give the detail of each figure:
`runs/release_1_0.rst` for the release, `runs/corner_rc.rst` for the corner
capacitance, detour and clock slew changes since, `runs/sram_crossing.rst`
for TopMetal1's capacity over the SRAMs, `runs/eco_repair.rst` for the routed ECO,
`runs/closure.rst` for the closure layouts and their timing, `runs/signoff_first.rst`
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
| `make route` | global route with repair and a full route again, detailed route, then the first timing ECO round on the extracted routes |
| `make final` | final stage with the last ECO round in a session of its own, then seal ring and fill on the GDS (`make chip-gds`) |
| `make signoff` | everything above, then side by side the sign-off command's whole run (which writes `runs/signoff.csv`), the MBIST power run and the own checks, with logs in `build/signoff_logs/` |
| `make release` | the sign-off command's release run on the same database, after `make signoff` |
| `make power-mbist` | power and static drop of the concurrent MBIST load |
| `make own-checks` | scan shift and scan capture simulations, four-state reset check, latency, TM2.bR spacing, floorplan and utilization, and the MBIST runs with slow-corner delays, on the final database |
| `make handoff` | hand-off views of the final database under `build/handoff/`, with a listing |
| `make pinout` | the pad table of the interface document, from the final database |
| `make cases` | regenerates the bench cases from the reference model |
| `make bench` | builds and runs the chip bench in Verilator |
| `make route-images`, `make doc-image` | pictures of the routed chip and its congestion, and their small copies |

Build results go to `build/`, which may be a link to a cache folder. The
flow variant is `cornerrc` (`FLOW_VARIANT`). Release 1.0 was built as
variant `closecr` by the flow of commit 5ac3e7c.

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
