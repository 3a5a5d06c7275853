.. ===========================================================================
.. claim_path.rst  Association claim path at placement
.. ===========================================================================

=====================================
Association claim path at placement
=====================================

The first placement of the full RTL (commit 95302ba, ``N_SLOTS`` 32, flow
``make place``, slow corner, scan flip-flops, 5% OCV, 0.26 ns setup
uncertainty, ideal clocks) missed the period in the association array alone.
Every failing endpoint was a slot's ``centre`` or ``pri`` register.

.. code-block:: text

   mode       corner     wns_ns       tns_ns    hold_ns
   func       slow       -1.119     -277.706     -0.705
   Startpoint: u_core.u_assoc.update_select[12]_reg
   Endpoint:   u_core.u_assoc.gen_slot[12].u_slot.centre[7]_reg

The path ran from the registered one-hot slot select through a 32-way select
of the chosen slot's PRI, a carry-save row and a 28-bit adder, and then
through a write bus to all 32 slots and each slot's enable multiplexer.
Timing repair had also strung about 30 ``rebuffer`` cells along one branch,
which cost 3.5 ns on that path. The flow now removes such chains after
repair, which brought the same RTL to -0.45 ns.

The fix moved the update into the slots. In the first stage each slot
keeps its own error ``t - c`` next to its window compare, and in the second
stage it forms ``t + pri + 4 * err`` in carry-save form with one adder. A
close uses the same adder, so no select and no broadcast stand in the path,
and several windows can close in one cycle. The behaviour of section 3.3 of
the specification is kept, apart from closes no longer queuing one per
cycle. A random differential bench of the old against the new array
(about 54,500 claims and 157,000 slot-state compares) found no difference,
and the chip bench passed.

The figures before and after, from the same flow, are given below.

==============================  ================  ================
Figure                          commit 95302ba    commit 8a862eb
==============================  ================  ================
func WNS, slow, placed          -1.119 ns         +0.024 ns
func TNS, slow, placed          -277.7 ns         0
mbist WNS, slow, placed         -1.119 ns         +0.024 ns
logic cells (``N_SLOTS`` 32)    28,862            46,520
logic cells per slot            471               1,143
flip-flops                      5,306             5,628
==============================  ================  ================

The cost is 672 cells a slot, mostly the carry-save row and adder. The
worst path is now the first stage's lowest-slot select of the chosen slot's
PRI and error (``end_low`` to ``claimed_pri``), with 24 ps to spare before
the clock tree. This slack is thin, and the clock tree and routing are
expected to take it.
