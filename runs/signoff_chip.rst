.. ===========================================================================
.. signoff_chip.rst  make signoff from a clean checkout, flow variant chip
.. ===========================================================================

=====================================================
make signoff from a clean checkout, flow variant chip
=====================================================

1. First run, commit 07ae37d
============================

Commit 07ae37d (the clock tree of ``sg13g2_buf_8``, ``runs/clock_buffers.rst``)
was cloned into an empty folder, with ``build/`` a link to an empty cache
folder, and ``make signoff`` was started there at 06:38:49 UTC on 15 cores
(routing and the final stage on 12 threads, the other stages on 6). For
part of the run a CI rehearsal and the scratch runs of this session ran
beside it, so the wall times are longer than on an idle machine.

==============================  ===========
Stage                           Wall time
==============================  ===========
Synthesis                       1 min 13 s
Floorplan, pads, grid           57 s
Global placement                5 min 41 s
Placement repair and legalise   3 min 41 s
Clock tree and its repair       6 min 19 s
Global route and its repair     33 min 57 s
Detailed route                  35 min 5 s
Routed ECO, first round         11 min 24 s
Final stage, second ECO round   13 min 19 s
Report                          3 min 43 s
Seal ring and fill              about 4 min
From clone to final GDS         2 h 0 min
==============================  ===========

The clock tree and the global route gave the same figures as the scratch
variant ``cb8`` of ``runs/clock_buffers.rst`` (``Design area 1419287 um^2``
after the tree; ``worst slack max -0.71``, ``tns max -5.40`` after the full
route), so the flow repeats exactly at these thread counts.

The flow's own figures, at the slow corner in func:

==============================  =====================  ===========================
Point                           Setup                  Other
==============================  =====================  ===========================
Global route, full route        -0.71 ns, TNS -5.40    no overflow
after repair
Detailed route, extracted       -2.55 ns, TNS -137.03  0 markers; antenna 4 nets,
                                                       then 0
ECO round 1, resizer's          +0.051 ns              517 cells added or resized,
estimate                                               1,073 nets rerouted
ECO round 2, extracted before   -0.37 ns, TNS -10.86
ECO round 2, resizer's          +0.052 ns              48 buffers inserted, 88
estimate                                               cells, 162 nets rerouted;
                                                       antenna 25 nets, then 0
==============================  =====================  ===========================

The sign-off checks started at 08:39 UTC. The scratch timing script of
``runs/clock_latency.rst`` (extraction, capacitance 12% up, func at the
slow corner) read on ``6_1_fill.odb``:

.. code-block:: text

   worst slack max -1.68
   tns max -7.39

The worst path runs from ``u_core.u_assoc.gen_slot[2].u_slot.pri[2]_reg``
to ``u_core.u_assoc.gen_slot[2].u_slot.centre[2]_reg`` through 43
``sg13g2_buf_1`` in a row, ``rebuffer23688`` to ``rebuffer23730``, about
5.7 ns; the next worst endpoint read -0.251 ns. The cells are in
``6_1_fill.odb`` and not in ``5_3_fillcell.odb``: the setup repair of the
second ECO round inserted them (its 48 buffers). The checks were stopped
at 08:47 UTC and the ECO was changed (section 2). By then the sign-off
command's whole run had passed lock, design, size, structure, bench,
placement, antenna, crossings, equiv, coverage and grid on this build; the
MBIST power run and the own checks had not finished.

2. Final stage again, commit ccf0962
====================================

Commit ccf0962 removes, in each ECO round, the strings of rebuffer cells
that the setup repair leaves, and repairs setup again by sizing and pin
swaps (``flow/rebuffer_strings.tcl``, ``runs/rebuffer_strings.rst``). It
also moves the same removal of the placement stage into that procedure.

It was cloned into an empty folder. Its ``build/`` is a copy of the first
run's build with every output of the final stage and of the second ECO
round removed, and the cloned files were dated before the copied results,
so that ``make signoff`` rebuilt the final stage, the seal ring and fill,
and then ran the checks. The stages up to the first ECO round are therefore
the first run's, built by commit 07ae37d: its placement stage ran the
removal as written before ccf0962, and its first ECO round ran without the
removal.

