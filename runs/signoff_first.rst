.. ===========================================================================
.. signoff_first.rst  First whole sign-off run of the routed chip
.. ===========================================================================

=========================================
First whole sign-off run of the routed chip
=========================================

``signoff run signoff/irb_chip.toml -j 10`` was run on commit 087a95e,
on the final database and the sealed and filled GDS of flow variant
``main`` (``runs/route_main.rst``). The concurrent MBIST load was run
separately by ``make power-mbist``. Timing is read by sign-off one corner
a session, with its own extraction (maximum RC at the slow corner, minimum
at the fast one).

Results by check
================

The checks and their results are listed below.

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
lock, design, size, structure, bench        pass
coverage, mutants, gatesim, equiv, rtl      pass
crossings                                   pass, every entry of the crossings file
placement, macros, grid, routing, antenna   pass
corners, parasitics                         pass
sdc, constrained, exceptions                pass
power, ir                                   pass
lvs                                         pass; macros and pad cells as black boxes
drc                                         fail, density only (see below)
slack                                       fail, see below
electrical                                  fail, slew and capacitance on detoured nets, one clock buffer with fanout 16
clocks                                      fail, 709 ps clock slew at the typical corner at 40 pins
goals                                       pass, with the die within its frozen sides
==========================================  ==========================================

Worst slack by mode
===================

The worst setup slack at the slow corner and the worst hold slack at each
corner are given below in ns, for every mode.

========  ===========  ==========  ==========  ==========
Mode      Setup slow   Hold slow   Hold typ    Hold fast
========  ===========  ==========  ==========  ==========
func      -5.262       +0.018      -0.075      -0.151
mbist     -5.262       +0.018      -0.075      -0.151
jtag      -5.262       +0.018      -0.075      -0.151
shift     +1.696       -0.696      -0.489      -0.378
capture   +1.696       +0.018      -0.075      -0.151
========  ===========  ==========  ==========  ==========

Setup in func, mbist and jtag misses at 702 of 11,262 endpoints, 1,042 ns
in all. The worst path (``timing/func/slow_1p08V_125C/setup.rpt``) runs
through the detoured net of ``runs/route_main.rst``:

.. code-block:: text

   Startpoint: u_core.u_hist.half_stage2_reg
   Endpoint: u_core.desc_valid_reg
        3   78.9254    0.2289    0.5441    3.1287 v u_core.u_hist.half_stage2_reg/Q (sg13g2_sdfrbpq_2)
        4  597.8430    0.1451    0.2865    3.4153 v place18073/X (sg13g2_buf_8)
        7   41.5299    0.0856    1.0659    4.4811 v place18070/X (sg13g2_buf_16)
        1  423.3340    6.2626    4.7565    9.5837 ^ _42553_/Y (sg13g2_o21ai_1)
        2  431.5867    1.3259    2.0872   11.6709 ^ place14522/X (sg13g2_buf_2)
                                          -5.2624   slack (VIOLATED)

Hold at the typical and fast corners misses on scan paths into the slot
and spawn registers, whose hold buffers were sized on the global routes
(``timing/func/fast_1p32V_m40C/hold.rpt``):

.. code-block:: text

   Startpoint: u_core.mean[0]_reg
   Endpoint: u_core.spawn_width[3]_reg
        2   26.6690    0.0645    0.1634    1.2552 v u_core.mean[0]_reg/Q (sg13g2_sdfrbpq_1)
        1   16.0939    0.0545    0.2877    1.5429 v hold19838/X (sg13g2_dlygate4sd3_1)
                       0.0546    0.0015    1.5444 v u_core.spawn_width[3]_reg/SCD (sg13g2_sdfrbpq_1)
                                          -0.1514   slack (VIOLATED)

In shift, the three clocks run as one at 25 MHz, so functional paths
between domains get hold checks that the functional modes leave out.
The worst is ``u_core.mbist_mode_tck_reg`` to
``u_core.u_testctl.u_mode_sync.sync_q1_reg/D`` (tck launches 1.2 ns
before the clk tree's leaves), with the input FIFO's words into
``u_core.stage0_sample`` behind it. The flow repairs hold only with the
functional constraints, so these paths get no delay.

Clock tree fanout
=================

The electrical check finds one clock pin over the kit's fanout limit of 8:
``clkbuf_0__41837_`` (``sg13g2_buf_16``), the root buffer of the gated
clock behind ``_84367_``, drives all sixteen fourth-level buffers of its
tree directly, over 366 um of wire. The tree builder left out the levels
between, so its leaf clusters of 8 did not bound the root. The limit must
be given to the tree builder for every level, not only through the cluster
size.

The clock slew of 709 ps at the typical corner comes from detours on clock
nets. The worst pin, ``u_core.u_assoc.stage2_peak[0]_reg/CLK``, hangs on
the leaf net ``clknet_4_7_0__41833_`` (behind the gate ``_84363_``), which
has five loads and 2,982 um of wire, and the trunk net
``clknet_3_2_0_clk_core`` above that gate has six loads and 1,982 um.

Power and static drop
=====================

Both heavy workloads were run on the final netlist with extracted
parasitics, in the func mode for the video and the mbist mode for the
March.

=============================================  ===========  ===========  ===========
Workload                                       Power mW     VDD drop     VSS drop
=============================================  ===========  ===========  ===========
Dense-interference video (``test=workload``)   48.89        0.23%        0.22%    
Concurrent MBIST, first 140 us of the March    28.69        0.23%        0.21%    
=============================================  ===========  ===========  ===========

The drop is static, fed from the three VDD and three VSS core pads on each
of the north and south edges. The video is the heavier load, so it stays the sign-off workload. Its drop of 2.82 mV on VDD, scaled to 1.25 times its power, is 0.29% against the specification's 2%.

DRC
===

The main and extra rule decks ran on the sealed and filled GDS in 3,903 s.
Only density rules fail:

.. code-block:: text

   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h: 4 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
        ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 1200.00),
        (1200.00, 800.00), (1200.00, 1200.00) and 1 more
   fail rule/M3Fil.h: 2 of ... at (800.00, 1200.00), (1200.00, 1200.00)
   fail rule/M4Fil.h: 2 of ... at (1200.00, 1200.00), (1600.00, 1200.00)

The windows lie over the association array, where ``flow/chip_fill.py``
finds little room for its tiles between the routes. The 976 Pad.fR markers
where a bond pad meets its I/O cell are not counted by sign-off.

Not checked
===========

The antenna check does not see the inputs of ``sg13g2_IOPadOut30mA`` and
the bond pads, whose LEF has no gate area. LVS takes the SRAMs and the pad
cells as black boxes. The kit's extraction rules are nominal only, so the
corners' RC is the nominal capacitance times 1.12 and 0.88.
