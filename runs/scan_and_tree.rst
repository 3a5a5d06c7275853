.. ===========================================================================
.. scan_and_tree.rst  Scan stitching and the first clock tree
.. ===========================================================================

=======================================
Scan stitching and the first clock tree
=======================================

The stitcher and the clock tree stage were first run as their own flow
variant (``FLOW_VARIANT=scan``) on the RTL of commit 6aedf0e with the outline
of that time (core 1,648.32 um, set by the macro rows), from synthesis
through ``4_cts``.

Chains
======

The stitcher gave seven chains of 620 flip-flops and one of 621, with eleven
lockup latches (``sg13g2_dllrq_1``, gate on the launching flop's clock). The
TAP's falling-edge flop heads chain 7 right after its scan input, and every
other chain starts on the ``smp_clk`` register nearest its scan input. A
first clock tree run showed shift-mode hold misses of up to 2.17 ns where
scan inputs fed ``clk`` registers directly, which is why the chain heads
moved to the ``smp_clk`` registers beside the west pads. The shift
simulation passes on the placed and the clocked netlists, 877 cycles with
257 bits compared per chain.

Clock tree
==========

The tree is built with clusters of at most 8 sinks for the kit's fanout
limit, the SDC is read again after it with ``clock_tree_built`` set, and
timing is repaired at both corners. Each corner was reported in a session of
its own. The figures are given below.

=====  ======  ==========  ==========  =========  =========
Mode   Corner  Setup WNS   Setup TNS   Hold WNS   Hold TNS
=====  ======  ==========  ==========  =========  =========
func   slow    +0.053      0           -0.888     -11.53
func   fast    +4.003      0           -0.672     -9.95
mbist  slow    +0.053      0           -0.888     -11.53
mbist  fast    +4.003      0           -0.672     -9.95
=====  ======  ==========  ==========  =========  =========

Every hold miss is a video output (``vout_data``, ``vout_sos``,
``vout_valid``) timed against the forwarded ``vout_clk``. These ports were
kept out of the hold repair, because with both corners loaded it saw
-4.9 ns there and padded the outputs to no purpose. Hold repair added 805
buffers elsewhere. The cell area grew from 671,548 um2 at placement to
779,219 um2 with the tree, so utilization read 55.45% on that outline. The
floorplan now sizes the core for this growth (commit 9816b63).

Open
====

- Hold at the video outputs against ``vout_clk``: the forwarded clock and
  the data leave through equal output pads, and the balance of the two paths
  is not yet constrained.
- The shift SDC reports 24 to 30 hold misses on functional data pins between
  clock domains. No scan data pin misses hold. In shift the scan enable
  selects the scan input, but the shift SDC does not yet say so.

Present outline
===============

``make cts`` on commit 5ec34fc, with the core sized for the tree
(1,685.76 um), gave the figures below. Utilization with the tree is 53.02%.

=====  ======  ==========  ==========  =========  =========
Mode   Corner  Setup WNS   Setup TNS   Hold WNS   Hold TNS
=====  ======  ==========  ==========  =========  =========
func   slow    +0.130      0           -1.069     -13.58
func   fast    +4.006      0           -0.748     -10.76
mbist  slow    +0.130      0           -1.069     -13.58
mbist  fast    +4.006      0           -0.748     -10.76
=====  ======  ==========  ==========  =========  =========

The hold misses are again the video outputs only. The forwarded clock leaves
the ``smp_clk`` tree at a leaf buffer and passes the same output pad type as
the data, but the pad's rising edge into 10 pF is about 1.1 ns slower than
its falling edge, so a falling data bit reaches the pin before the rising
clock edge that should still see the old value:

.. code-block:: text

   u_core.func_vout_data[10]_reg/CLK   1.934  (smp_clk tree)
   u_pad_vout_data_10/pad (fall)       6.331  data arrival
   vout_clk network delay (rise)       7.454
   slack (VIOLATED)                   -1.069

The setup side of these ports has about 11 ns to spare, so delay cells on
the 18 video outputs, sized for both corners one at a time, are the planned
fix.
