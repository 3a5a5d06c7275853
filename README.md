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

The picture shows the routed chip of flow variant `chip` (`make
doc-image` on the signed-off build of commit 697874f): the six history SRAMs in rows along the north and south
edges, the descriptor, bitmap and record memories against them, the
histogram memory in the east band, the logic in the middle band and the
process-monitor keep-out at the southeast corner.
`doc/images/irb_chip_congestion.png` shows the congestion estimate of the
global route on the same layout.

## Status

Release 1.2 (commit 9dd6dcb, run record *Release 1.2 from a clean
checkout*) is the signed-off release. `make signoff` ran from a clean
checkout of that commit with an empty `build/` and gave SIGNOFF PASS (30
checks passed), its release run gave SIGNOFF PASS (31 checks passed,
record 20 of 20), and `make handoff` read every mode at every corner back
within 0.1 ps of sign-off. Release 1.2 was closed and signed off with the
flow platform's standard cell Liberty, revision 0.1.3. The figures in the
table below are those of release 1.2. To rebuild it, check out commit
9dd6dcb and run `make signoff` with an empty `build/`.

Release 2.0 is in progress on main: its layout is signed off (below) but
not released. Its work, each part with its run record:

- The flow, the sign-off configuration, the own checks' SDF and gate-level
  runs, the clock insertion table and the hand-off views read the kit's
  standard cell Liberty, revision 0.1.4, from one setting
  (`flow/liberty.mk`), and `make liberty-check` holds the sign-off corners
  to it. Timed with 0.1.4, the release 1.2 layout misses func setup by
  0.163 ns at the slow corner, because the later revision gives each input
  pin a capacitance range whose upper end OpenSTA takes for setup (run
  record *Release 1.2 layout timed with Liberty 0.1.4*).
- 24 spare cell groups (inverters, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2,
  a buffer and two scan flip-flops with reset each, 1.00% of the logic cell
  area) are placed fixed after global placement, and `make own-spares`
  lists and checks them (run record *Spare cells for metal-only changes*).
- The ECO rounds read every SPEF onto the netlist it was extracted from,
  stop on STA-1651 or a partly annotated driver, name their shift hold
  reports by round, and put shift hold delay on the scan-in branch (run
  record *ECO rounds on matching parasitics*).
- The pin edges of the macros inside the core lie on the global routing
  grid, since the priority memory's pin edge overflowed the first global
  route of the first build with spares (run record *Macro pin edges on the
  global routing grid*).
- `make proofs` proves the Gray coding of both FIFOs' pointers and the TAP's
  hold of its reset state after a `trst_n` release with TMS high, and a
  slot claim property that fails on mutant 28 (`tests/proofs/README.rst`).

- Metal4 and Metal5 are closed over the four SRAMs inside the core out to
  the global routing cell line beyond their far edge, TopMetal1 tracks
  lie at its 3.28 um wire pitch, and TopMetal1 over each of those SRAMs
  keeps one wire window in each global routing column (run record
  *Detailed routing over the inner SRAMs at Liberty 0.1.4*, sections 2
  and 9).
- The RTL repairs three faults at the ports (commit f8b91e5): a TIME_LO
  read ended early moved the TIME_HI latch, a stale drop could remove a
  track claimed one cycle before it, and a record readout could join a
  record word from before a claim or spawn with live bits from after it.
  The bench tests each of them in existing runs (commit 51c0f76), and the
  three tests fail on the RTL of release 1.2 (run record *Three RTL faults
  at the ports and repairs*).
- Each ECO round puts a buffer beside an SRAM output whose load passes
  nine tenths of its limit or whose net the round changed, and a leftovers
  pass extracts the last round's routes ahead of the final report and mends
  scan shift hold below 0.05 ns and pins over their load or slew limit
  (run record *Detailed routing over the inner SRAMs at Liberty 0.1.4*,
  section 11).

