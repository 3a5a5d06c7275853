.. ===========================================================================
.. slots.rst  Choice of the slot count
.. ===========================================================================

=========================
Choice of the slot count
=========================

``N_SLOTS`` is set, within the accepted 24 to 40, to bring the synthesized
logic cells (buffers and ties aside, macros and pads excluded) nearest the
31,000 of the requirements. The counts below come from ``make synth``, whose
report ``synth_cells.txt`` counts cells as sign-off's ``logic_cells`` does.

==========  =======  ===========  ======  ===========  =========================
Commit      Slots    Logic cells  Flops   Clock gates  Association
==========  =======  ===========  ======  ===========  =========================
95302ba     32       28,862       5,306   181          shared claim path
8a862eb     32       46,520       5,628   213          update in each slot
6aedf0e     24       37,561       4,962   189          update in each slot
==========  =======  ===========  ======  ===========  =========================

The first synthesis would have set 37 slots, at 471 cells a slot. That
association array missed the period by 1.12 ns (``claim_path.rst``), and the
update in each slot that closed it costs 1,143 cells a slot. At that cost
even the smallest accepted count, 24 slots, gives 37,561 cells, 21% above
the estimate, so 24 is the count nearest the estimate. It holds 24
interferers at once. The cell ceiling of the limits (62,000) and the size
check's 1.5 times it are far away.

The placement of commit 6aedf0e (``make place``) gave the figures below.

.. code-block:: text

   mode       corner     wns_ns       tns_ns    hold_ns
   func       slow        0.048        0.000     -0.700
   mbist      slow        0.048        0.000     -0.700
   PASS utilization 51.33% (cells 670350 um2, macros 685306 um2, core 1648.32 x 1648.08 um less keep-out 274.72 um), target 53 +- 1%, below target with the core at the macro rows' least side of 1646.08 um

The worst path starts at a slot's registered window start
(``u_core.u_assoc.gen_slot[0].u_slot.start_low``) and runs through the
first stage's lowest-match pick. Fewer slots shortened the pick by a little.
