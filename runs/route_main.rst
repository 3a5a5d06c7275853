.. ===========================================================================
.. route_main.rst  Routing of the re-stitched layout
.. ===========================================================================

=================================
Routing of the re-stitched layout
=================================

Flow variant ``main`` is the layout after the chain fix of
``scan_sync_head.rst``, placed, clocked and routed again from global
placement on 8 threads for detailed routing. Variant ``base``, the older
stitching, was routed in parallel for a first look at the later stages.

1. Global route
===============

With Metal3 and Metal5 holding back 0.4 and 0.1, the new placement left
two gcells over the association array one track over after 30 congestion
iterations (commit 1d9e9d5):

.. code-block:: text

   Metal5          868574        252973           29.13%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

Both were horizontal, at x 1,260 um and y 1,173 and 1,252 um. Metal3 and
Metal5 now hold back 0.35 and 0.05 (commit 5bb53b5), which routed with no
overflow and 6,345,684 um of global wire. The repair on the global routes
then met setup with its 0.05 ns margin and left hold at +0.022 ns, both
corners loaded in one session.

2. Detailed route
=================

In variant ``base``, detailed routing kept 28 markers through two
stubborn-tile passes of about 10 minutes each, 16 of them between
double-spaced clock nets and their neighbours at Metal2 pin access. The
clock tree's non-default rule is now dropped before detailed routing
(``flow/route_clock_rules.tcl``, 522 nets), and the nets keep their global
routes. Variant ``main`` then routed clean:

=========================  ======================================
Pass                       Markers
=========================  ======================================
0 to 3                     33,052, 10,040, 9,160, 357
4 to 10                    8, 3, 3, 2, 2, 1, 0
after 59 antenna diodes    1,214 to 0 in 5 passes
after 4 more diodes        103 to 0 in 4 passes
=========================  ======================================

The first detailed route took 3,058 s, and the two antenna rounds added
about 20 minutes. ``check_antennas`` found nothing after the second round.

3. Timing on the extracted routes
=================================

The routed database was extracted with the platform's OpenRCX rules and
timed at the slow corner in the ``func`` mode (scratch session, one corner,
``read_spef``). Setup missed by 4.28 ns (TNS -643.5 ns over 502 endpoints),
against +0.05 ns on the global routes. The worst path runs from
``u_core.u_hist.half_stage2_reg`` to ``u_core.desc_valid_reg``, and one
``sg13g2_o21ai_1`` in it drives 0.378 pF with a 5.6 ns slew:

.. code-block:: text

   1    0.378    5.600    4.254    8.880 ^ _42553_/Y (sg13g2_o21ai_1)
                 5.621    0.294    9.174 ^ place14522/A (sg13g2_buf_2)

That net's two pins lie 136 by 151 um apart, but its wire is 1,888 um
long. Its guide in the written ``route.guide`` (before the repair on the
global routes) spanned 223 um in x; the guide stored in the database
after the repair spans 663 by 440 um in 61 boxes. Over all signal nets
longer than 20 um, the routed length is 1.07 times the half perimeter at
the median, 3.0 times at the 99th percentile and 8.4 times at worst.

The cause is taken to be the incremental global routes after each repair
and antenna round in ``flow/repair_global.tcl``: they reroute every
changed net around gcells that the first route had filled, and the repair
that follows is timed on the estimate it made before.

A full global route after the repairs was tried as flow variant ``fix``
(from the clocked database of ``main``). It overflowed:

.. code-block:: text

   Metal3          682122        248363           36.41%             1 /  0 /  1
   Metal5          931347        249152           26.75%             1 /  0 /  1
   Total          2510629        775963           30.91%             2 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

The repairs raise the demand from 721,628 to 775,963 tracks, mostly over
the association array, so the incremental routes had hidden a real
shortage there rather than made one. The change was taken back, so that
the committed flow builds the layout that was signed off here. Closing
setup needs less repair in that area (more core room over the array, or
fewer and shorter detours at placement), not another routing setting.

4. Repair on the routed database
================================

A repair stage on the routed database (extraction in its own session,
``repair_timing`` at both corners, delay cells at the scan shift hold
misses, rerouting of the changed nets) was tried on variant ``base``. It
stopped in its first setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_70269_/Y'
   and net '_27915_' at grid (1364400, 1479600): found route to 1 pins, expected 2

The repair reads global routes for the nets it changes, and a session
started from the routed database has none for most nets. The stage was
taken out of the flow. The final stage of variant ``main`` was built from
its detailed routes without a repair.
