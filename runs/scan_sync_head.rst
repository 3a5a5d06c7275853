.. ===========================================================================
.. scan_sync_head.rst  Synchronizer first stage at a chain's domain change
.. ===========================================================================

====================================================
Synchronizer first stage at a chain's domain change
====================================================

The first crossings run of sign-off on the globally routed netlist of commit
b20ae5a (``signoff run signoff/irb_chip.toml -D stage=5_1_grt --only
crossings``) failed one item once every crossing had an entry:

.. code-block:: text

   FAIL  crossings    20 of 21 items passed, 28 s
     fail reset/rst_n: rst_n to u_core.u_rst.u_smp_sync.sync_q1_reg: stage 1 of 2
     (u_core.u_rst.u_smp_sync.sync_q1_reg) must feed one flip-flop of its own clock
     and nothing else, and feeds scan_lockup_0_0, u_core.u_rst.smp_release_reg

Cause
=====

Chain 0 started on the ``smp_clk`` register nearest its scan input, which
was the first stage of the ``smp_clk`` reset synchronizer. It was the only
``smp_clk`` register of its run, so its output drove the lockup latch into
the ``clk`` part of the chain. The latch is transparent in every low phase
of ``smp_clk``, so it is a second load on a flip-flop that may go
metastable. ``flow/scan_stitch.tcl`` kept first stages only off the end of
a chain, and the floorplan check tested only that case.

Fix
===

``flow/scan_stitch.tcl`` no longer picks a first stage as a chain head, and
a first stage that ends a domain's run ahead of a lockup latch, or ends the
chain, trades places with the nearest other rising-edge register of its
run, the head included. The first try protected the head and stopped on
chain 1, whose ``smp_clk`` run held only the head and a first stage. ``scripts/check_floorplan.py`` now fails on a first stage ahead of any
lockup latch. On the old database (``make floorplan-check
CHECK_ODB=3_3_place_gp.odb``, variant ``base``) it gives:

.. code-block:: text

   FAIL no chain or domain run ends on a synchronizer's first stage
        (0: u_core.u_rst.u_smp_sync.sync_q1_reg ahead of scan_lockup_0_0)
   check_floorplan: FAIL (1 of the checks above)

Since chain order is set after global placement, the layout was run again
from global placement as flow variant ``main``. Variant ``base`` went on
to detailed routing for a first look at the later stages.
