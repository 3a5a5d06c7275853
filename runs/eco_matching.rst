.. ===========================================================================
.. eco_matching.rst  ECO rounds on matching parasitics
.. ===========================================================================

================================
ECO rounds on matching parasitics
================================

The run record *Stale parasitics in the ECO rounds* found that each ECO
round timed scan shift hold on a SPEF extracted before the round's clock
slew repair moved register clock pins, and that the shift hold repair put
its delay cells on functional D pins. This record gives the flow changes
of commit 3c6eea9 and what they were seen to do.

1. Order of a round
===================

Each round of ``flow/repair_routed.tcl`` now runs the steps below.

=====  ===============================================================  ================================
Step   Action                                                           Parasitics read
=====  ===============================================================  ================================
1      ``extract_routed.tcl`` extracts the round's database in a         writes ``eco_round_N.spef`` and
       session of its own                                               its slow and fast copies
2      ``spef_check.tcl`` reads each copy onto that database in a       the round's database, unchanged
       session of its own, and the round stops on any STA-1651
       warning or partially annotated driver
3      The round's session reads both copies                            its database, unchanged
4      ``shift_hold.tcl`` writes a copy of the database, its report     the round's database, unchanged;
       sessions read the SPEF onto it and stop as in step 2, and the    checked again
       delay cells are inserted
5      Clock slew repair, slew and load, setup and hold repair          in-session estimates for the
                                                                        changed nets
6      Changed nets are rerouted                                        the next round extracts them
=====  ===============================================================  ================================

Every SPEF is therefore read onto the netlist that it was extracted from.
The clock slew buffers of a round reach the shift hold timing through the
next round's extraction, and those of the last round through sign-off's.
The shift hold reports are named by round (``shift_hold_eco1_slow.txt``,
``shift_hold_eco2_fast.txt`` and so on), with a list of the endpoints and
their cells in ``shift_hold_ecoN_cells.txt``.

Drivers without any parasitics do not stop a round, because ports, pad
pins and the clock tree's load cells drive no wire (308 of them on the
release 1.2 database with sign-off's own SPEF).

2. Stop on a stale SPEF
=======================

The stop was run on the release 1.2 build with the slow SPEF of its second
ECO round, first on the database that the round extracted and then on the
final database, which the round changed afterwards.

.. code-block:: text

   Parasitics eco_round_2_slow.spef on 5_route.odb: parasitics match the netlist
   [WARNING STA-1651] .../eco_round_2_slow.spef line 2269387,
     u_core.u_trk.spawn_record_word\[2\]_reg not connected to net net22331.
   ...
   Parasitics eco_round_2_slow.spef on 6_final.odb: 66 STA-1651 warnings and
     45 partially annotated drivers, the parasitics miss the netlist

The counts equal those of the earlier record. Each check session took
12 s.

3. Shift hold delay
===================

A miss at a scan flip-flop's SCD pin is on the scan-in branch, and its
delay cells go on that pin, where they cost no functional setup. A miss at
a functional input (D) lies on a path that func mode uses as well. Such a
pin gets cells only where its shift hold is below zero and its func setup
slack can take them, and the listing gives the reason. Where func mode
leaves the path's hold out (a crossing), the listing says so. A D pin below
the 0.05 ns margin but not below zero is left and listed.

``scripts/shift_hold_cells.py`` counts the cells of a database by stage and
by the pin at the end of each chain, and fails where the worst path of a
timing report carries one (``make shift-hold-cells`` on sign-off's slow
func report). On the release 1.2 layout it gave the counts below, and it
failed on the report path from ``u_core.u_vin.u_fifo.storage[256]_reg`` to
``u_core.stage0_sample[4]_reg``, which carries two of them.

========  =====  ========  ==========================
Stage     Cells  Area um2  Chain ends
========  =====  ========  ==========================
cts       53     865.5     30 D
grt       5      81.6      2 D, 3 SCD
route     255    4164.0    83 D, 169 SCD
all       313    5111.2    115 D, 172 SCD
========  =====  ========  ==========================
