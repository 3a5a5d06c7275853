.. ===========================================================================
.. closure.rst  Routing room, repair and the routed ECO
.. ===========================================================================

==========================================
Routing room, repair and the routed ECO
==========================================

The first whole sign-off run (``signoff_first.rst``, flow variant ``main``)
missed setup by 5.262 ns, with slew, capacitance and clock slew failing on
the same nets. The repair at global route had closed setup on its own
estimate, and its incremental routes then laid the changed nets around the
crowded association array. This record covers the runs that followed, each
from the clock tree of one placement.

1. Placement density
====================

The standard cells fill 32% of the room that the macros and the keep-out
leave. At a placement density of 0.60 the association array packed into
the core's centre at about 60% and left the east band empty. At 0.45
(variant ``close``) it spreads over that band:

==========================  ==============  ==============
Figure                      main (0.60)     close (0.45)
==========================  ==============  ==============
Placed WNS, ideal clocks    -0.036 ns       -0.018 ns
Clock tree setup, slow      +0.098 ns       +0.097 ns
Clock tree hold, fast       +0.046 ns       +0.050 ns
==========================  ==============  ==============

Setup is now repaired with 0.2 ns in hand at placement and after the tree
(``SETUP_SLACK_MARGIN``), and slew and load with 20% in hand. The tree
builder kept every clock buffer at 8 loads or fewer in this placement;
``flow/split_clock_fanout.tcl`` stands after it for the case of the old
root ``clkbuf_0__41837_`` (16 loads) and added nothing here.

2. Global routes
================

Three global routes were made from that clock tree (commit 9470253 holds
the flow of the last). Variant ``close`` routes signals on Metal2 to Metal5.
Variant ``closetm`` adds TopMetal1 and TopMetal2 between the straps.
Variant ``closecr`` adds them too and routes the worst 30% of nets by slack
first in the congestion iterations (``-critical_nets_percentage 30``).
Each was repaired for slew, load, setup and hold on the global routes, then
routed again in full, so that no changed net keeps an incremental detour.

==============================  ===============  ===============  ===============
Global route, slow corner       close            closetm          closecr
==============================  ===============  ===============  ===============
First route, capacity used      28.88%           23.13%           23.27%
First route, wire               6,392,318 um     5,916,074 um     5,947,898 um
First route, time               479 s            146 s            214 s
Slew and load misses            98 and 42        37 and 6         42 and 12
Setup before repair             -1.353 ns (573)  -1.434 ns (349)  -1.431 ns (279)
Setup after repair              +0.108 ns        +0.032 ns        +0.142 ns
Hold repair                     1,020 s          stopped          206 s, +0.050
Full route after repair         0 overflow       not reached      0 overflow
Wire after the full route       6,470,971 um                      5,952,045 um
Setup after the full route      -1.79 ns         not reached      -0.75 ns
TNS after the full route        -226.9 ns                         -41.9 ns
Setup on extracted routes       -3.88 ns                          -3.00 ns
TNS on extracted routes         -853.4 ns                         -505.9 ns
==============================  ===============  ===============  ===============

The hold repair of ``closetm`` was held to the 0.2 ns setup margin and spent
15 minutes on SRAM data pins at -0.33 to -0.36 ns that it could not delay
without giving up setup slack; it was stopped. The hold repair now may
spend setup slack down to zero, which took ``closecr`` 206 s.

On ``close``, timing read +0.27 ns from placement estimates of the same
database and -1.79 ns from its global routes. The full route had laid
detours over the array again (a two-pin clock net of 186 um half-perimeter
was routed 1,570 um, and detailed routing followed its guide). The same
database routed again in a scratch session with
``-critical_nets_percentage 30`` read -1.21 ns (TNS -62.4 ns) with no
overflow, while the same session without it did not converge in 30 extra
iterations and was stopped. The option went into the flow.

The worst path on the extracted routes of ``closecr`` before the ECO runs
from slot 0 into slot 3 of the association array:

.. code-block:: text

   3.541    clock network delay (propagated)      launch, slot 0
   0.856    place17808/X (sg13g2_buf_2)           0.353 pF
   1.009    _69339_/Y (sg13g2_nand2_1)            0.213 pF
   2.094    _69584_/Y (sg13g2_a21oi_1)            0.208 pF
   2.677    clock network delay (propagated)      capture, slot 3
  -2.995    slack (VIOLATED)

Two causes stand out. The clock arrives 0.86 ns later at the launching
slot than at the capturing one, where the tree was balanced before
routing, so the routed clock nets carry detours of their own. And small
gates drive 0.2 pF nets that the global routes had estimated shorter. The
ECO below sizes the gates; the clock skew is left to a run that routes the
clock nets ahead of the signals on the upper layers.

3. Scan shift hold between domains
==================================

In shift mode the three clocks run as one at 25 MHz, while the flow's
constraints cut hold between them. ``flow/shift_hold.tcl`` reads the
shift-mode hold misses in one session a corner from a copy of the
database, and puts delay cells ahead of each endpoint, as long as its
functional setup slack can take them. It runs after the tree, after the
repair at global route and in the routed ECO.

