.. ===========================================================================
.. pin_edge.rst  Macro pin edges on the global routing grid
.. ===========================================================================

==========================================
Macro pin edges on the global routing grid
==========================================

The first build with the spare cells (commit 7e31282, Liberty 0.1.4)
stopped at the first global route of stage ``5_1_grt`` with 10 gcells over
capacity. This record gives the cause and the floorplan change of commit
601de4a.

1. Cause
========

The worst gcell lay at the west end of the priority memory's pin edge.

.. code-block:: text

   violation type: Horizontal congestion
     srcs: ... net:u_core.u_trk.u_pri_mem.macro_dout\[0\] net:u_core.u_trk.u_pri_mem.macro_dout\[2\] ...
     comment: capacity:5 usage:14 overflow:9
     bbox = (1764.0000, 1144.8000) - (1771.2000, 1152.0000)

The global router's gcells are 7.2 um square from the die origin. The
memory is placed R0 with its pins on its bottom edge at y = 1,146.18 um,
1.38 um above the gcell line at 1,144.8 um, so the gcell that holds the
pins is 81% macro and kept 5 horizontal tracks. The same gcell led the
congestion report at the fifth congestion iteration in every build at
hand: release 1.2 (275 gcells over at that iteration, cleared by the end),
the first 0.1.4 build without spares (327, cleared) and this one (528, of
which 10 stayed). The spares only moved the logic near it enough to tip
the balance.

The pin edges of the other macros inside the core lie as below (distance
from the edge to the gcell line on the free side).

==================  ======  ===============  ==========================
Macro               Orient  Pin edge (um)    Free part of the pin gcell
==================  ======  ===============  ==========================
``u_desc_mem``      R0      1,678.32         0.72 um
``u_bitmap_mem``    R0      1,660.26         4.26 um
``u_pri_mem``       R0      1,146.18         1.38 um
``u_rec_mem``       MX      678.82           5.18 um
==================  ======  ===============  ==========================

2. Fix
======

``flow/floorplan.py`` now places the pin edge of each macro inside the
core within one track (0.42 um) of a gcell line, on the side away from
the macro, so that the gcell that holds the pins is at least 6.78 um free.
The history memories on the core's north and south edges are not moved,
because a row sliver beside them would get no taps. The north row's pin
gcells are 6.84 um free. The south row's pin edges lie 0.18 um below a
gcell line, so their pin gcells are almost closed, but no build has shown
congestion along them. The macros move as below.

==================  ===============  ===============
Macro               Before (y, um)   After (y, um)
==================  ===============  ===============
``u_desc_mem``      1,678.32         1,677.48
``u_bitmap_mem``    1,660.26         1,655.64
``u_pri_mem``       1,146.18         1,144.50
``u_rec_mem``       614.46           619.92
==================  ===============  ===============

A first attempt allowed the first route to end with overflow and held only
the full route after the repair to none. It failed the same way, because
the stock stage's incremental route after its power recovery stops on any
overflow, and was taken back.

3. Result
=========

The build of commit 601de4a (flow variant ``chip``, a clean build folder)
passed the first global route with no overflow. The count of gcells over
capacity fell faster through the congestion iterations than in any
earlier build.

==========================  ========  ==========  ==========
Build                       Iter. 5   Iter. 10    End
==========================  ========  ==========  ==========
Release 1.2                 275       n/a         0
0.1.4, no spares            327       70          0
Commit 7e31282, spares      528       193         10
Commit 601de4a, spares      190       6           0
==========================  ========  ==========  ==========

The routed layout of this build is reported in the run table.
