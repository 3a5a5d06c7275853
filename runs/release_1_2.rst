.. ===========================================================================
.. release_1_2.rst  Release 1.2 from a clean checkout
.. ===========================================================================

==================================
Release 1.2 from a clean checkout
==================================

1. Run
======

Release 1.2 is commit 9dd6dcb. It changes no RTL, constraint or flow stage
up to the final database of release 1.1 (commit dd2a1d2). It adds bench
tests and proofs for mutant survivors (run record *Bench checks for the
surviving mutants*), hand-off views that time as signed off (run record
*Hand-off views*, section 7), the integration notes of those views and the
record of the ECO rounds' stale parasitics.

The commit was cloned into an empty folder with ``build/`` a link to an
empty cache folder, and ``make signoff SIGNOFF_CORES=12
SIGNOFF_CAPTURE_JOBS=8`` ran from 06:04:19 to 09:47:25 UTC on 15 cores. The
checkout was not changed while it ran (``git status`` empty at the end).
``make release`` and then ``make handoff`` ran from the same checkout on
the same build.

A first start from commit 7c157be was stopped after four minutes, in
synthesis, because a rehearsal of the CI run on the same commit failed the
sign-off command's design check with 14 bench runs (at most 12). Commit
9dd6dcb folds the two new runs into existing ones.

2. Layout
=========

The flow reached the sealed and filled GDS at 08:32:56 UTC, 2 h 29 min
after the start. Every stage up to the clock tree wrote a database with
the same SHA-1 as the build of release 1.1, and so did the detailed route
(``5_2_route.odb``, 71616989...), the routed database after the first ECO
round (``5_route.odb``) and the final database (``6_final.odb``,
d84fdbc0..., 103,044,820 bytes). The global route's database differs in
its bytes from every earlier build, as those builds differ from each
other, while the detailed routes after it are equal. The GDS has the size
of release 1.1 (132,271,364 bytes). The layout of release 1.2 is therefore
that of release 1.1, now built by one commit.

3. Sign-off
===========

``make signoff`` ran the sign-off command's whole run with ``--record``,
the MBIST power run and the own checks side by side from 08:32:56 to
09:47:25 UTC (1 h 14 min) and exited with status 0:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4141 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 318 s
   SIGNOFF PASS irb_chip: 30 passed; not applicable: frozen, rebuilt, levels, record
   own-checks: PASS 7 checks on 6_final

``runs/signoff.csv`` came out identical to the committed file, so the
checkout stayed clean. The release run (``make release``, 12 cores) ran
on the same build from 10:15:34 to 10:58:30 UTC and ended:

.. code-block:: text

   PASS  slack        99 of 99 items passed, 230 s
   PASS  routing      6 of 6 items passed, 1214 s
   PASS  lvs          28 of 28 items passed, 2114 s
   PASS  drc          3 of 3 items passed, 2222 s
   PASS  faults       7 of 7 items passed, 344 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS irb_chip: 31 passed; not applicable: frozen, rebuilt, levels

The figures are given below against release 1.1.

===========================  ==============================  ==============================
Figure                       Release 1.1                     Release 1.2
===========================  ==============================  ==============================
Setup, slow corner           +0.05663 ns                     +0.05663 ns
Hold, all corners            +0.046475 ns                    +0.046475 ns
Clock slew, typical          94.5 ps                         94.5 ps
Antenna, routing             0 nets; 0 violations            0 nets; 0 violations
DRC                          863 rules and density, no       863 rules and density, no
                             marker (4,838 s)                marker (4,141 s)
LVS                          28 of 28 items                  28 of 28 items
Power, video workload        45.30 mW                        45.30 mW
Static drop, video           0.185% VDD, 0.178% VSS          0.185% VDD, 0.178% VSS
Power, MBIST workload        25.89 mW                        25.89 mW
Static drop, MBIST           0.189% VDD                      0.189% VDD
Utilization                  52.94% (cells 777,414 um2)      52.94% (cells 777,414 um2)
Bench                        17 of 17 items, 12 runs         17 of 17 items, 12 runs
Coverage                     100% lines, 99.2% branches      100% lines, 99.2% branches
Mutants                      26 of 30 and 15 of 20           28 of 30 and 18 of 20
Bench simulation time        27.6 s                          31.5 s
===========================  ==============================  ==============================

Only the mutant figures and the bench simulation time differ. The bench
has new checks in ``test=resets`` and ``test=tracks`` and the new slot gap
case (run record *Bench checks for the surviving mutants*). The DRC took
less time on the same GDS, since the machine was less loaded. The seven
own checks passed, scan capture with 96 patterns at the slow and the fast
corner in 2,900 s, and the faults check caught the planted fault of each.

4. Hand-off
===========

The hand-off views were built from the same checkout at a low priority
beside the sign-off run (08:44 to 09:20 UTC), and ``make handoff`` then
read them back against the report of that run (10:15:34 to 10:16:01 UTC)
and wrote the listing with the commit given as clean:

.. code-block:: text

   handoff_check: PASS 6 models, netlist, SPEF and 5 modes
   handoff_compare: 30 slacks against sign-off, 876 model arcs against flat timing, worst model difference 0.01 ps checks, 0.01 ps outputs
   handoff_compare: PASS within 10 ps

Every mode at every corner read the sign-off slack to 0.1 ps (run record
*Hand-off views*, section 8). The pad table and the clock table equal
those of section 7 of that record.

5. Not checked
==============

The SRAMs and pads are black boxes to DRC and LVS, the antenna check has
no gate area for the pad inputs and bond pads, the static drop leaves out
the pads' own current, and the kit's RC rules are nominal only, so the
slow and fast corners scale every capacitance by 1.12 and 0.88. The bench
misses mutants 28 and 109, and the sign-off command counts mutants 11 and
102 as survivors, which ``make proofs`` shows equivalent. ``make proofs``
is not part of ``make signoff`` and was run on the working tree of this
commit, not on this checkout. The ECO rounds' stale parasitics and the
shift hold cell on a functional path stay in the layout, with their fixes
written for the next layout change (run record *Stale parasitics in the
ECO rounds*). The picture of the README was made from the build of
release 1.1, whose final database has the same SHA-1.
