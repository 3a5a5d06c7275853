.. ===========================================================================
.. eco_estimates.rst  Estimates of changed nets and slow gates in the ECO
.. ===========================================================================

============================================================
Estimates of changed nets and slow gates in the ECO
============================================================

The second clean-checkout build (run record *make signoff from a clean
checkout, flow variant chip*, section 4) ended 0.121 ns short of setup at
the slow corner, although the last ECO round's repair had reported
+0.053 ns on its own estimate. This record holds the reading of that
build's final and routed databases, the two changes of commits 8d21c25 and
e5f7705 that answer it, and their scratch trials.

1. Findings
===========

1.1 One net behind most of the misses
-------------------------------------

A scratch timing of the final database (extraction with the kit's rules,
capacitance 1.12 times up, the func constraints at the slow corner) gave
the same figures as sign-off, -0.121 ns and -1.18 ns of TNS over 22
endpoints. 18 of the 22 worst paths, every one from
``gen_slot[0].u_slot.end_low[0]_reg``, run through one net, ``_10991_``,
from an ``sg13g2_a221oi_1`` at (1,159.7, 1,360.8) um to pin C of an
``sg13g2_or4_2`` at (908.6, 1,379.7) um, whose output returns to
(1,161.6, 1,353.2) um. The or4 gathers the claim signals of four slots,
and the placer put it between them.

.. code-block:: text

     Fanout  Cap    Slew   Delay  Time
     1       0.065  1.326  1.128  6.126 ^ _51808_/Y (sg13g2_a221oi_1)
     1       0.071  0.248  0.731  6.858 ^ _51863_/X (sg13g2_or4_2)

The a221oi has no larger size in the kit (its footprint holds only
``_1``), and the repair buffers nets of several loads only, so neither
round of the ECO changed that stage. The other four misses were within
0.007 ns.

1.2 The estimate of a changed net is low
----------------------------------------

The ECO times unchanged nets on their extracted routes and the nets that
it changes on placement estimates. On the routed database that the last
round read, each signal net's wire capacitance at the slow corner was
taken from the estimate and from the scratch extraction of section 1.1:

=====================  ======  ============  =======  ==============
Estimate               Nets    Sum ratio     Median   90th centile
=====================  ======  ============  =======  ==============
under 5 fF             26,700  1.065         1.031    1.552
5 to 10 fF             4,004   1.057         1.048    1.333
10 to 20 fF            3,774   1.059         1.052    1.289
20 to 40 fF            2,988   1.115         1.092    1.292
40 fF and more         4,269   1.248         1.181    1.481
all                    41,735  1.188         n/a      n/a
=====================  ======  ============  =======  ==============

``_10991_`` was estimated at 52.7 fF and extracted at 72.6 fF. The long
nets, which set the slow stages, are the ones estimated lowest, so the
repair met its 0.05 ns margin on nets that the new routes then made slower.

2. Changes
==========

Both are in the ECO rounds (``flow/repair_routed.tcl``):

- ``flow/wire_scale.tcl`` takes every signal net's estimated wire
  capacitance before the extracted parasitics are read, and the annotated
  one after, and scales the slow corner's signal wire capacitance of the
  estimate by the ratio of the two sums (never below 1). The fast corner
  keeps the platform's value, so that the hold repair does not count on
  capacitance that a new route may not have.
- ``flow/weak_drivers.tcl`` reads the worst path to each endpoint still
  short of the setup margin after the repair, and puts an
  ``sg13g2_buf_4`` beside each gate whose stage takes 0.5 ns or more; the
  setup repair then runs again and sizes the new buffers. The launch,
  buffers and inverters (which the repair sizes), delay cells, pads,
  macros, nets to a port and nets that must not be touched are left out.

3. Scratch trials
=================

Each ran in a session of its own on ``5_route.odb`` of the second clean
build, with the last round's extracted parasitics read back and the
repair design step of the round ahead of the setup repair (scratch
scripts outside the repository). The worst slack is the repair's own
estimate on the flow's constraints.

=======================================  ========  =======  ========  ========
Trial                                    Resized   Buffers  Swaps     WNS ns
=======================================  ========  =======  ========  ========
Setup repair as built (no scaling)       13        3        5         +0.053
Setup repair, estimate scaled by 1.176   30        28       13        -0.071
Then 5 weak drivers buffered, repair     n/a       n/a      n/a       +0.050
=======================================  ========  =======  ========  ========

The first row repeats the build's own round exactly. The five gates of
the third row were the a221oi of finding 1.1 (1.115 ns), the or4_2 after
it (0.703 ns), an nand4_1 (0.612 ns), a nor4_1 (0.529 ns) and another
a221oi_1 (0.547 ns). ``flow/repair_routed.tcl`` itself, run on the same
database up to its global route (a stub stopped the session there), gave
the scale of 1.176 over 47,259 nets (on the round's own extraction, and
counting nets that the table leaves out), the same five buffers, 77 cells added
or resized and +0.05 ns. On paths within 3 ns of the margin, the weak-driver
reader found 215 nets before the repair, none of them a pad's. None of
these trials routed the changes; the clean build of section 4 does.

The shift hold delay cells of the flow are a second, smaller loss on the
same path: ``claim_pri_new[1]_reg/D`` read 0.047 ns of shift hold at the
fast corner on the global routes against the 0.05 ns margin, and was
given one ``sg13g2_dlygate4sd3_1``, 0.633 ns at the slow corner, for 3 ps.
The cell is left as it is, since a smaller delay cell changes the clock
tree stage and everything after it.

4. Clean build
==============

Commit 237106e was cloned into an empty folder with ``build/`` a link to
an empty cache folder, and ``make signoff SIGNOFF_CORES=12
SIGNOFF_CAPTURE_JOBS=8`` was started at 17:41:52 UTC. Commits 8d21c25
and e5f7705 were pulled into the checkout during the global route, before
any stage that reads their files began, so the flow that ran is that of
e5f7705. Its detailed routes are the same file as those of the two
earlier clean builds (sha1 ``71616989565b5c707549...``). The ECO rounds
gave the figures below, from the stage logs; setup is the flow's own, on
its constraints at the slow corner.

==============================  =====================  ===========================
Point                           Setup                  Other
==============================  =====================  ===========================
Detailed route, extracted       -2.55 ns, TNS -137.03  0 markers
ECO round 1, scale              n/a                    1.206 over 46,949 nets
ECO round 1, first repair       -0.065 ns (estimate)   70 resized, 29 buffers,
                                                       18 swaps
ECO round 1, weak drivers       no violation left      2 buffers (the a221oi_1
                                                       of finding 1.1 and its
                                                       or4_2); 98 strung cells
                                                       removed; 598 cells, 1,252
                                                       nets rerouted, 0 markers
ECO round 2, extracted before   -0.35 ns, TNS -2.86    scale 1.176 over 47,281
                                                       nets
ECO round 2, repair             +0.066 ns (estimate)   4 resized, 2 buffers, no
                                                       weak driver; 29 cells, 56
                                                       nets; antenna 25, 2, then
                                                       0 nets; 0 markers
==============================  =====================  ===========================

The scratch timing of section 1.1 gave +0.01 ns (TNS 0) on the database
between the rounds and +0.06 ns (TNS 0) on the final database, in func at
the slow corner. The second clean build had read -0.29 ns and -0.12 ns at
the same two points. The flow ran from the clone to the filled GDS in
2 h 11 min. Sign-off of this build is recorded in the run record *make
signoff from a clean checkout, flow variant chip*, section 5.
