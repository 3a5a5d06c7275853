.. ===========================================================================
.. sram_crossing.rst  TopMetal1 capacity over the SRAMs
.. ===========================================================================

=====================================
TopMetal1 capacity over the SRAMs
=====================================

1. Cause
========

The detailed route of flow variant ``cornerrc`` (commit 0d1d76c) ran all 64
iterations in 3 h 9 min and left 21 markers. The detailed routes of release
1.0 and of every ECO round before it had spent their stubborn-tile passes
at the same spot. The markers of ``cornerrc``'s last report
(``5_route_drc.rpt``) are all shorts, and lie over
``u_core.u_trk.u_rec_mem.u_ram`` itself (the 64 x 64 SRAM, 784.48 x
64.36 um, at x 396.8 to 1181.3 um, y 614.5 to 678.8 um), not beside it as
``corner_rc.rst`` has it:

.. code-block:: text

   violation type: Short
     srcs: net:u_core.u_assoc.gen_slot\[22\].u_slot.pri\[6\] net:VDD
     bbox = (818.7800, 625.9600) - (818.9800, 627.9600) on Layer Metal5
   violation type: Short
     srcs: net:u_core.u_assoc.gen_slot\[22\].u_slot.pri\[6\] net:VSS
     bbox = (818.7800, 633.4600) - (818.9800, 635.4600) on Layer Metal5

Each is a signal wire running up or down on Metal5, whose direction is
horizontal, across a 2 um stripe of the SRAMs' macro grid (Metal5, 15 um
pitch, VDD and VSS alternating every 7.5 um). Over an SRAM the macro's
obstructions close Metal1 to Metal3 and most of Metal4, so TopMetal1 is the
only vertical layer that crosses it. A reading of release 1.0's routed
database found 90 nets crossing the record memory from south to north, on
5,164 um of TopMetal1 and 270 um of wrong-way Metal5.

TopMetal1 has a track pitch of 2.28 um in the technology LEF, while a wire
needs its width and its spacing of 1.64 um each, 3.28 um. The global
router's gcell of 7.2 um therefore holds three TopMetal1 tracks but two
wires, and the global router counted three. In ``cornerrc``'s route guides,
five gcells across the middle of the record memory carry three TopMetal1
crossings, at x 640.8, 993.6, 1022.4, 1101.6 and 1152 um; the first two
bound the marker area. Where a third crossing had no room, the detailed
router took Metal5 across the stripes.

2. Attempts
===========

Each attempt changed ``flow/route_layers.tcl`` and ran ``cornerrc`` again
from global route, twelve threads, on the clock tree database of
``corner_rc.rst``. Figures are after the repairs and the full global route
of every net, slow corner, func, with the scaled capacitance.

=========================================  ==========  ===========  ========  =========
Global route                               Wire um     TopMetal1    WNS ns    TNS ns
=========================================  ==========  ===========  ========  =========
No adjustment (``corner_rc.rst``)          5,948,157   180,544      -0.98     -42.26
0.35 on TopMetal1                          6,406,696   75,985       -2.24     -317.94
0.35 over each SRAM (region)               stopped     14,188,444   n/a       n/a
0.33 on TopMetal1                          6,165,316   113,502      -1.12     -65.86
=========================================  ==========  ===========  ========  =========

The TopMetal1 column is the global router's derated resource count.

- 0.35 on the whole layer cut TopMetal1 by 58%, not 35%: the router rounds
  each gcell's capacity down, and three tracks times 0.65 leaves one. The
  long nets moved to the thinner layers, with 7% more wire and 1.26 ns
  lost. The run was stopped in its first detailed routing iteration.
- The same adjustment by region, over the ten SRAMs only, made the router
  report 14,188,444 TopMetal1 resources, a wrapped count, so the region
  adjustment cannot be used on this layer. The run was stopped before its
  repairs.
