.. ===========================================================================
.. README.rst  Table of flow runs
.. ===========================================================================

=============
Run table
=============

Each row is one run of the flow that decided something. Slack is at the slow
corner in the ``func`` mode, with ideal clocks before the clock tree; hold is
the worst hold slack with ideal clocks, which the clock tree and hold repair
change. From the clock tree on, clocks are propagated, and the sign-off row
gives the worst hold over all modes and corners. The last global route of
commit 087a95e is the full route after repair of flow variant ``fix``. The
rows of commit 9470253 are flow variants ``close`` (placement, clock tree,
then Metal2 to Metal5), ``closetm`` (stopped in its hold repair) and
``closecr`` (TopMetal1 and TopMetal2, critical nets first), in that order;
the route rows give the extracted slack before the routed ECO. The rows of
commit 5ac3e7c are ``make signoff`` from a clean checkout, the layout of
release 1.0. The ECO rows of commit 92887f5 are variants ``ecoskip`` and
``ecoskip2``, the ECO without buffer removal run once and twice on the
routed database of ``closecr``, and ``eco2r``, two rounds in one session on
the routed database of release 1.0, each timed by the sign-off command's
slack check. The rows of commit 0d1d76c are variant ``eco3``, one ECO round
with the scaled corner capacitance on the routed database of release 1.0,
timed by a scratch script that matches sign-off, and the stages of
``cornerrc``, the first build with that flow, whose slow-corner figures
carry the capacitance 12% up. The rows of commit 110de4a are ``cornerrc``
again from the clock tree with TopMetal1 held back in global routing: the
first by 0.35, on a tree that differed from the commit in that one value
(stopped in detailed routing), the others by the commit's 0.33; its route
row is the extracted slack that the ECO's first round read. The rows of
commit 4769b7b are the floorplans with the histogram memory in the east
band, from the synthesis of ``cornerrc``: variant ``fpe`` (record memory at
the south tier's east end) and ``fpw`` (at its west end, the arrangement
committed), in that order; ``fpw``'s route row is the extracted slack
that the ECO's first round read, and its sign-off row is ``make
signoff-checks FLOW_VARIANT=fpw``. The rows of commit 2460d95 are variant
``fpwl``, ``fpw``'s placement with the clock latency balance. The rows of
commit 07ae37d are variant ``cb8``, the clock tree of ``sg13g2_buf_8`` and
its global route, each stage run alone on ``fpwl``'s placed database. The
next rows of commit 07ae37d are ``make signoff`` from a clean checkout
(variant ``chip``, whose clock tree and global route repeat those of
``cb8``); its ECO row is the scratch timing of the final database, and its
sign-off row is ``make signoff-checks`` on that build. The row
of commit ccf0962 is the final stage built again on that build with the
removal of rebuffer strings, which stopped on one router marker. The rows
of commit 32b39fa are the second ``make signoff`` from a clean checkout
(82b6d06 built through the detailed route, whose placement, clock tree,
global and detailed routes repeat those of 07ae37d, then 32b39fa's ECO):
its ECO row is the extracted slack that the last ECO round read, and its
sign-off row is ``make signoff-checks`` on that build. The rows of commits
e5f7705 and 7299988 are the third ``make signoff`` from a clean checkout
(237106e, brought to e5f7705 during the global route and to 7299988 before
the ECO rounds were built again on the same detailed routes): the route
and ECO rows are the extracted slack that the first and the last ECO
round read on the flow's constraints, and the sign-off row is ``make
signoff-checks`` on that build. The row of commit dd2a1d2 is the release
run of release 1.1 on the same database. The rows of commit 9dd6dcb are
``make signoff`` from a clean checkout of that one commit, which rebuilt
the same final database, and the release run of release 1.2 on it. The
rows marked 3c6eea9* are the first build with the kit's Liberty 0.1.4,
the flow of commit 3c6eea9 without the spare cells, stopped in detailed
routing. The row of commit 7e31282 is the first build with the spare
cells, which stopped at the first global route, and the rows of commit
601de4a are the build with the macro pin edges on the global routing grid,
from a clean build folder. The rows of commit aaf0acc are the first try
of release 2.0, ``make signoff`` from a clean checkout with Metal4 and
Metal5 closed over the inner SRAMs and TopMetal1 tracks at its wire pitch;
its route row gives the markers of the third detailed route (after the
second antenna repair), and the run was still routing when the row was
written. The rows of commit 6012935 are ``make final`` from a clean
checkout with the record memory centred on the south row and the RTL of
commit f8b91e5, stopped in its first detailed route; its route row gives
the markers after the 9th iteration. The rows marked 20677a9* are a
scratch copy with the record memory in the north tier, on the synthesis
of the RTL of cbc4be3, stopped at the first global route. The rows of
commit da76e94 are ``make final`` from a clean checkout with one
TopMetal1 window a global routing column over the inner SRAMs; its route
row gives the markers of the last detailed route of the route stage
(after three antenna repairs) and its ECO rows the extracted slack that
the first and the second ECO round read, with the markers left after the
first round's marker round, and its sign-off row is ``make
signoff-checks`` on that build (2 TopMetal1 markers). The rows of commit
d3591ff take the databases of da76e94 through the clock tree and build
the rest with TopMetal1 windows clear of the supply straps; its sign-off
row is ``signoff run --only slack,electrical,crossings,faults`` on its
final database, not the whole run. The rows of commit 697874f build the
ECO rounds again on the route stage of d3591ff with the SRAM output
buffers and the leftovers pass (the density fill database written from
the second round's saved routes, see the record); its sign-off row is
``make signoff-checks`` on that build, and the row of commit 17999ef
the release run on the same database. Their global route rows are the slack after the full
route that follows the repair. Cell area counts
standard cells without fill. Runs that were made
on intermediate RTL by the flow's development are left out; the records
below each run give the detail.

========  =======  ============  ========  =========  ========  ========  =====  ===========  ======================
Commit    Slots    Stage         WNS ns    TNS ns     Hold ns   Overflow  DRC    Cells um2    Record
========  =======  ============  ========  =========  ========  ========  =====  ===========  ======================
95302ba   32       placement     -1.119    -277.7     -0.705    n/a       n/a    n/a          ``claim_path.rst``
8a862eb   32       placement     +0.024    0          -0.687    n/a       n/a    n/a          ``claim_path.rst``
6aedf0e   24       placement     +0.048    0          -0.700    n/a       n/a    670,350      ``slots.rst``
6aedf0e   24       clock tree    +0.053    0          -0.888    n/a       n/a    779,219      ``scan_and_tree.rst``
9816b63   24       placement     +0.050    0          -0.504    n/a       n/a    670,060      ``slots.rst``
5ec34fc   24       clock tree    +0.130    0          -1.069    n/a       n/a    779,715      ``scan_and_tree.rst``
4c89342   24       clock tree    +0.130    0          +0.102    n/a       n/a    780,891      ``video_hold.rst``
26c0353   24       global route  n/a       n/a        n/a       1         n/a    780,891      ``route.rst``
26c0353   24       global route  -6.004    -391.1     -0.233    0         n/a    780,891      ``route.rst``
26c0353   24       global route  -0.318    -1.26      +0.094    0         n/a    786,717      ``route.rst``
26c0353   24       route pass 7  n/a       n/a        n/a       0         28     786,717      ``route.rst``
1d9e9d5   24       global route  n/a       n/a        n/a       2         n/a    n/a          ``route_main.rst``
5bb53b5   24       global route  +0.050    0          +0.022    0         n/a    n/a          ``route_main.rst``
5bb53b5   24       route         n/a       n/a        n/a       0         0      n/a          ``route_main.rst``
087a95e   24       sign-off      -5.262    -1,042     -0.696    0         9      787,620      ``signoff_first.rst``
087a95e   24       global route  n/a       n/a        n/a       2         n/a    n/a          ``route_main.rst``
9470253   24       placement     -0.018    -0.018     -0.620    n/a       n/a    n/a          ``closure.rst``
9470253   24       clock tree    +0.097    0          +0.050    n/a       n/a    n/a          ``closure.rst``
9470253   24       global route  -1.790    -226.9     n/a       0         n/a    n/a          ``closure.rst``
9470253   24       route         -3.880    -853.4     n/a       0         0      n/a          ``closure.rst``
9470253   24       global route  n/a       n/a        n/a       n/a       n/a    n/a          ``closure.rst``
9470253   24       global route  -0.750    -41.9      +0.020    0         n/a    n/a          ``closure.rst``
9470253   24       route         -3.000    -505.9     n/a       0         0      n/a          ``closure.rst``
9470253   24       sign-off      -2.848    -461.5     -0.009    0         7        809,723      ``closure.rst``
5ac3e7c   24       clock tree    +0.100    0          n/a       n/a       n/a    n/a          ``release_1_0.rst``
5ac3e7c   24       global route  -0.570    -6.29      n/a       0         n/a    n/a          ``release_1_0.rst``
5ac3e7c   24       route         -1.560    -178.4     n/a       0         6      n/a          ``release_1_0.rst``
5ac3e7c   24       sign-off      -1.325    -135.6     +0.053    0         0      805,924      ``release_1_0.rst``
92887f5   24       ECO           -1.801    -135.9     -0.020    n/a       0      n/a          ``eco_repair.rst``
92887f5   24       ECO           -1.131    -97.6      -0.020    n/a       0      n/a          ``eco_repair.rst``
92887f5   24       ECO           -0.900    -58.3      +0.047    n/a       0      n/a          ``eco_repair.rst``
0d1d76c   24       ECO           -1.310    -122.8     n/a       n/a       n/a    n/a          ``corner_rc.rst``
0d1d76c   24       placement     -0.037    -0.037     -0.597    n/a       n/a    n/a          ``corner_rc.rst``
0d1d76c   24       clock tree    +0.205    0          +0.050    n/a       n/a    n/a          ``corner_rc.rst``
0d1d76c   24       global route  -0.980    -42.26     n/a       0         n/a    n/a          ``corner_rc.rst``
0d1d76c   24       route         n/a       n/a        n/a       0         21     n/a          ``corner_rc.rst``
110de4a   24       global route  -2.240    -317.9     n/a       0         n/a    n/a          ``sram_crossing.rst``
110de4a   24       global route  -1.120    -65.86     n/a       0         n/a    n/a          ``sram_crossing.rst``
110de4a   24       route         -1.880    -338.1     n/a       0         0      n/a          ``sram_crossing.rst``
4769b7b   24       placement     -0.039    -0.039     -0.568    n/a       n/a    n/a          ``floorplan_tracks.rst``
4769b7b   24       clock tree    +0.196    0          +0.050    n/a       n/a    n/a          ``floorplan_tracks.rst``
4769b7b   24       global route  -0.770    -12.86     n/a       0         n/a    n/a          ``floorplan_tracks.rst``
4769b7b   24       placement     -0.058    -0.113     -0.641    n/a       n/a    n/a          ``floorplan_tracks.rst``
4769b7b   24       clock tree    +0.055    0          +0.046    n/a       n/a    n/a          ``floorplan_tracks.rst``
4769b7b   24       global route  -0.100    -0.61      n/a       0         n/a    n/a          ``floorplan_tracks.rst``
4769b7b   24       route         -1.500    -81.56     n/a       0         0      n/a          ``floorplan_tracks.rst``
4769b7b   24       sign-off      -0.424    -24.46     +0.046    0         0      818,732      ``floorplan_tracks.rst``
2460d95   24       clock tree    +0.047    0          +0.043    n/a       n/a    n/a          ``clock_latency.rst``
2460d95   24       global route  -2.330    -49.31     n/a       0         n/a    n/a          ``clock_latency.rst``
2460d95   24       route         -6.280    -304.3     n/a       0         0      n/a          ``clock_latency.rst``
2460d95   24       ECO           -0.370    -17.88     n/a       n/a       n/a    n/a          ``clock_latency.rst``
07ae37d   24       clock tree    +0.016    0          +0.047    n/a       n/a    758,690      ``clock_buffers.rst``
07ae37d   24       global route  -0.710    -5.40      n/a       0         n/a    n/a          ``clock_buffers.rst``
07ae37d   24       route         -2.550    -137.03    n/a       0         0      n/a          ``signoff_chip.rst``
07ae37d   24       ECO           -1.680    -7.39      n/a       n/a       0      n/a          ``signoff_chip.rst``
07ae37d   24       sign-off      -1.676    -7.388     +0.034    0         0      776,986      ``signoff_chip.rst``
ccf0962   24       ECO           n/a       n/a        n/a       n/a       1      n/a          ``signoff_chip.rst``
32b39fa   24       ECO           -0.520    -12.67     n/a       n/a       0      n/a          ``signoff_chip.rst``
32b39fa   24       sign-off      -0.121    -1.175     +0.048    0         0      777,019      ``signoff_chip.rst``
e5f7705   24       route         -2.550    -137.03    n/a       0         0      n/a          ``eco_estimates.rst``
e5f7705   24       ECO           -0.350    -2.86      n/a       n/a       0      n/a          ``eco_estimates.rst``
7299988   24       sign-off      +0.057    0          +0.046    0         0      777,414      ``signoff_chip.rst``
dd2a1d2   24       release       +0.057    0          +0.046    0         0      777,414      ``release_1_1.rst``
9dd6dcb   24       sign-off      +0.057    0          +0.046    0         0      777,414      ``release_1_2.rst``
9dd6dcb   24       release       +0.057    0          +0.046    0         0      777,414      ``release_1_2.rst``
3c6eea9*  24       placement     +0.022    0          -0.637    n/a       n/a    n/a          ``liberty_014.rst``
3c6eea9*  24       clock tree    +0.187    0          +0.046    n/a       n/a    n/a          ``liberty_014.rst``
3c6eea9*  24       global route  -1.910    -61.53     n/a       0         n/a    n/a          ``liberty_014.rst``
7e31282   24       global route  n/a       n/a        n/a       10        n/a    n/a          ``pin_edge.rst``
601de4a   24       placement     +0.040    0          -0.609    n/a       n/a    n/a          ``pin_edge.rst``
601de4a   24       clock tree    +0.044    0          +0.044    n/a       n/a    n/a          ``pin_edge.rst``
601de4a   24       global route  -1.100    -45.84     n/a       0         n/a    n/a          ``pin_edge.rst``
aaf0acc   24       placement     +0.040    0          -0.609    n/a       n/a    n/a          ``sram_edges.rst``
aaf0acc   24       clock tree    +0.044    0          +0.044    n/a       n/a    n/a          ``sram_edges.rst``
aaf0acc   24       global route  -0.060    -0.11      n/a       0         n/a    n/a          ``sram_edges.rst``
aaf0acc   24       route         n/a       n/a        n/a       0         20     n/a          ``sram_edges.rst``
20677a9*  24       placement     +0.007    0          -0.485    n/a       n/a    n/a          ``sram_edges.rst``
20677a9*  24       clock tree    -0.050    -0.050     +0.048    n/a       n/a    n/a          ``sram_edges.rst``
20677a9*  24       global route  n/a       n/a        n/a       51        n/a    n/a          ``sram_edges.rst``
6012935   24       placement     -0.024    -0.024     -0.646    n/a       n/a    n/a          ``sram_edges.rst``
6012935   24       clock tree    -0.330    -0.330     +0.050    n/a       n/a    n/a          ``sram_edges.rst``
6012935   24       global route  -0.280    -1.34      n/a       0         n/a    n/a          ``sram_edges.rst``
6012935   24       route         n/a       n/a        n/a       0         256    n/a          ``sram_edges.rst``
da76e94   24       placement     -0.032    -0.032     -0.618    n/a       n/a    n/a          ``sram_edges.rst``
da76e94   24       clock tree    -0.137    -0.137     +0.044    n/a       n/a    n/a          ``sram_edges.rst``
da76e94   24       global route  -1.110    -13.63     n/a       0         n/a    n/a          ``sram_edges.rst``
da76e94   24       route         n/a       n/a        n/a       0         3      n/a          ``sram_edges.rst``
da76e94   24       ECO           -1.400    -83.10     n/a       n/a       n/a    n/a          ``sram_edges.rst``
da76e94   24       ECO           -0.210    -0.32      n/a       n/a       0      n/a          ``sram_edges.rst``
da76e94   24       sign-off      +0.027    0          -0.094    n/a       2      n/a          ``sram_edges.rst``
d3591ff   24       global route  -0.390    -0.75      n/a       0         n/a    n/a          ``sram_edges.rst``
d3591ff   24       route         n/a       n/a        n/a       0         0      n/a          ``sram_edges.rst``
d3591ff   24       ECO           -1.470    n/a        n/a       n/a       0      n/a          ``sram_edges.rst``
d3591ff   24       ECO           -0.010    -0.02      n/a       n/a       0      n/a          ``sram_edges.rst``
d3591ff   24       sign-off      +0.054    0          +0.0015   n/a       n/a    n/a          ``sram_edges.rst``
697874f   24       ECO           -1.470    -54.23     n/a       n/a       0      n/a          ``sram_edges.rst``
697874f   24       ECO           -0.250    -0.95      n/a       n/a       0      n/a          ``sram_edges.rst``
697874f   24       sign-off      +0.043    0          +0.006    n/a       0      792,379      ``sram_edges.rst``
17999ef   24       release       +0.043    0          +0.006    n/a       0      792,379      ``sram_edges.rst``
========  =======  ============  ========  =========  ========  ========  =====  ===========  ======================