The layout of main is signed off at Liberty 0.1.4 with the repaired RTL.
`make signoff-checks SIGNOFF_CORES=12 SIGNOFF_CAPTURE_JOBS=8` on the build
of commit 697874f (17:42 to 19:20 UTC on 30 December 2026) gave SIGNOFF
PASS with 30 checks passed (frozen, rebuilt, levels and record not
applicable), the own checks passed 8 of 8 and the MBIST power run passed.
That build took the databases of commit da76e94 through the clock tree
(copied, since the flow files up to the clock tree are the same), the
global and detailed routes of commit d3591ff, whose TopMetal1 windows keep
clear of the supply straps, and the ECO rounds of the current flow; its
density fill database was written from the last round's saved routes after
the leftovers pass had stopped in that stage's session, and the pass then
ran ahead of the final report (run record *Detailed routing over the inner
SRAMs at Liberty 0.1.4*, sections 9 to 11). The earlier builds of release
2.0 and their failures are in the same record: the first try ended its
detailed routes at 4 to 20 markers over the record memory (sections 7 and
8), the build of da76e94 failed sign-off on 2 TopMetal1 markers, a stale
crossing entry, a record memory output over its load limit and a hold miss
of -0.094 ns (section 9), and the build of d3591ff on that output, the
crossing entry, a fault's build and a scan capture miss at the fast corner
(sections 10 and 11).

`make release` on the same build (checkout at commit 17999ef, 19:22 to
20:15 UTC) gave SIGNOFF PASS with 31 checks passed, its figures matching
the sign-off run's record (20 of 20).

Open: `make handoff` on this layout has not been run, so release 2.0 is
not released; no clean-checkout `make signoff` of the
current flow has been run in one piece (the layout above was built in the
steps just described); mutants 28 and 109 stay misses of the bench.

The RTL was frozen at commit 1d9e9d5, and with it the outline: a die of
2,412 x 2,412 um (5.818 mm2) and a core of 1,685.76 x 1,685.88 um, held as
sign-off goals in `signoff/irb_chip.toml`. Release 1.2 carries that RTL.
Commit f8b91e5 changes it for the three faults above and leaves the
outline as it is.

The targets of the specification against the measured results of the
layout of main are given below, from `make signoff-checks` on the build of
commit 697874f described above, with Liberty 0.1.4 (runs/signoff.csv holds
the sign-off command's figures of that run). "Sign-off run" is the sign-off
command's whole run in that target, and "own checks" and "MBIST power" are
its other two parts, on the same build. Release 1.2's figures are in its
run record.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C) | no negative slack at 8.51 ns | +0.043 ns in func, mbist and jtag (worst `gen_slot[7]` centre to `claimed_error[5]`); shift and capture +6.72 ns | sign-off run |
| Hold, all corners | no negative slack | every mode and corner passes (worst +0.006 ns at the fast corner in shift, input FIFO word to `stage0_sos_reg`; +0.043 ns in func) | sign-off run |
| Setup and hold uncertainty | 0.26 / 0.6 ns setup, 50 ps hold | in every mode's SDC; sdc, constrained and exceptions pass | sign-off run |
| Slew, capacitance, fanout | the kit's limits | no pin over any limit in any mode at any corner | sign-off run |
| Clock slew | 150 ps | 94.4 ps at the typical corner, worst of 4,982 clock pins | sign-off run |
| Detailed route | no violation | routing passes (0 violations, opens and shorts); antenna passes (0 nets) | sign-off run |
| Throughput | at most 2.0 core cycles a sample | 1.9999 | sign-off run |
| Latency, FIFO read to FIFO write | at most 10 core cycles | 5 on the final netlist (105 reads) | own checks |
| Bench, coverage, mutants | pass; 90% lines and branches | bench 17 of 17 items (12 runs) and the gate-level runs pass; coverage 100% of lines and 99.2% of branches; mutants 28 of 30 and 18 of 20 caught, two of the four survivors proved equivalent by `make proofs` (run record *Bench checks for the surviving mutants*) | sign-off run |
| Utilization | 53% in a square die | 53.48% on the final layout (cells 792,379 um2 with spares) | own checks |
| Cells | about 31,000 | 37,498 logic cells at `N_SLOTS` 24 (`runs/slots.rst`) | `make synth` |
| Scan shift | 8 chains within 2 flip-flops, lockup latches | 6 chains of 621 and 2 of 622 flip-flops; the shift simulation passes through all chains (878 cycles) on the final netlist | own checks |
| Scan capture | one-domain capture on the final netlist at both corners | 96 patterns (32 per clock) at the slow and the fast corner, 4,970 flip-flops compared each, no wrong bit and no X | own checks |
| MBIST | pass run and one planted fault per macro type, read through the TAP | 6 of 6 runs pass with slow-corner delays at 8.51 ns: the pass run reads PASS 1, and each planted fault reads its macro's FAIL bit | own checks |
| Static IR drop | 2% per rail at 1.25 times the heavier workload's power | 0.192% VDD (2.31 mV) and 0.198% VSS at the video's 45.74 mW, so 0.25% at 1.25 times that; 0.194% VDD (2.32 mV) and 0.203% VSS at the MBIST load's 26.08 mW | sign-off run and MBIST power |
| Power | both heavy workloads recorded | dense-interference video 45.74 mW (the heavier, and the sign-off workload); concurrent MBIST 26.08 mW | sign-off run and MBIST power |
| DRC and LVS | no marker, no waiver | DRC passes with no marker (863 rules of the main and extra decks and density, 5,348 s); LVS passes | sign-off run |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no marker in 3,764 TopMetal2 shapes | own checks |