After the tree the reports found 42 endpoints within 0.05 ns, of which
26 got delay cells (2 or 3 at the synchronizer first stages and the input
sample register, 1 at the pointer synchronizers) and 16 were output ports,
left to their budgets. At global route 5 more got cells. On the extracted
routes of ``close`` there were 687, nearly all scan paths whose hold had
been repaired on the global routes; 665 got cells there.

4. Routed ECO
=============

The routed database had no repair stage: a session read from it has no
global routes, and the resizer stopped with RSZ-0074 when it tried to build
a net from them. ``flow/repair_routed.tcl`` now runs ahead of the filler
cells. It extracts the routes in a session of its own, estimates changed
nets from placement so that the resizer needs no global routes, repairs
shift hold, slew, load, setup and hold, legalises only new and resized
cells, and removes the wires of every net whose pins changed. A global
route of the nets without wires, a detailed route and antenna diodes
follow, and the stage fails on any router marker.

Three attempts on variant ``close`` found its faults. Starting an
incremental global route from the stored guides stopped the resizer with
GRT-0703 (a resized cell's pin without a route), so the session keeps no
global routes until the repair is done; a global route of a routed database
then routes only the 3,034 nets without wires. The first detailed route
stopped on 35 nets with broken connectivity (DRT-0206): removed buffers
merge two nets, and swapped pins move loads, on cells that keep their
master. Every net whose pins changed is now rerouted.

The ECO on ``closecr`` took 1,973 s on 8 threads:

=====================================  =====================================
Step                                   Result
=====================================  =====================================
Extracted, before the ECO              setup -3.00 ns, TNS -505.9 ns (both
                                       corners, flow constraints)
Shift hold between domains             196 endpoints, 192 given delay cells
Slew, load and fanout                  62, 84 and 24 misses; 66 buffers,
                                       16 cells resized
Setup                                  335 endpoints; -0.531 ns, TNS -3.0
                                       ns on the estimates (RSZ-0062)
Hold                                   9 endpoints, 12 buffers
Cells added or resized                 677
Nets rerouted                          1,535 (300,326 um of global wire)
Detailed route                         7,935 markers to 0 in 15 passes
Antenna diodes                         60 for 25 nets, then 1,212 markers
                                       to 0 in 4 passes
Antenna left                           1 net (ratio 241 against 200)
Final report, extracted                setup -2.076 ns, TNS -285.4 ns
=====================================  =====================================

The resizer's estimates of the changed nets were 1.5 ns more hopeful than
their routes: the nets that it sized up are the long ones over the array,
and they were routed again around the same crowd. The clock skew of the
worst path is untouched by the ECO.

5. What is left
===============

The whole sign-off run on the final layout of ``closecr``
(``signoff run signoff/irb_chip.toml -j 10 --record``, flow of commit
9470253) compares with the first layout as follows:

==================================  ====================  ====================
Check, sign-off run                 main (087a95e)        closecr (9470253)
==================================  ====================  ====================
Setup, slow, func                   -5.262 ns, 702 ends   -2.848 ns, 323 ends
Setup TNS, slow, func               -1,042 ns             -461.5 ns
Hold, scan paths, fast              -0.151 ns             passes
Hold in shift between domains       -0.696 ns slow        passes
Output hold, shift, fast            passes                -0.009 ns
Slew pins over, slow                607 (6.29 ns)         18 (4.32 ns)
Capacitance pins over, slow         199 (937 fF)          19 (356 fF)
SRAM BIST slew, fast                0.424 ns              0.480 ns
Clock buffer fanout                 16                    passes
Clock slew, typical                 709 ps, 40 pins       377 ps, 22 pins
Antenna                             passes                1 net, 241 / 200
DRC                                 density only          7 TM2.bR markers
LVS                                 passes                passes
==================================  ====================  ====================

The own checks on the same database (``make own-checks``) pass the scan
shift, the scan capture at both corners, the four-state reset check, the
latency of 5 cycles and the six MBIST runs. Two fail: TM2.bR finds the same 7
signal wires as the kit's deck on TopMetal2 within 5 um of the 10 um straps over 140 to
1,176 um, since global routing took TopMetal2 for signals without a
keep-away from the straps, and utilization is 54.11% against 53.0 +- 1%
after the delay cells for shift hold (192 in the ECO) and the ECO's
buffers. A keep-away of 5 um beside each TopMetal2 strap in the layer
settings, and fewer shift-hold cells by repairing the clock skew between
domains, are the next changes; neither has been run.

The layout of ``closecr`` was built stage by stage from the clock tree of
``close``, with the flow of commit 9470253 but for one point: its global
route ran before the keep-out was closed on TopMetal1 and TopMetal2, which
the ECO then did. No guide or wire of it crosses the keep-out. A rebuild
closes those layers at global route, so its routes can differ in detail.
``make signoff`` has not been run from a clean checkout.

Not run: a second ECO round, a run with the clock nets routed ahead of the
signals on the upper layers, and any change of the association array. Each
of the three layouts was taken from one clock tree, so the placement
density of 0.45 was not compared with another value at routing.

The layout of release 1.0, built by ``make signoff`` from a clean checkout
with the TopMetal2 keep-away and the repeated antenna rounds, follows in
``runs/release_1_0.rst``, and the routed ECO without buffer removal in
``runs/eco_repair.rst``.
