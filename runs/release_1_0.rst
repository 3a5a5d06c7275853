.. ===========================================================================
.. release_1_0.rst  Release 1.0 from a clean checkout
.. ===========================================================================

==================================
Release 1.0 from a clean checkout
==================================

1. Run
======

Commit 5ac3e7c was cloned into an empty folder, with ``build/`` a link to
an empty cache folder, and ``make signoff`` was run there on 15 cores
(detailed routing on 12 threads, the other stages on 6). It built the chip
from the RTL to the sealed and filled GDS, and then ran the sign-off
command's whole run with ``--record``, the MBIST power run and the own
checks side by side. The release run (``make release``, that is
``signoff run signoff/irb_chip.toml --release``) ran on the same build
from a clean checkout of commit 27b3f41, which adds to 5ac3e7c the planted
faults of the own checks, the record of this layout, its pending list and
its pictures, and changes no flow, RTL or constraint file. Its record came
from ``signoff run --only placement,power,slack,goals,size,routing,
exceptions,constrained,sdc --record`` on the final database, since the
release compares its figures with the record.

The stages of the flow took the following wall times.

==============================  ===========
Stage                           Wall time
==============================  ===========
Synthesis                       1 min 1 s
Floorplan, pads, grid           47 s
Global placement                5 min 55 s
Placement repair and legalise   4 min 48 s
Clock tree and its repair       4 min 29 s
Global route and its repair     25 min 31 s
Detailed route                  2 h 0 min
Routed ECO                      40 min 30 s
Final stage and report          4 min 46 s
Fill of the sealed GDS          3 min 23 s
From clone to final GDS         3 h 34 min
==============================  ===========

Detailed routing took 2 hours against 72 minutes on the closure layout:
the stock flow's antenna rounds after it (16, 4 and 2 nets) each restarted
the router, and six shorts on TopMetal1 and Metal5 over the south SRAM
row outlasted the last round. The ECO's own routing cleared them.

2. Flow figures
===============

The flow's own figures on the way, at the slow corner in func, are given
below.

==============================  =====================  ===================
Point                           Setup                  Other
==============================  =====================  ===================
Global route, after repair      -0.570 ns, TNS -6.29   no overflow
Detailed route, extracted       -1.560 ns, TNS -178.4  6 markers
ECO, resizer's estimate         +0.061 ns              87 buffers for slew,
                                                       fanout and load; 50
                                                       cells sized; 1
                                                       buffer removed; 15
                                                       hold buffers
ECO, routed                     n/a                    536 nets rerouted,
                                                       0 markers; antenna
                                                       19 nets, then 1,
                                                       then 0
Final report, extracted         -0.650 ns, TNS -30.0   hold passes
==============================  =====================  ===================

The TopMetal2 keep-away added 394 bands beside 197 supply lines at global
route.

3. Sign-off
===========

The release run (``make release`` from the clean checkout of 27b3f41,
2026-12-26 12:01 to 12:54 UTC, 6 cores, beside the other runs) ended:

.. code-block:: text

   SIGNOFF FAIL irb_chip (not signed off): 28 passed; failed: slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels

Slack, clocks and electrical are the three rows of the pending list, and a
release fails every open item. Every other check passed, among them DRC
(591 rules of the main deck and density, 2,754 s; a release of over 10,000
cells runs no extra rules), LVS, antenna (0 nets), the planted faults of
the own checks (7 of 7 caught, 315 s) and the record (20 of 20 figures
within their bounds). The figures are given below.

======================================  ==========================================
Check                                   Release 1.0
======================================  ==========================================
Setup, slow, func, mbist, jtag          -1.325 ns, 262 of 11,257 endpoints, TNS
                                        -135.6 ns; worst gen_slot[3].pri[15] to
                                        gen_slot[3].centre[26]
Hold, every mode and corner             passes, worst +0.053 ns
Slew, slow corner                       13 pins over, worst 3.176 ns at _51315_/D
                                        (at most 2.507)
