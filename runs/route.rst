.. ===========================================================================
.. route.rst  Global and detailed routing
.. ===========================================================================

===========================
Global and detailed routing
===========================

Routing starts from the clocked database with the video-output delay chains
(``video_hold.rst``) and runs on 8 threads. Signals use Metal2 to Metal5.
The settings are given below.

===========================  ====================================================
Setting                      Value
===========================  ====================================================
Tracks, Metal1 to Metal5     0.48 um in x, 0.42 um in y, on the site grid
Layer adjustment             Metal2 0.65, Metal3 0.4, Metal4 0.15, Metal5 0.1
Repair at global route       slew, load, setup, then hold without video outputs
Antenna repair               ``sg13g2_antennanp``, ratio margin 30%, 5 rounds
Fill cells                   ``sg13g2_fill_8`` to ``sg13g2_fill_1``, no decap
===========================  ====================================================

1. Overflow over the association array
======================================

The first global route, with the layer adjustments of 0.65, 0.5, 0.15 and
0.15 on Metal2 to Metal5, ran its 30 congestion iterations twice (the second
time with the clock root's non-default rule dropped) and stopped after
27 minutes:

.. code-block:: text

   Metal5          818464        276962           33.84%             1 /  0 /  1
   Total          2227056        793324           35.62%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

From the fifteenth iteration on, all but one of the overflowing gcells
were horizontal, and most lay over the association array (x 800 to
1,250 um, y 500 to 1,150 um), where the 24 slots' match and update logic
is placed. At its 25th iteration the first round still had 60 gcells over
by one track. Metal3 and Metal5 are the only horizontal signal layers, and
Metal5 also carries the 1.6 um straps every 37.8 um.

Metal3 was lowered to 0.4 and Metal5 to 0.1. Global routing then converged
in 7 min 49 s with no overflow:

.. code-block:: text

   Metal2          256266         90877           35.46%             0 /  0 /  0
   Metal3          619699        211857           34.19%             0 /  0 /  0
   Metal4          640894        193073           30.13%             0 /  0 /  0
   Metal5          868574        233020           26.83%             0 /  0 /  0
   Total          2385433        728827           30.55%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6423069 um

2. Timing on the global routes
==============================

That run had no repair at global route. Read one corner a session with the
global routes' parasitics, the func mode gave the figures below, so the
detailed route that had started was stopped.

=======  ==========  ==========  =========
Corner   Setup WNS   Setup TNS   Hold WNS
=======  ==========  ==========  =========
slow     -6.004      -391.1      -0.233
fast     +1.900      0           -0.395
=======  ==========  ==========  =========

The setup miss comes from one net. ``_42412_`` (``sg13g2_o21ai_1``) drives
a buffer 586 um away, and the detour of its global route gives it 0.42 pF:

.. code-block:: text

   1    0.423    6.329    4.330    9.482 ^ _42412_/Y (sg13g2_o21ai_1)
   2    0.277    0.898    1.621   12.046 ^ place14524/X (sg13g2_buf_2)

The hold misses are between registers of the association array, where the
routed clock nets change the skew. A scratch session at the slow corner
alone showed that ``repair_design`` took the setup slack from -6.00 to
-1.93 ns in 30 s and ``repair_timing -setup`` to -0.37 ns in a further
59 s. The repair was therefore moved into the global route hook
(``flow/repair_global.tcl``), with hold repaired as after the clock tree,
the video outputs excluded.

3. Repaired run
===============

With the repair in the hook, global routing again ended without overflow
(7 min 15 s), and the whole stage took 24 min 18 s. The hook's steps are
given below.

============================  ============================================
Step                          Result
============================  ============================================
``repair_design``             21 resized, 88 buffers, 40 s
``repair_timing -setup``      -1.775 to -0.214 ns (2 endpoints), 101 s
``repair_timing -hold``       126 hold buffers, +0.050 ns, 519 s
``repair_antennas``           263 violations, 134 jumpers, 292 diodes, 0 left
============================  ============================================

The repair works with both corners loaded and the flow SDC. Read one corner
a session with the global routes' parasitics, it left the figures below
(func and mbist are equal). Cell area is 786,717 um2 without the antenna
diodes (1,589 um2).

=======  ==========  ==========  =========  =========  ==========
Corner   Setup WNS   Setup TNS   Hold WNS   Hold TNS   Video hold
=======  ==========  ==========  =========  =========  ==========
slow     -0.318      -1.26       +0.094     0          +1.478
fast     +4.031      0           -0.157     -0.673     +0.368
=======  ==========  ==========  =========  =========  ==========

The slow-corner setup misses end at ``u_core.desc_valid_reg``, the claim
errors of slot 21 and an input of ``u_hist.u_mem4``. The fast-corner hold
misses are at the inputs of ``u_trk.u_rec_mem`` and at
``u_hist.memory_dout[43]_reg``, which the repair with both corners loaded
saw as met.

Detailed routing of this database was started on 8 threads and stopped
unfinished when the time set for the run was over. The router's own counts
after each pass are given below.

=========  ==========  ==========
Pass       Violations  Time
=========  ==========  ==========
0          33,802      14 min 29 s
1          10,329      12 min 28 s
2          9,144       11 min 3 s
3          451         6 min 21 s
4          159         2 min 5 s
5          83          1 min 25 s
6          28          17 s
7          28          8 s
=========  ==========  ==========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10329.
   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
   Metal Spacing     2737    108    638      0    119
   Recheck              6      0      0      0      0
   Short             3123    572   1525      2   1499

The first pass laid 5,198,365 um of wire. Most of the violations were
spacing and shorts on Metal2. The second pass removed only 1,185 of them,
but the third and fourth passes brought the count to 159 (Metal2 101
spacing and 55 shorts, Metal3 1, Metal4 2) on 5,195,705 um of wire.
Passes 5 to 7 left 28, and the run was stopped 3 min into the eighth pass
(stubborn tiles), 56 min after the stage began. The report of the
fifth pass (``5_route_drc.rpt-5.rpt``, 83 markers, 51 spacing and 29
shorts) places most markers over the association array (x 800 to 1,000 um,
y 900 to 1,200 um) and at x 1,300 to 1,500 um.

Open
====

- Detailed routing is to be run to its end (``make route`` starts again
  from the kept ``5_1_grt.odb``), then ``make final`` and ``make
  chip-gds``. Neither has run, so there is no 6_final.odb, no GDS and no
  routing, antenna or DRC count from sign-off.
- The setup misses at the slow corner (-0.318 ns) and the fast-corner hold
  misses at ``u_trk.u_rec_mem`` (-0.157 ns) are to be read again on the
  extracted layout and repaired there, one corner a session.
- ``make chip-gds`` uses the kit's seal ring and its metal fill, without
  Activ and GatPoly fill, so the Activ and Metal1 density rules are
  expected to fail until a fill of those layers is added.