- 0.33 leaves two tracks a gcell, the wires that fit (37% of the layer's
  resources). The setup repair on the global routes ended at +0.193 ns
  against its margin of 0.2 ns (-0.087 ns without the adjustment), and the
  full global route after the repairs read -1.12 ns, 0.14 ns worse than
  without the adjustment. This is the setting kept.

3. Detailed route and ECO
=========================

Flow variant ``cornerrc`` at commit 110de4a (0.33 on TopMetal1), twelve
threads, ``make final``, on the clock tree database of ``corner_rc.rst``
(log lines quoted from the run's own log):

.. code-block:: text

   detailed route     2,160 s, 37 iterations, 0 markers   (3 h 9 min and 21 left before)
   antennas after it  90 -> 16 -> 5 -> 4 -> 2 -> 1 net over five rounds,
                      each round's detailed route back to 0 markers
   route stage        6,633 s in all, so the antenna rounds took 74 min

The antenna rounds' own router passes stalled longest at the same kind of
spot: TopMetal1 over the record memory (x 718 to 730 um, y 632 to 659 um)
and over the bitmap memory (x 1,480 to 1,512 um, y 1,715 to 1,743 um), and
Metal4 over the priority memory, where the macro's Metal4 supply pins sit
between its obstructions. The one antenna violation left goes to the ECO's
last round, whose antenna loop runs on every net.

The ECO's first round (``flow/repair_rounds.tcl``) extracted the routed
database in its own session and read, at the slow corner with the scaled
capacitance and propagated clocks:

.. code-block:: text

   worst slack max -1.88
   tns max -338.13

Release 1.0's routed database read -1.56 ns with nominal capacitance, and
-2.26 ns with the scaled capacitance (``corner_rc.rst``, variant ``eco3``).
The round then put 17 groups of register clock pins behind local buffers,
repaired 76 slew, 26 fanout and 127 capacitance violations with 103
buffers, gave 22 nets still over a limit a buffer halfway (among them
``u_core.u_hist.memory_dout[83]`` and the priority memory's
``macro_dout[10]``), and repaired setup on 310 endpoints and hold on 64.
1,028 cells were added or resized and 2,093 nets went back to the router.

The round's detailed route of those nets then ran all 64 iterations in
about 100 minutes: 10,523 markers after its first iteration, 207 after its
fourth, between 77 and 173 from the tenth to the 45th, and 10 at the end.
All ten are shorts of signal wires running up or down on Metal5 across the
macro grid's stripes over the record memory, at x 963 to 1,028 um, y 626
to 658 um, the same kind as before the change:

.. code-block:: text

   bbox = (963.5200, 633.4600) - (963.7200, 635.4600) on Layer Metal5
   bbox = (993.1600, 640.9600) - (993.3600, 642.9600) on Layer Metal5

This was the first time that the ECO's marker clean-up
(``flow/repair_routed.tcl``) ran: it took the wires off the 3 signal nets
named in the markers and routed them again from the global route. The
router's passes on them went from 39 markers up to 64 and down to 18 and
back over 40 iterations, with no sign of converging, when these figures
were taken. The clean-up as written does not remove markers of this kind.

4. What is left
===============

- The held-back TopMetal1 made the first detailed route converge (36 min
  against 3 h 9 min), but not the reroutes after it: the antenna rounds
  took 74 min, and the ECO's first reroute ended its 64 iterations with 10
  markers, which the marker clean-up then made worse.
  Over the record memory, a pin-based count on the global route of this
  run finds 213 nets with pins both south and north of it: 111 of their pin ends
  are on the southern history memories, and 853 cells are placed south of
  the two track memories (below y 604 um, west of x 1,500 um), among them
  the history memories' wrapper logic and clock buffers. The record and priority memories stand
  as a wall between the southern history row and the logic, so every such
  net crosses an SRAM on TopMetal1 or Metal4. The floorplan of the track
  memories is the next thing to revisit, judged by this count and by the
  router's convergence.
- No figure of this flow exists after an ECO round or from sign-off; the
  release's figures stand in the pending list.
