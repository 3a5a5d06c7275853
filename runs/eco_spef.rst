.. ===========================================================================
.. eco_spef.rst  Stale parasitics in the ECO rounds
.. ===========================================================================

=====================================
Stale parasitics in the ECO rounds
=====================================

The ECO rounds of the clean build of release 1.1 (flow of commit 7299988,
variant ``chip``) timed the scan shift hold on parasitics that were
extracted before the clock slew repair changed the netlist. This record
traces the order of the steps from the flow scripts and the stage logs,
counts the warnings, and gives the fix for the next layout change. No flow
file was changed and no round was run again.

1. Cause
========

Each round of ``flow/repair_routed.tcl`` runs the steps below in this
order. Round 1 is sourced by ``flow/repair_rounds.tcl`` before the fill
cells and logs to ``5_3_fillcell.log``. Round 2 is sourced by
``flow/repair_filled.tcl`` after the density fill and logs to
``6_1_fill.log``.

=====  ==============================================================  ==================================
Step   Action                                                          Parasitics
=====  ==============================================================  ==================================
1      ``extract_routed.tcl`` extracts the routed database in a        writes ``eco_round_N.spef`` with
       session of its own (``5_2_route.odb``, then ``5_route.odb``)    its slow and fast copies
2      The round's session estimates from placement and reads the      matches the netlist
       slow and fast SPEF
3      ``repair_clock_slew.tcl`` moves register clock pins over        netlist changed, new nets unrouted
       0.15 ns behind new ``sg13g2_buf_8`` cells
4      ``shift_hold.tcl`` writes a copy of the database, and           stale SPEF read
       ``shift_hold_report.tcl`` times shift mode on it in one
       session a corner with ``eco_round_N_CORNER.spef``
5      Delay cells for shift hold, then the setup and hold repairs     round's session
       of the round's session
6      Changed nets are rerouted                                       next extraction follows this
=====  ==============================================================  ==================================

In step 4 the SPEF still names each moved pin on its old clock net, and
OpenSTA drops the pin with STA-1651. The new buffer nets have no entry in
the SPEF, and ``shift_hold_report.tcl`` makes no estimate when it is given
a SPEF, so they are timed without wire. The round's own session read its
SPEF in step 2, before the change, so it printed no warning. The
extraction of each round follows the reroute of the round before, so the
rounds hand each other matching parasitics, and only step 4 reads a stale
file.

2. Evidence
===========

The lines below are from ``5_3_fillcell.log``, round 1, with the build
folder cut from the SPEF paths.

.. code-block:: text

   Before ECO round 1 on the detailed routes
   Local clock buffers added: 85
   [WARNING STA-1651] .../eco_round_1_slow.spef line 179168, scan_lockup_7_0 not connected to net clknet_3_6_0__41976_.
   [WARNING STA-1651] .../eco_round_1_slow.spef line 179227, scan_lockup_7_0 not connected to net clknet_3_6_0__41976_.
   worst slack min -0.34
   [WARNING STA-1651] .../eco_round_1_fast.spef line 1454851, u_core.u_hist.u_mem3.u_ram not connected to net clknet_leaf_46_clk_core.
   worst slack min -0.24
   Shift hold endpoints given delay cells: 243 of 250

Round 2 in ``6_1_fill.log`` shows the same sequence on a smaller scale.

.. code-block:: text

   Local clock buffers added: 5
   [WARNING STA-1651] .../eco_round_2_slow.spef line 852330, u_core.u_assoc.gen_slot\[18\].u_slot.pri\[9\]_reg not connected to net clknet_3_0_1__41966_.
   worst slack min 0.06
   worst slack min 0.03
   Shift hold endpoints given delay cells: 14 of 14

Every STA-1651 line of both logs lies between the line of the added
buffers and the line of the shift hold result. The counts are given below.
Each moved pin is named twice in its old net, once in the capacitances and
once in the resistors, so the warnings are twice the pins.

=======  ===========  =========  ===========  ===========  ===========
Round    Buffers      Pins       STA-1651     STA-1651     Pins named
         added        moved      slow         fast         each corner
=======  ===========  =========  ===========  ===========  ===========
1        85           121        242          242          121
2        5            6          12           12           6
=======  ===========  =========  ===========  ===========  ===========