What the checks leave out is written in the run record: the SRAMs and pads
are black boxes to DRC and LVS, the antenna check has no gate area for the
pad inputs and bond pads, the static drop leaves out the pads' own current,
and the kit's RC rules are nominal only, so the slow and fast corners
scale every capacitance by 1.12 and 0.88. Two mutant survivors stand as
listed misses of the bench.

The run records under `runs/` give the detail of each figure:
`runs/sram_edges.rst` (section 11) for the build of these figures,
`runs/release_1_2.rst` for release 1.2 and its figures,
`runs/mutants.rst` for the mutant tests and proofs,
`runs/eco_spef.rst` for the ECO rounds' stale parasitics,
`runs/signoff_chip.rst` for the builds up to release 1.1,
`runs/eco_estimates.rst` for the ECO's estimate scaling and weak-driver
buffers, `runs/eco_leftovers.rst` for the ECO's antenna, marker and load changes,
`runs/clock_buffers.rst` for the clock tree buffer size,
`runs/rebuffer_strings.rst` for the strings of rebuffer cells,
`runs/floorplan_tracks.rst` for the floorplan of the histogram memory,
`runs/clock_latency.rst` for the clock latency balance,
`runs/release_1_1.rst` for the release of this layout,
`runs/release_1_0.rst` for the first release, `runs/corner_rc.rst` for the corner
capacitance, detour and clock slew changes, `runs/sram_crossing.rst`
for TopMetal1's capacity over the SRAMs, `runs/sram_edges.rst` for the
routing over the inner SRAMs at Liberty 0.1.4, `runs/rtl_repairs.rst` for
the three RTL repairs, `runs/eco_repair.rst` for the routed ECO,
`runs/closure.rst` for the closure layouts and their timing, `runs/signoff_first.rst`
for the first layout, `runs/fill_density.rst`, `runs/scan_capture.rst`,
`runs/mbist_gate.rst` and `runs/handoff.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the design off. It also needs OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`) with OpenROAD and Yosys, the IHP
SG13G2 kit (`PDK_ROOT`, default `/opt/pdk`), Verilator, Icarus Verilog 13
(for the own netlist checks), KLayout, ImageMagick's `convert`, Python 3,
and SymbiYosys with `yosys-abc` and Yices for `make proofs`. The hand-off read-back
uses OpenSTA (`sta`).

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
| `make final` | final stage with the last ECO round in a session of its own, a leftovers pass on its extracted routes ahead of the final report, then seal ring and fill on the GDS (`make chip-gds`) |
| `make signoff` | everything above, then side by side the sign-off command's whole run (which writes `runs/signoff.csv`), the MBIST power run and the own checks, with logs in `build/signoff_logs/` |
| `make release` | the sign-off command's release run on the same database, after `make signoff` |
| `make power-mbist` | power and static drop of the concurrent MBIST load |
| `make own-checks` | scan shift and scan capture simulations, four-state reset check, latency, TM2.bR spacing, floorplan and utilization, and the MBIST runs with slow-corner delays, on the final database |
| `make handoff` | hand-off views of the final database under `build/handoff/`, read back against the sign-off report of the same database, with a listing |
| `make proofs` | formal proofs (FIFO Gray pointers, TAP reset release, a slot claim property, equivalence of two mutants), each with a run that must fail |
| `make pinout` | the pad table of the interface document, from the final database |
| `make cases` | regenerates the bench cases from the reference model |
| `make bench` | builds and runs the chip bench in Verilator |
| `make route-images`, `make doc-image` | pictures of the routed chip and its congestion, and their small copies |

Build results go to `build/`, which may be a link to a cache folder. The
flow variant is `chip` (`FLOW_VARIANT`). The signed-off layout of main
was built as variant `chip` by the flow of commit 697874f, in the steps
that the Status section gives; the flow of main differs from it only in
procedures moved into `flow/eco_state.tcl`, which the ECO rounds have not
yet run. Release 1.2 was built as variant
`chip` from commit 9dd6dcb. Release 1.1 was built as
variant `chip` by the flow of commit 7299988. Release 1.0 was built as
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