Capacitance, slow corner                13 pins over, worst 354.3 fF at
                                        u_core.u_hist.memory_dout[74]_reg/Q
SRAM input slew, typical corner         0.519 ns at u_bitmap_mem B_ADDR[3]
                                        (at most 0.476); the fast corner passes
Clock slew, typical corner              358.6 ps at 20 of 4,974 pins
Port skew                               passes (smp_clk 0.074 ns, tck 0.351 ns
                                        at the slow corner)
Power, dense-interference video         49.08 mW
Static drop at that power               0.230% VDD (2.76 mV), 0.231% VSS
Coverage                                100% of lines, 99.2% of branches
Mutants                                 26 of 30 and 15 of 20 caught
Cells                                   805,924 um2, utilization 53.97%
======================================  ==========================================

The mutant survivors are as before: ``u_core.u_mbist.pass`` and
``u_core.stage2_sos`` without reset, and an inverted ``A_BIST_CLK`` on
``u_hist.u_mem2``.

``make signoff``'s own sign-off run (commit 5ac3e7c, with ``--record``)
ran the main and extra decks, 863 rules and density, with no marker
(5,255 s), and ended ``SIGNOFF FAIL``: 24 passed; failed antenna and drc;
open slack, clocks and electrical. Antenna and DRC failed only on their
rows of that commit's pending list, under which nothing failed any more
("nothing fails under the pending row ... remove the row"); commit 27b3f41
removed them. Its figures equal the release run's. ``make signoff`` ended
at 13:17 UTC, 5 h 15 min after it started, with exit status 2 from that
verdict; the MBIST power run and the own checks (``own-checks: PASS 7
checks on 6_final``) passed.

4. Own checks and power
=======================

The own checks ran on the final database in ``make signoff``, beside the
sign-off run, with the scan capture on 4 jobs. The four-state reset check,
the latency check and the MBIST runs were also run from the clean checkout
of 27b3f41 into a folder of their own, to have their results before the
capture ended.

==============================  ===============================================
Own check                       Result
==============================  ===============================================
Scan shift                      PASS, 877 cycles through chains of 620 (seven)
                                and 621 flip-flops
Scan capture                    PASS, 96 patterns (32 for each clock) at the
                                slow and the fast corner, 4,961 flip-flops
                                each (5,722 s on 4 jobs)
Four-state reset                PASS, 5 control outputs and vout_data known on
                                every clk cycle from 200 to 600 after reset
Latency                         PASS, 105 reads written after 5 clk cycles
TM2.bR                          PASS, 3,919 TopMetal2 shapes
Floorplan and chains            PASS, utilization 53.97% (cells 805,924 um2)
MBIST, slow-corner delays       PASS, 6 of 6 runs at 8.51 ns: PASS 1 on the
                                pass run, and FAIL bits 7, 10, 11, 12 and 13
                                on the five planted faults (419 s)
==============================  ===============================================

The concurrent MBIST load (``make power-mbist``, first 140 us of the
March) drew 29.01 mW, with a static drop of 0.226% on VDD and 0.230% on
VSS. The hand-off views of this database are listed in
``runs/handoff.rst``.

5. What failed or went unchecked
================================

Open, and failed by the release run: setup at the slow corner (-1.325 ns),
slew and capacitance at 13 pins each and one SRAM address input at the
typical corner, and clock slew at the typical corner (358.6 ps). The
worst setup paths stay inside one slot whose cells are spread over some
600 um, and the clock slew sits on long leaf nets over the association
array (``runs/eco_repair.rst``).

The release's DRC ran the main deck and density only: the sign-off command
runs no extra rules in a release of over 10,000 cells. The extra rules passed in ``make signoff``'s run (section 3). The SRAMs
and pads are black boxes to DRC and LVS, the antenna check has no gate area
for the pad inputs and bond pads, the static drop leaves out the pads' own
current, and the kit's RC rules are nominal only. The record came from a
partial run written just before the release run, on the same database; the
bench figures in it are those of the earlier record, from the frozen RTL,
and the release's record check found all 20 within their bounds.