The 121 pins of round 1 are 90 flip-flops of the association slots
(``u_core.u_assoc.gen_slot[*].u_slot``), 26 other flip-flops, the lockup
latch ``scan_lockup_7_0`` and the clock pins of four SRAMs
(``u_hist.u_mem3``, ``u_hist.u_mem4``, ``u_trk.u_desc_mem`` and
``u_trk.u_rec_mem``). The six pins of round 2 are slot flip-flops.

3. Effect
=========

Only the shift hold timing read the stale parasitics, and only the shift
hold delay cells were chosen from it. In round 1 it found 250 endpoints
short of the 0.05 ns margin, with a worst hold of -0.34 ns at the slow and
-0.24 ns at the fast corner. 243 endpoints got delay cells and seven were
left because the cells would break setup. Of the 220 flip-flops at those
endpoints, 28 have their own clock pin among the moved ones, so their
capture clock was timed on the stale networks. In round 2 the 14
endpoints were given cells, none of them with a moved clock pin, and
three of them are counted in the 14 with no cell inserted.

The setup and hold repairs ran in the round's session on the SPEF of step
2. Whether that session timed the moved pins on the SPEF or on placement
estimates after the buffers were inserted is not shown by the logs.

The final sign-off is not affected. Its database is byte for byte the
flow's ``6_final.odb``, and it extracts its own parasitics from it. None of
its 15 timing sessions printed STA-1651, its parasitics check found none of
the 50,201 loaded nets without parasitics at any corner, and its slow SPEF
holds a network for each of the 90 local clock nets of the two rounds,
with ``scan_lockup_7_0/GATE_N`` on ``clkslew_eco1_1_net23219``. Shift hold
passes there at every corner.

=================  ===============================
Corner             Shift hold at sign-off
=================  ===============================
slow_1p08V_125C    +0.075 ns
typ_1p20V_25C      +0.064 ns
fast_1p32V_m40C    +0.046 ns
=================  ===============================

4. Fix
======

For the next layout change, each round should extract after its last
netlist change and before any timing that reads the result. The clock
slew repair and the reroute of its nets should come ahead of the round's
extraction, or the database should be written and extracted again after
them and before ``shift_hold.tcl``.

Every session that reads a SPEF should stop on a name that does not
resolve, that is on an STA-1651 warning or on a partially annotated
driver in ``report_parasitic_annotation``. A check of that kind was tried
on the final database of this build with the slow SPEF of round 2, which
predates round 2's changes, and with sign-off's slow SPEF.

=========================  ================  ===============
Reading                    Round 2 SPEF      Sign-off SPEF
=========================  ================  ===============
STA-1651 warnings          66                0
Partially annotated        45                0
Unannotated drivers        333               308
=========================  ================  ===============

The 308 drivers without parasitics on the fresh SPEF are 30 ports, 21 pad
pins and 257 clock tree load cells, none of which drives a wire. The stop
should therefore use the warnings and the partial count rather than the
unannotated count.

Both rounds write their shift hold reports as
``shift_hold_route_slow.txt`` and ``shift_hold_route_fast.txt``, so round
2 overwrote those of round 1. Naming them by round would keep the
evidence.

5. Shift hold delay on a functional path
========================================

A second weakness of the same step is kept with this layout. The shift
hold repair puts its delay cells on the D pin of the endpoint, which is
the functional path as well as the scan path, since the scan flip-flops
take the scan input on SCD. On the worst func path of release 1.1,
``u_core.u_assoc.claim_pri_new[1]_reg/D`` read 0.047 ns of shift hold at
the fast corner on the global routes against the 0.05 ns margin and was
given one ``sg13g2_dlygate4sd3_1``, 0.633 ns at the slow corner, for 3 ps
of hold (run record *Estimates of changed nets and slow gates in the ECO*,
section 3).
The func path still meets setup by +0.057 ns, so the cell is left in this
layout.

For the next layout change, shift hold should be repaired on the scan-in
branch, at the SCD pin or on the chain wire from the previous flip-flop,
where a delay costs no functional setup. Only where the miss is on a path
that shift and func mode share should the D pin take the cell.

6. Not checked
==============

The size of the error in the stale shift hold timing was not measured.
``shift_hold.tcl`` deletes its database copy, and round 1's reports were
overwritten, so the slacks cannot be timed again with fresh parasitics
without a new run. The launch side of the shift hold paths was not traced,
so the 28 flip-flops are a lower count of the endpoints that the stale
networks touched. The round's own session after the buffer insertion was
not examined.
