.. ===========================================================================
.. video_hold.rst  Hold delay at the video outputs
.. ===========================================================================

===============================
Hold delay at the video outputs
===============================

The clock tree run of commit 5ec34fc met hold everywhere except at the 18
video outputs (``vout_data[15:0]``, ``vout_sos``, ``vout_valid``), timed
against the forwarded ``vout_clk``. The output pad's rising edge into
10 pF is about 1.1 ns slower than its falling edge, so a falling data bit
leaves its pad before the rising clock edge that should still see the old
value (``scan_and_tree.rst``). The setup side of these ports had over 9 ns
to spare at the slow corner.

Cause
=====

These ports are kept out of the flow's hold repair, which loads both
corners in one session and so gives the generated ``vout_clk`` a latency
that mixes them (about -4.9 ns of hold there). Their hold can only be read
with one corner loaded, as the clocked timing reports do.

Fix
===

``flow/balance_outputs.tcl``, sourced by the clock tree hook after hold
repair and ahead of legalization, puts a chain of delay cells between each
output's test-mode mux and its pad's ``c2p`` pin. The chain is placed at
the core edge nearest the pad, so that the last cell drives a short net
into the pad. Cells are named ``vout_data_10_delay1`` to ``_delay4`` (mux
side first). The count was chosen in scratch sessions on the clocked
database, one corner each, with the mux output and ``vout_data[10]`` as the
worst case.

=======================  =========  =========  =========
Chain                    Slow       Typical    Fast
=======================  =========  =========  =========
none                     -1.069     -0.934     -0.748
1 x dlygate4sd3_1        -0.447     n/a        -0.488
2 x dlygate4sd3_1        +0.126     n/a        -0.248
3 x dlygate4sd3_1        +0.702     n/a        -0.006
2 x dlygate4sd2_1        -0.444     n/a        -0.487
3 x dlygate4sd2_1        -0.144     n/a        -0.360
4 x dlygate4sd3_1        +1.278     +0.531     +0.235
=======================  =========  =========  =========

Slack is the worst video output hold in ns, in the func mode. One
``sg13g2_dlygate4sd3_1`` adds about 0.6 ns at the slow corner and 0.24 ns
at the fast one, so the fast corner sets the count. Four cells leave
0.235 ns there. The typical column was read with the kit's typical
Liberty and the SRAMs' typical views, which the flow does not load.

Result
======

``make cts`` on commit 4c89342 with the chains gave the reports below
(``clocked_*.rpt``, one session a mode and corner). Setup and the hold of every other endpoint are
unchanged, and the 72 delay cells add 1,176 um2 of cell area.

=====  ======  =========  =========  =========  ==========  ==========
Mode   Corner  Setup WNS  Hold WNS   Hold TNS   Video hold  Video setup
=====  ======  =========  =========  =========  ==========  ==========
func   slow    +0.130     +0.102     0          +1.278      +7.187
func   fast    +4.006     +0.047     0          +0.235      +9.548
mbist  slow    +0.130     +0.102     0          +1.278      +7.187
mbist  fast    +4.006     +0.047     0          +0.235      +9.548
=====  ======  =========  =========  =========  ==========  ==========

Before the chains the same reports read a hold WNS of -1.069 ns (TNS
-13.58) at the slow corner and -0.748 ns (TNS -10.76) at the fast one, all
of it at the video outputs, and a video setup slack of 9.198 and
10.490 ns. The worst video output at the fast corner now reads:

.. code-block:: text

   u_core.func_vout_data[10]_reg/CLK                0.974  (smp_clk tree)
   _46664_/Y (sg13g2_nor2b_1)                  v    1.189
   vout_data_10_delay4/X (sg13g2_dlygate4sd3_1) v   2.244
   u_pad_vout_data_10/pad (sg13g2_IOPadOut30mA) v   3.638  data arrival
   vout_clk network delay (rise)                    3.391
   slack (MET)                                      0.235

The shift, capture and jtag modes were also reported on this database in
scratch sessions. Capture and jtag meet setup and hold at both corners. Shift
still shows its known hold misses between clock domains (-0.571 ns slow,
-0.372 ns fast, none at a video output). Utilization with the chains is
53.07%.

Open
====

- The margins rest on placement parasitics. On the global routes they
  read +1.478 ns (slow) and +0.368 ns (fast), see ``route.rst``. They are
  to be read again on the extracted layout.