The final stage ran from 08:47 to 09:50 UTC and stopped with an error, so
it wrote no final database and no sign-off check ran on this build. Its
log:

.. code-block:: text

   Before ECO round 2 on the detailed routes
   worst slack max -0.37
   tns max -10.86
   Rebuffer strings: 128 cells
       final |     128 |       0 |       48 |      0 |     1 |    +0.0% |    0.052 | ...
   Cells added or resized: 44
   Nets rerouted: 123
   [INFO ANT-0002] Found 24 net violations.
   Antenna round 1 ... [INFO GRT-0015] Inserted 57 diodes.
   [INFO ANT-0002] Found 2 net violations.
   Antenna round 2 ... [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 1 net violations.
   Antenna round 3 ... [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 1 net violations.
   Antenna round 4 ... [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 1 net violations.
   Marker round 1: 1 markers, 1 nets routed again
   Marker round 2: 1 markers, 1 nets routed again
   Error: density_fill.tcl, 18 Detailed routing after the ECO left 1 markers

Two faults of the ECO's last round, neither of them caused by the removal
itself, ended the stage:

- One net stayed over the antenna ratio through all four rounds:
  ``u_core.u_trk.rec_dout[8]``, from the record memory's output to
  ``place17754/A`` (``sg13g2_buf_2``), with a cumulative ratio of 271.70
  against 200 on Metal3 (partial ratio 253.75 on Metal3 alone). A diode
  was inserted in each round and did not bring the ratio down. The
  ``fpwl`` build ended its rounds the same way on another net
  (``runs/clock_latency.rst``).
- The detailed route of antenna round 2 ended at one marker, which the
  later rounds and both marker rounds did not clear: a short between
  ``VDD`` and a signal net on Metal5 at (676.22, 655.96) to (676.42,
  657.96) um, over the record memory (``u_core.u_trk.u_rec_mem.u_ram``,
  396.84 to 1181.32 by 614.46 to 678.82 um). The marker counts of the
  stage's detailed routes were 0 after the ECO's own route and after
  antenna round 1, and 1 from the end of antenna round 2 on.

The stage's own stop on markers worked as written. The first run's final
database (commit 07ae37d, section 1) is the latest complete build, and its
sign-off checks were run again (section 3).

3. Sign-off of the first run's build
====================================

``make signoff-checks`` ran again in the clean checkout of 07ae37d on the
first run's build, from 09:51:21 UTC: the sign-off command's whole run
with ``--record``, the MBIST power run and the own checks side by side.
The sign-off command's whole run ended at about 11:08 UTC:

.. code-block:: text

   FAIL  electrical   41 of 46 items passed, 788 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place19042/X 310.1 fF (at most 300)
   OPEN  slack        96 of 99 items passed, 802 s
           fail setup/func/slow_1p08V_125C: -1.6757 ns (at least 0), u_core.u_assoc.gen_slot[2].u_slot.pri[2]_reg/Q
           to u_core.u_assoc.gen_slot[2].u_slot.centre[2]_reg/D; 63 of 11255 endpoints miss, by 7.388 ns in all
   PASS  drc          3 of 3 items passed, 4553 s
   FAIL  faults       7 of 8 items passed, 275 s
           fail pending/*: nothing fails under the pending row irb_chip:faults: remove the row
   SIGNOFF FAIL irb_chip (not signed off): 27 passed; failed: electrical, faults; open: slack;
   not applicable: frozen, rebuilt, levels, record

The capacitance miss is the same pin at the slow corner in all five modes.
``faults`` failed only because its pending row (the own floorplan check's
utilization on ``fpw``) no longer had anything failing under it; the row
is removed. The figures of the run:

===========================  ===============================================
Figure                       Value
===========================  ===============================================
Setup, slow corner           -1.676 ns in func, mbist and jtag, 63
                             endpoints, TNS -7.388 ns; shift and capture
                             pass
Hold                         every mode and corner passes, worst +0.034 ns
                             (shift and capture at the fast corner)
Clock slew                   95.4 ps at the typical corner, worst of 4,974
                             clock pins
Antenna, routing             0 nets over a ratio; 0 opens, 0 shorts
DRC                          863 rules of the main and extra decks and
                             density, no marker (4,553 s)
LVS                          28 of 28 items pass
Power, video workload        45.30 mW (typical corner, test=workload)
Static drop, video           0.185% VDD (2.22 mV), 0.178% VSS (2.13 mV)
Power, MBIST workload        25.89 mW
Static drop, MBIST           0.189% VDD (2.27 mV)
Row cells                    776,986 um2
Mutants                      26 of 30 and 15 of 20 caught
Coverage                     100% of lines, 99.2% of branches
===========================  ===============================================

The scratch timing of section 1 lists the 63 endpoints: 47 slot
``claim_error`` registers, 4 slot claim-select registers and
``u_core.u_assoc.claim_pri_new[1]_reg`` (the association claim path, worst
-0.251 ns), 4 ``centre`` registers of slot 2 (the string's path, -1.68 ns,
and three at -0.07 to -0.13 ns), 6 ``u_core.desc_peak`` registers and
``u_core.drop_req_reg`` (-0.03 to -0.06 ns).

The MBIST power run passed (25.89 mW, static drop 0.189%). The own checks
ran one after another and all seven passed, ending at 11:22 UTC:

.. code-block:: text

   PASS  scan_shift     61 s  scan_shift_sim: PASS 877 cycles through chains of [620, 620, 620, 620, 620, 620, 620, 621] flops
   PASS  scan_capture  5017 s  scan_capture: PASS 96 patterns (32 clk, 32 smp_clk, 32 tck) at slow, fast, 4961 flops each, 5016 s
   PASS  reset_x        12 s  reset_x_check: PASS 5 control outputs and vout_data sampled on every clk cycle from 200 to 600 after reset (11 s)
   PASS  latency        11 s  latency_check: PASS 105 reads written after 5 clk cycles (12 s)
   PASS  tm2_spacing    15 s  check_tm2_spacing: PASS 3701 TopMetal2 shapes, 5 um beside lines wider than 5 um over runs above 50 um
   PASS  floorplan      10 s  check_floorplan: PASS
         PASS utilization 52.92% (cells 776986 um2, macros 685306 um2, core 1685.76 x 1685.88 um less keep-out 280.96 um), final target 53.0 +- 1%
   PASS  mbist_gate    323 s  mbist_gate: PASS 6 of 6 MBIST runs on the final netlist with slow SDF at 8.51 ns (322 s)
   own-checks: PASS 7 checks on 6_final

To save time, the reset, latency, TM2.bR, floorplan and MBIST checks were
also started by hand beside that sequence while it was still in the scan
capture runs. Those copies of the first four passed with the figures
above. The copy of the MBIST check ran in the same folder at the same time
as the sequence's own MBIST check, and it read FAIL 3 of 6 (the fault of
the 512x32 and the 256x16 macro types "was not planted ... (0 models took
it)", and the pass run had no verdict): both runs wrote the same files.
The sequence's own run, the one in the table, ran to its end after that.

``make signoff-checks`` ended at 11:22:10 UTC with status 2, because the
sign-off command's run failed; the MBIST power run and the own checks
passed. ``make handoff`` was not run on this build.

4. Second clean checkout, commits 82b6d06 to 32b39fa
====================================================

Commit 82b6d06 was cloned into an empty folder, with ``build/`` a link to
an empty cache folder, and its flow was run from 11:44:24 UTC through the
detailed route (``make cts``, then the detailed-route stage alone) on 15
cores, routing on 12 threads and the other stages on 6. While it routed,
commits 78ac2ef and 32b39fa changed the ECO (run record *Antenna ratios,
supply markers and near-limit loads*; they change no file that a stage up
to the detailed route reads), and the checkout was brought up to them
before ``make signoff`` went on from the routed database:

- The first ECO round (``5_3_fillcell``) ran with the ECO of 78ac2ef. Its
  last stage ran with 32b39fa, which only adds the look at the database
  after the marker rounds; the first round ended with no marker, so it
  never reached that code. The make rule would have built the round again
  after the update; the rebuild was stopped after 3 minutes and the
  round's databases were given a new date instead, so that the final
  stage took them as they were (the round is deterministic at 12 threads:
  the detailed routes of this build and of the first clean checkout are
  the same file, sha1 ``71616989565b5c707549...``).
- The final stage with the ECO of 78ac2ef stopped on five router markers
  that the database did not carry (that record, section 5), and was built
  again with 32b39fa.
- The sign-off checks were started by ``make signoff`` and, a few seconds
  in, restarted as ``make signoff-checks SIGNOFF_CORES=12
  SIGNOFF_CAPTURE_JOBS=8`` to finish sooner; both are the same targets.

Scratch runs of this session (a rebuild of the final stage on the routes
of section 2, and small scratch sessions) ran beside it for part of the
time, so the wall times are longer than on an idle machine.

==============================  ===========
Stage                           Wall time
==============================  ===========
Synthesis                       54 s
Floorplan, pads, grid           34 s
Global placement                6 min 11 s
Placement repair and legalise   5 min 4 s
Clock tree and its repair       6 min 35 s
Global route and its repair     29 min 58 s
Detailed route                  35 min 9 s
Routed ECO, first round         14 min 55 s
Final stage, second ECO round   1 h 13 min 27 s (the stopped build: 1 h 19 min)
Report                          3 min 49 s
Seal ring and fill              about 7 min
==============================  ===========

The synthesis (37,410 logic cells), the placement (-0.058 ns, TNS
-0.113 ns, func at the slow corner), the clock tree (+0.016 ns) and the
detailed route match the first clean checkout, as its global route does
(-0.71 ns, TNS -5.40, no overflow). The flow's own figures from the
detailed route on, at the slow corner in func:

==============================  =====================  ===========================
Point                           Setup                  Other
==============================  =====================  ===========================
Detailed route, extracted       -2.55 ns, TNS -137.03  0 markers
ECO round 1, resizer's          +0.055 ns              61 detour buffers (nets
estimate                                               over or within 10% of a
                                                       load limit), 83 strung
                                                       rebuffer cells removed,
                                                       548 cells added or
                                                       resized, 1,131 nets
                                                       rerouted
ECO round 2, extracted before   -0.52 ns, TNS -12.67
ECO round 2, resizer's          +0.053 ns              1 detour buffer, 0 strung
estimate                                               cells, 41 cells, 95 nets
                                                       rerouted; antenna 32, 3,
                                                       1, then 0 nets; 5 router
                                                       markers, none carried by
                                                       the database
==============================  =====================  ===========================

The checks ran from 16:08:34 UTC. The sign-off command's whole run
(``--record``, 12 cores) ended:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 114 s
           fail nets: 1 nets break an antenna rule: u_core.u_hist.memory_dout[81] on TopMetal1 at hold23671/A (ratio 852.10, at most 200.00)
   FAIL  electrical   46 of 47 items passed, 302 s
           fail pending/*: nothing fails under the pending row irb_chip:electrical: remove the row
   OPEN  slack        96 of 99 items passed, 315 s
           fail setup/func/slow_1p08V_125C: -0.12082 ns (at least 0), u_core.u_assoc.gen_slot[0].u_slot.end_low[0]_reg/Q
           to u_core.u_assoc.claim_pri_new[1]_reg/D; 22 of 11255 endpoints miss, by 1.175 ns in all
   PASS  drc          3 of 3 items passed, 4188 s
   PASS  faults       7 of 7 items passed, 319 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL irb_chip (not signed off): 27 passed; failed: antenna, electrical; open: slack;
   not applicable: frozen, rebuilt, levels, record

Setup misses by the same figure in mbist and jtag (22 of 11,256 and
11,257 endpoints); the worst five endpoints that the report lists are
``u_core.u_assoc.claim_pri_new[1]_reg`` (-0.121 ns) and the
``claim_error`` registers of slots 20 and 6 (-0.118 to -0.093 ns), all on
the association claim path. Electrical failed only because its pending
row, the capacitance pin of the first clean checkout, had nothing failing
under it: every pin meets its slew, capacitance and fanout limit, and the
row is removed. The antenna net was rerouted by a marker round after the
antenna rounds (run record *Antenna ratios, supply markers and near-limit
loads*); it is a new pending row, with the flow change of commit 571fc71,
which has not been built.

===========================  ===============================================
Figure                       Value
===========================  ===============================================
Setup, slow corner           -0.121 ns in func, mbist and jtag, 22
                             endpoints, TNS -1.175 ns; shift and capture
                             pass
Hold                         every mode and corner passes, worst +0.048 ns
                             (shift and capture at the fast corner)
Slew, capacitance, fanout    no pin over any limit
Clock slew                   95.7 ps at the typical corner, worst of 4,974
                             clock pins
Antenna, routing             1 net over a ratio (above); routing passes
DRC                          863 rules of the main and extra decks and
                             density, no marker (4,188 s)
LVS                          28 of 28 items pass
Power, video workload        45.31 mW (typical corner, test=workload)
Static drop, video           0.185% VDD (2.22 mV), 0.178% VSS (2.13 mV)
Power, MBIST workload        25.9 mW
Static drop, MBIST           0.189% VDD (2.27 mV), 0.181% VSS (2.17 mV)
Mutants                      26 of 30 and 15 of 20 caught
Coverage                     100% of lines, 99.2% of branches
===========================  ===============================================

The MBIST power run passed. The own checks ran one after another beside
the sign-off run, with the scan capture on 8 jobs, and all seven passed,
ending at about 17:10 UTC:

.. code-block:: text

   PASS  scan_shift     65 s  scan_shift_sim: PASS 877 cycles through chains of [620, 620, 620, 620, 620, 620, 620, 621] flops
   PASS  scan_capture  2946 s  scan_capture: PASS 96 patterns (32 clk, 32 smp_clk, 32 tck) at slow, fast, 4961 flops each, 2945 s
   PASS  reset_x        14 s  reset_x_check: PASS 5 control outputs and vout_data sampled on every clk cycle from 200 to 600 after reset (14 s)
   PASS  latency        13 s  latency_check: PASS 105 reads written after 5 clk cycles (13 s)
   PASS  tm2_spacing    16 s  check_tm2_spacing: PASS 3730 TopMetal2 shapes, 5 um beside lines wider than 5 um over runs above 50 um
   PASS  floorplan      11 s  check_floorplan: PASS
         PASS utilization 52.92% (cells 777019 um2, macros 685306 um2, core 1685.76 x 1685.88 um less keep-out 280.96 um), final target 53.0 +- 1%
   PASS  mbist_gate    245 s  mbist_gate: PASS 6 of 6 MBIST runs on the final netlist with slow SDF at 8.51 ns (245 s)
   own-checks: PASS 7 checks on 6_final

Not run on this build: ``make handoff`` and the release run (``make
release``), which would fail on the open items; the record in
``runs/signoff.csv`` is this run's.

5. Third clean checkout, commits 237106e to 7299988
===================================================

Commit 237106e was cloned into an empty folder, with ``build/`` a link to
an empty cache folder, and ``make signoff SIGNOFF_CORES=12
SIGNOFF_CAPTURE_JOBS=8`` was started at 17:41:52 UTC on 15 cores. During
the global route the checkout was brought to commit e5f7705 (run record
*Estimates of changed nets and slow gates in the ECO*), before any stage
that reads its files began. The detailed routes are the same file as
those of the first two clean checkouts (sha1 ``71616989565b5c707549...``),
and the filled GDS was written at 19:53 UTC, 2 h 11 min after the clone.

==============================  ===========
Stage                           Wall time
==============================  ===========
Synthesis                       1 min 20 s
Floorplan, pads, grid           48 s
Global placement                5 min 6 s
Placement repair and legalise   3 min 54 s
Clock tree and its repair       7 min 7 s
Global route and its repair     30 min 15 s
Detailed route                  34 min 52 s
Routed ECO, first round         15 min 49 s
Final stage, second ECO round   24 min 38 s
Report                          4 min 14 s
Seal ring and fill              about 4 min
==============================  ===========

The ECO's figures are in that record, section 4. A scratch timing of the
final database read +0.06 ns in func at the slow corner, and the ECO's
antenna rounds had ended at no net, so the setup and antenna rows were
taken off the pending list (commit f37ea7e), and the checks were started
again on that commit at 20:05 UTC. They were stopped at 20:40 UTC, after
24 minutes, once the routing check had failed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 117 s
   PASS  electrical   46 of 46 items passed, 353 s
   PASS  slack        99 of 99 items passed, 373 s
   PASS  clocks       46 of 46 items passed, 629 s
   FAIL  routing      4 of 7 items passed, 1327 s
           fail shorts: 1 shorts: net20277 to u_core.claim_pri[21] on TopMetal1 at 670.270 652.000 um

Every other check that had ended passed (lock, design, size, bench,
structure, placement, grid, equiv, crossings, coverage, parasitics,
corners, exceptions, constrained, sdc, macros, gatesim, power, rtl, ir and
mutants); DRC, LVS, goals, faults and the record had not. The two nets run
side by side on TopMetal1 over the record memory, one track (2.28 um)
apart, and a jog of net20277 overlaps the other wire. The database before
the final stage has no marker there, and the final stage's last detailed
route ended at 0 violations, but ``drt::check_drc`` on the final database
found them in 96 s (10 markers, one of them a Metal2 spacing marker of
net15760 alone, which sign-off did not list). Commit 7299988 makes the
ECO check the whole database after its detailed routes and reroute the
nets of each marker between two sources. The checkout was brought to it
at 20:44 UTC, and ``make signoff`` rebuilt the ECO rounds and everything
after them from the same detailed routes.

The final stage with 7299988 repeated the ECO rounds exactly up to the
check (598 cells and 1,252 nets in round 1, 29 cells and 56 nets in round
2, antenna 25, 2, then 0 nets), then found the 9 markers between the two
nets and the one marker of net15760 alone. One marker round rerouted the
two nets; the check after it found only the marker of net15760, and the
antenna report after the marker round gave no net. The final stage ran
from 21:00 to 21:33 UTC, and the filled GDS was written at 21:42 UTC.

The checks ran from 21:42:04 UTC on commit 7299988 (``make signoff-checks
SIGNOFF_CORES=12 SIGNOFF_CAPTURE_JOBS=8``, started by ``make signoff``)
and ended at 23:12:19 UTC. The sign-off command's whole run ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 896 s
   PASS  slack        99 of 99 items passed, 312 s
   PASS  lvs          28 of 28 items passed, 2103 s
   PASS  drc          3 of 3 items passed, 4838 s
   PASS  faults       7 of 7 items passed, 560 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irb_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

===========================  ===============================================
Figure                       Value
===========================  ===============================================
Setup, slow corner           +0.057 ns in func, mbist and jtag
                             (``gen_slot[23]`` pri[21] to centre[26]);
                             shift and capture +6.80 ns
Hold                         every mode and corner passes, worst +0.046 ns
                             (func at the fast corner, a scan input)
Slew, capacitance, fanout    no pin over any limit
Clock slew                   94.5 ps at the typical corner, worst of 4,974
                             clock pins
Antenna, routing             0 nets over a ratio; 0 violations, opens and
                             shorts
DRC                          863 rules of the main and extra decks and
                             density, no marker (4,838 s)
LVS                          28 of 28 items pass
Power, video workload        45.30 mW (typical corner, test=workload)
Static drop, video           0.185% VDD (2.22 mV), 0.178% VSS (2.13 mV)
Power, MBIST workload        25.89 mW
Static drop, MBIST           0.189% VDD (2.27 mV), 0.181% VSS (2.17 mV)
Utilization                  52.94% (cells 777,414 um2)
Mutants                      26 of 30 and 15 of 20 caught
Coverage                     100% of lines, 99.2% of branches
===========================  ===============================================

The MBIST power run passed, and the seven own checks passed beside the
sign-off run (scan capture on 8 jobs, 3,043 s; the six MBIST runs with
slow-corner delays, 524 s): ``own-checks: PASS 7 checks on 6_final``. The
record in ``runs/signoff.csv`` is this run's.

The slack of the claim path, open on every earlier build, closed with the
ECO changes of e5f7705 alone: the same detailed routes, the estimate of
the changed nets scaled to the extraction and two buffers after the
claim path's slow gates. The four fixes before it (histogram memory in
the east band, clock latency balance, ``sg13g2_buf_8`` clock tree, the
ECO of 32b39fa) are in the records that each names. The claim-path
microarchitecture change of the design review record, section 5, was not
needed and is not taken.
