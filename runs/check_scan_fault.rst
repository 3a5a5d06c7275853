.. ===========================================================================
.. check_scan_fault.rst  Scan checks against broken chains
.. ===========================================================================

=================================
Scan checks against broken chains
=================================

The eight chains of the placed layout hold 620 flip-flops each and 621 in the
chain through the TAP, with eleven lockup latches. Both scan checks passed on
the database of ``FLOW_VARIANT=scan`` and were then run once on broken copies
made under ``build/scandev/``, which are not kept.

1. Chain check
==============

An odb script outside the repository wrote four faults into a copy of
``3_3_place_gp.odb``: the lockup latch from ``smp_clk`` into ``clk`` in
chain 6 was bypassed, two flip-flops were moved from chain 0 into chain 1, a
synchronizer's first stage was moved to the end of chain 4, and the
falling-edge TAP flip-flop was swapped with the flip-flop after it.

.. code-block:: sh

   openroad -python -exit -no_init scripts/check_floorplan.py \
     --odb build/scandev/scan_gp_bad.odb --vars build/scandev/vars.sh

The command exited with status 1. The chain lines of its output follow.

.. code-block:: text

   PASS 8 chains traced from scan input to scan output
   PASS SCAN_CTRL (u_core.scan_quiet_reg) on no chain
   PASS every other scan flop on a chain
   FAIL chain lengths [618, 622, 620, 620, 620, 620, 620, 621] within 2 flops of each other
   PASS every chain flop clocked from a clock pad
   FAIL lockup latch on the launching clock at every domain change (2 missing: 6: u_core.u_vin.pad_word\[6\]_reg (smp_clk) to u_core.u_trk.base_arrival\[3\]_reg (clk); 7: the scan input (smp_clk) to u_core.u_tap.result_fail\[3\]_reg (tck))
   FAIL no chain ends on a synchronizer's first stage (4: u_core.u_vin.u_fifo.g_pointer_sync\[4\].u_rd_to_wr.sync_q1_reg)
   FAIL no falling-edge flop after a rising-edge one (7: tdo_core_reg)
   check_floorplan: FAIL (4 of the checks above)

2. Shift simulation
===================

One link of chain 3 was broken in a copy of ``3_place.odb``
(``scan_place.odb``): its second flip-flop was connected to the scan input,
so that the first dropped out of the chain. The netlist of the broken copy
was simulated against the chain lengths of the intact one.

.. code-block:: sh

   openroad -python -exit -no_init scripts/scan_shift_sim.py \
     --odb build/scandev/scan_place.odb \
     --out build/scandev/sim_link --netlist build/scandev/place_link.v

The command exited with status 1. The first mismatches and the verdict are
given below.

.. code-block:: text

   MISMATCH chain 3 cycle 621: vout_data 1, sent 0
   MISMATCH chain 3 cycle 623: vout_data 0, sent 1
   MISMATCH chain 3 cycle 626: vout_data 1, sent 0
   SCAN SHIFT FAIL: 127 bits wrong
   scan_shift_sim: FAIL shift through 8 chains of [620, 620, 620, 620, 620, 620, 620, 621] flops

3. Result
=========

Every planted fault was reported, and nothing else failed. The swap in
chain 7 also put a rising-edge ``tck`` flip-flop right after the scan input,
which is timed on ``smp_clk``, with no latch between them, and the latch
check reported that as its second miss. The table below compares the intact
and the broken databases.

========================================  ======  ======
Check                                     Intact  Broken
========================================  ======  ======
Chain lengths within two flip-flops       PASS    FAIL
Lockup latch at every domain change       PASS    FAIL
No chain ends on a first stage            PASS    FAIL
No falling edge after a rising edge       PASS    FAIL
Shift through all eight chains            PASS    FAIL
========================================  ======  ======

The shift compared 257 bits of every chain (256 of chain 7), and a chain
one flip-flop short gave half of its bits wrong, as a random pattern does.
Only one fault was written into the simulated netlist, so a second broken
chain was not tried there.
