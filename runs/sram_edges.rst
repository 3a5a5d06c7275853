.. ===========================================================================
.. sram_edges.rst  Detailed routing over the inner SRAMs at Liberty 0.1.4
.. ===========================================================================

======================================================
Detailed routing over the inner SRAMs at Liberty 0.1.4
======================================================

1. Cause
========

Both builds at Liberty 0.1.4 stalled in detailed routing over the record
memory (run record *Release 1.2 layout timed with Liberty 0.1.4*, section
5). The build of commit 601de4a, at 12 threads:

.. code-block:: text

   first detailed route    64 iterations, 2,349 s, 4 markers left
   antenna repair          77 violations
   second detailed route   87 to 91 markers from its 5th iteration on

Release 1.2's first detailed route ended at 0 markers after 12 iterations.
The 87 markers of the last report written (``5_route_drc.rpt-15.rpt``)
all lie over ``u_core.u_trk.u_rec_mem.u_ram`` (x 396.84 to 1,181.32 um,
y 619.92 to 684.28 um), between x 775 and 956 um:

.. code-block:: text

   Metal4     37 shorts, 3 spacing             against the memory's supply pins
                                               and obstructions
   Via4       5 cut spacing                    against the supply
   Metal5     2 shorts, 10 spacing, 1 recheck  11 against the macro grid's straps
   TopMetal1  18 shorts, 11 spacing            all between signal nets

The nets are history memory
data (``u_core.u_hist.memory_dout[36]``, ``[37]``, ``[39]``, ``[92]``,
``[93]``), repair buffer nets and one clock leaf net.

The record memory stands between the pin edge of the south history row
(y 554.22 um) and the middle band. Nets from the 60 um channel below it
cross it on TopMetal1, the one vertical layer that the macro leaves open,
and drop to Metal4 beside it. Two things in the global route's guides of
that build (``5_1_grt.odb``) do not fit the detailed router:

- The drops at the memory's far (south) edge. The floorplan had put its
  pin edge (north, 684.28 um) within a track of a global routing cell line
  (run record *Macro pin edges on the global routing grid*), which put its
  south edge 0.72 um above the line at 619.2 um. The global router counts
  capacity on the edges between cells, so it saw Metal4 and Metal5 open in
  the cell row from 619.2 to 626.4 um and placed drops there, such as the
  guide of ``net21354`` (Metal4 from 604.8 to 626.4 um, Metal5 and
  TopMetal1 from 619.2 um). A TopVia1 and a Via4 do not fit in the 0.72 um
  strip, so the detailed router placed them over the macro, against its
  supply pins, and from there ran nets on Metal4 and Metal5 between the
  pins and straps.
- The TopMetal1 count. The platform's TopMetal1 tracks lie 2.28 um apart,
  while a wire needs its width and spacing of 1.64 um each (3.28 um), and
  the flow's adjustment of 0.33 let each 7.2 um gcell carry two wires (run
  record *TopMetal1 capacity over the SRAMs*). That holds for one gcell
  alone, but two neighbouring gcells of two wires each need four tracks
  apart by at least one, which 2.28 um tracks give only where the pattern
  happens to line up. Across the middle of the record memory the guides
  have two TopMetal1 crossings in neighbouring gcells at x 892.8 and
  900.0 um, and at 943.2 and 950.4 um; the TopMetal1 markers lie at x 901,
  917 and 948 um.

The 0.1.4 netlist has more of this traffic: 615 cells in the channel below
the record memory and 199 nets from there to above it, against 555 and 178
in release 1.2's global route. Release 1.2's record memory stood 5.46 um
lower (south edge 2.46 um into its cell row), and the first 0.1.4 build,
with that position, stalled at the same spot.

2. Change
=========

Commit aaf0acc changes the routing layers that the global route stage
sets (``flow/route_layers.tcl``), which the ECO rounds read again:

- ``flow/macro_edges.tcl`` closes Metal4 and Metal5 by routing
  obstructions over each SRAM inside the core (descriptor, bitmap, record
  and priority memories), found by query: from the cell line just inside
  its pin edge to the cell line beyond its far edge. The global router
  then has no capacity for a drop in the cut cell row and places it in the
  free row beyond, and the detailed router cannot run nets between the
  macro's supply pins and straps. TopMetal1 and TopMetal2 stay open over
  the macros, and the pins' cell row stays open.
- TopMetal1 tracks are laid at 3.28 um, its wire pitch, so that every
  track holds a wire, and the layer adjustment of 0.33 is dropped. A gcell
  then counts the two or three wires that fit. The global router's
  TopMetal1 resources came to 115,977, against 113,502 with the old
  setting in release 1.2.
- ``flow/keepout_layers.tcl`` repeats on TopMetal1 and TopMetal2 only the
  Metal5 obstructions that also close Metal1 (the process-monitor
  keep-out), not the new closures.

The history rows on the core's north and south edges are left as they
were: their far edges face the core's edge, and pad nets cross them.

3. Run
======

Commit aaf0acc was cloned into an empty folder with ``build/`` a link to
an empty cache folder, and ``make signoff SIGNOFF_CORES=12
SIGNOFF_CAPTURE_JOBS=8`` started at 20:13:02 UTC, as the first try of
release 2.0 from one commit. Up to the clock tree its stages gave the
figures of commit 601de4a (same flow). Slow corner, func mode, the
flow's constraints:

==========================  ============  ============  ============
Stage                       Release 1.2   601de4a       aaf0acc
                            (0.1.3)
==========================  ============  ============  ============
Placement, setup            -0.058 ns     +0.040 ns     +0.040 ns
Clock tree, setup           +0.016 ns     +0.044 ns     +0.044 ns
Clock tree, hold (fast)     +0.047 ns     +0.044 ns     +0.044 ns
TopMetal1 resources         113,502       not kept      115,977
First global route          0 over        0 over        0 over
Global route, repair end    +0.087 ns     -0.026 ns     +0.089 ns
Setup repair time           500 s         839 s         314 s
Full route, setup           -0.710 ns     -1.100 ns     -0.060 ns
Full route, setup TNS       -5.40 ns      -45.84 ns     -0.11 ns
First detailed route        0 markers,    4 markers,    4 markers,
                            12 passes     64 passes,    55 passes,
                                          2,349 s       3,341 s
Antenna violations after    51            77            72
Second detailed route       0 markers     87 to 91,     13 after
                                          stopped       60 passes
Antenna, then third route   4, then 0     n/a           6, then 20
                                                        after 53 passes
==========================  ============  ============  ============

The full route after the repairs read 1.04 ns better than the build of
601de4a and 0.65 ns better than release 1.2. Both changes came in this
one run, so the gain is not split between them; the global router's wire
on TopMetal1 and the nets' detours were not compared.

The first detailed route ended at 4 markers on two nets, each a Metal4
short straight across the record memory, through the new closure and
over one of the memory's VSS pins: the router, unable to finish those nets
within their guides, ran them over the memory. Each joins the channel
below the memory to cells above it. ``net22703`` runs
from a scan shift hold delay cell that the legalizer put in the channel
(``hold22704``, at y 607 um) to ``u_core.claim_pri[7]_reg/SCD`` at y
717 um; ``net20936`` runs from a buffer at y 697 um to five loads, two of
them in the channel at y 606 and 607 um.

The second detailed route, after 129 diodes for 72 antenna violations,
went from 80 markers to between 13 and 107 and stood at 13 to 15 in its
last passes, all over the record memory: Metal4 shorts across it of
net22703, net20936 and history memory data ``[39]`` and ``[94]``, and one
TopMetal1 short between ``u_core.u_trk.rec_dout[28]`` and
``u_core.u_trk.spawn_record_word[33]``. The route stage then found 6
antenna violations, inserted 9 diodes, and its third detailed route ended
at 20 markers after 53 passes; after 1 more antenna violation and 1 diode
a fourth detailed route was running at 01:05 UTC on 29 December, when
this record was written. The run cannot reach its ECO rounds, final
database and sign-off within this working session, and it is not a
release.

4. Findings
===========

The closure and the TopMetal1 tracks took the marker count after the
antenna repair from about 90 to about 15 and the full route's setup
from -1.10 to -0.06 ns, but did not route the record memory's crossings
clean. A reading of the global route of this run (``5_1_grt.odb``):

- 192 nets join cells in the 60 um channel below the record memory to
  cells above it (199 in the build of 601de4a, 178 in release 1.2), and
  72 of them cross the memory's middle on TopMetal1; the others run east
  along the channel and round the memory's east end. The TopMetal1
  crossings are not the limit on their own (about 190 tracks clear of the
  supply straps over the memory's width), but they gather: gcells at x
  792, 900 and 972 um carry three each.
- Of the 618 cells in the channel, 212 sit on a history memory pin net,
  and moving any of the others above the memory would save about 4
  crossings. The crossings are thus set by the floorplan, the record
  memory standing across 784 um of the south history row's pin channel,
  not by the placer.
- The global router still places some drops to TopMetal1 in the cell row
  that the record memory's south edge cuts (the guide of net22703 starts
  its TopMetal1 at y 619.2 um), since a via needs no edge capacity and the
  closure halves the Metal4 edge into that row rather than closing it.
  The detailed router then meets the closure there.

5. Record memory turned against the west edge
=============================================

One floorplan that opens the channel was tried up to global route on the
synthesis of the run above, in a scratch copy of commit 2f26188 that is
not committed: the record memory turned by 90 degrees (R90) against the
west core edge, at x 362.88 um and y 614.04 to 1,398.52 um, its pins
toward the middle band, and the south tier left empty. Slow corner, func
mode, the flow's constraints, 3 threads at low priority beside the run
above:

==========================  ============  ============
Stage                       aaf0acc       R90 record
                                          memory
==========================  ============  ============
Placement, setup            +0.040 ns     +0.031 ns
Clock tree, setup           +0.044 ns     -0.841 ns
Clock tree, hold (fast)     +0.044 ns     +0.042 ns
First global route          0 over        0 over
Global route, repair end    +0.089 ns     -0.670 ns
Setup repair time           314 s         1,064 s
Full route, setup           -0.060 ns     -1.070 ns
Full route, setup TNS       -0.11 ns      -18.96 ns
==========================  ============  ============

The turned memory's pins were all reached by the router's pin access, and
the first global route had no overflow. Its power grid was inserted by the
same macro grid (Metal5 straps, which run along the turned memory's Metal4
supply pins instead of across them), and whether that grid joins the
memory's supply was not checked. Setup after the clock tree and at global
route came out about 0.9 ns worse, on the association array's claim path
(``gen_slot[0]`` ``claim_arrival[0]`` to ``gen_slot[22]`` ``centre``), a
path that does not touch the record memory: the logic of the middle band
moved with the narrower band. The run was stopped after its global route,
so its detailed route is not known.

6. Turned memory set aside
==========================

Turned against the west edge the record memory routes globally without
overflow but costs about 1 ns of setup on the claim path, and its power
grid would need straps across its turned supply pins. The floorplan of
the specification also keeps every macro at R0 or MX, so no turned
arrangement was taken further. Sections 7 to 9 give the arrangements and
the routing change tried next, each judged at global route before its
detailed route.

7. Record memory centred on the south row
=========================================

Commit 6012935 centred the record memory on the south row (x 669.60 to
1,454.08 um), so that the channel below it opens at both ends. It was built
from a clean checkout with the RTL of commit f8b91e5 (``make final``, 6
threads to the clock tree, 12 in routing) and stopped in its first detailed
route. Its global route drew more crossings, not fewer, because the middle
history memory's pins now lie wholly below the record memory. Read from
the first global route's guides (``route.guide``):

==============================  ============  ============
Figure                          aaf0acc       6012935
                                west end      centred
==============================  ============  ============
Placement, setup                +0.040 ns     -0.024 ns
Clock tree, setup               +0.044 ns     -0.330 ns
First global route              0 over       0 over
Nets across the record memory   72 in the     137
on TopMetal1                    middle
Most in one 7.2 um column       3             5
Full route, setup               -0.060 ns     -0.280 ns
Full route, setup TNS           -0.11 ns      -1.34 ns
First detailed route            4 markers     328 markers at
                                after 55      iteration 5, 256 at
                                passes        iteration 9
==============================  ============  ============

Of the 328 markers after the 5th iteration, 254 were on TopMetal1 and all
but two lay over the record memory (y 604 to 688 um). The clock tree's
worst path is a clock gating check in the track manager
(``u_trk.read_bin[6]`` to a clock gate's enable). The floorplan was
dropped and the run stopped.

8. Record memory in the north tier
==================================

A scratch copy (not committed) put the record memory in the north tier,
centred between the descriptor memory and the east core edge (x 1,128.48
to 1,912.96 um), and the bitmap memory centred on the south row. It was
run from the synthesis of the RTL of cbc4be3 up to the first global route,
at 7 threads:

.. code-block:: text

   placement, setup      +0.007 ns
   clock tree, setup     -0.050 ns
   first global route    overflow 51 (7 horizontal, 12 vertical at worst)
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay at the record memory's west end (x 1,123 to 1,138 um,
y 1,721 to 1,742 um, its data pins and ``rec_din``) and along the
histogram memory's pin edge (x 1,994 to 2,023 um, y 1,138 to 1,260 um).
It was not taken further. Over the north tier of the centred build the
global route ran 19 nets across the descriptor memory and 7 across the
bitmap memory, against 137 across the record memory, so only the record
memory draws crossings in number.

9. One TopMetal1 window a column
================================

Commit da76e94 put the record memory back at the west end of the south
row and made ``flow/macro_edges.tcl`` block TopMetal1 over each inner
SRAM, over the span that it closes on Metal4 and Metal5, except one window
in each 7.2 um global routing column: a wire width and a spacing on each
side (4.92 um), centred on the TopMetal1 track nearest the column's
middle. The record memory got 109 blocking stripes, the descriptor memory
83, the bitmap memory 59 and the histogram memory 33, and the global
router's TopMetal1 resources fell from 115,977 to 111,889. It was built
from a clean checkout of that commit with ``make final`` (RTL of commit
f8b91e5, 6 threads to the clock tree, 12 in routing):

==============================  ============  ============  ============
Figure                          aaf0acc       6012935       da76e94
                                west end      centred       windows
==============================  ============  ============  ============
Placement, setup                +0.040 ns     -0.024 ns     -0.032 ns
Clock tree, setup               +0.044 ns     -0.330 ns     -0.137 ns
First global route              0 over        0 over        0 over
Nets across the record memory   72            137           35
on TopMetal1
Most in one 7.2 um column       3             5             1
Global route, repair end        +0.089 ns     -0.361 ns     -0.066 ns
Full route, setup               -0.060 ns     -0.280 ns     -1.110 ns
Full route, setup TNS           -0.11 ns      -1.34 ns      -13.63 ns
First detailed route            4 markers,    stopped at    0 markers,
                                55 passes     256           10 passes,
                                                            1,650 s
Antenna violations after        72            n/a           83
==============================  ============  ============  ============

The first detailed route ended clean for the first time at Liberty
0.1.4. The full route after the repairs read 1.05 ns worse than that of
aaf0acc, on paths inside the association array: the worst, from
``gen_slot[10]`` ``claim`` to its own ``centre[26]``, runs through a
``sg13g2_nor2_1`` that drives 0.156 pF with a 1.99 ns slew, on a net
whose pins stand 288 um apart in y at the same x and whose guide runs
west to x 352.8 um and back (read from ``5_1_grt.odb`` after a fresh
full global route in a scratch session, which gave -1.05 ns). The ECO
rounds repair on the extracted routes.

The route stage then repaired antennas three times. Each detailed route
after a repair ran its 64 iterations:

==========================  ============  ==========  ==================
Detailed route              Antenna       Diodes      Markers at the end
                            violations
==========================  ============  ==========  ==================
First                       none yet      none        0 (10 iterations)
Second                      83            165         1
Third                       3             5           2
Fourth                      1             1           3
==========================  ============  ==========  ==================

The second route's markers lay on the histogram memory's data net
``u_trk.pri_dout[15]``, run across that memory on Metal4 and Metal5
against its supply pins, and on ``_02765_``, whose TopMetal1 wire meets a
blocking stripe at the record memory's far edge (x 828.6 um, y 619.2 um)
while its Metal3 touches the memory. From the third route on only
``_02765_`` was left. The first ECO round read -1.40 ns (TNS -83.10 ns) on
the extracted routes before its repairs, and -0.016 ns on estimates for
the changed nets after them. Its detailed route left 9 markers in the
check of the whole database, 6 between two sources, on two nets run on
Metal4 across a memory's closure: ``u_hist.u_mem3.u_port.read_pending``
across the record memory at x 700.3 um and ``net24342`` across the
histogram memory at x 1,944.5 um. One marker round rerouted both from the
global route on, and the check then found 0 markers. The round took
3,534 s. The second ECO round, in the final stage, read -0.21 ns (TNS
-0.32 ns) on the extracted routes of the first before its repairs. The
stage ended with 2 markers left (section 10), and ``make chip-gds`` wrote
the GDS at 10:48 UTC on 30 December 2026.

``make signoff-checks SIGNOFF_CORES=12 SIGNOFF_CAPTURE_JOBS=8`` ran on
that build from 11:13 UTC (checkout brought to commit 3b4f736, which
changes records only). The sign-off command gave SIGNOFF FAIL, 25 passed
(DRC 5,227 s and LVS pass, bench 17 of 17, gatesim 24 of 24, mutants,
IR), and these failed:

- routing (5 of 7): the 2 TopMetal1 markers against blocking stripes,
  ``net24520`` and ``net24438`` (section 10);
- crossings (18 of 21): an unlisted capture-mode path from
  ``u_core.u_trk.pri_dout[11]_reg`` (clk) to ``vout_data[3]`` (smp_clk),
  and two entries that no longer match; not traced;
- electrical (31 of 46): ``u_core.u_trk.u_rec_mem.u_ram/A_DOUT[49]``
  drives 139.3 fF at the slow corner against 64 fF, in every mode;
- slack (89 of 99): hold at the typical and fast corners in every mode,
  worst -0.094 ns at the fast corner, ``u_core.claim_pri[9]_reg/Q`` to
  ``u_core.u_trk.u_rec_mem.u_ram/A_DIN[33]`` (2 endpoints); setup passed;
- faults: not read before this record was written.

The own checks were still running. This layout is not signed off.

Near both markers a TopMetal1 supply strap (6 um wide) covers or borders
the window of a column: at x 682.28 to 688.28 um the window of the column
at 687.2 um lies inside the VSS strap, and at x 1,942.28 to 1,948.28 um
the strap touches the window beside it. Whether the global router counts
such a window as a free track was not checked; choosing each window clear
of the straps is the next change to try if markers of this kind persist.

10. Windows clear of the supply straps
======================================

The build of section 9 ended its final stage (second ECO round, 12,709 s,
finished 10:38 UTC on 30 December 2026) with 2 markers that its two
marker rounds did not clear, both a TopMetal1 wire against a blocking
stripe: ``net24438`` at x 828.6 um on the record memory's far edge, and
``net24520`` at x 1,937.7 um over the histogram memory, where the first ECO
round's Metal4 marker also lay. The TopMetal1 supply straps (6 um wide,
pitch 50.4 um a net) are VSS at x 833.48 to 839.48 um and at 1,942.28 to
1,948.28 um. The window chosen for the column at 828.0 um and for that at
1,936.8 um lay within a wire's width and spacing of the strap, so its
track could not take a wire, while the global router counted it as free.
The second round read -0.21 ns (TNS -0.32 ns) before its repairs. Its
first detailed route ended at 1 router marker (``net24520``); the routes
after its three antenna repairs (74 diodes, 4 diodes, then a buffer on a
hold cell's input) ended at 16, 31 and 38 router markers. The check of
the whole database then found 7 markers, 4 between two sources; one
marker round rerouted those four nets, and the check found the 2 above.

The flow now makes ``flow/macro_edges.tcl`` choose, in each
column, the track nearest the column's middle whose window keeps clear of
every TopMetal1 supply strap over the macro, and leave a column with no
such track without a window. The bitmap memory kept 42 windows (17
columns shut by a strap), the descriptor memory 59 (24 shut), the
histogram memory 25 (9 shut) and the record memory 79 (31 shut), and the
global router's TopMetal1 resources rose from 111,889 to 112,342, since
the stripes beside a strap no longer covered free tracks.

The change acts first in the global route stage, and the flow files up to
the clock tree are those of commit da76e94, so this build took the
databases of section 9 through the clock tree (copied, not rebuilt) and
ran ``make route`` from the global route on (12 threads):

==============================  ============  ============
Figure                          da76e94       strap-clear
                                              windows
==============================  ============  ============
First global route              0 over        0 over
Nets across the record memory   35            46
on TopMetal1
Most in one 7.2 um column       1             2
Global route, repair end        -0.066 ns     +0.002 ns
Full route, setup               -1.110 ns     -0.390 ns
Full route, setup TNS           -13.63 ns     -0.75 ns
First detailed route            0 markers     0 markers
Route stage, antenna repairs    3             3
Route stage end                 3 markers     0 markers
ECO round 1, before repair      -1.40 ns      -1.47 ns
ECO round 1, database check     9, then 0     0 markers
                                after one
                                marker round
ECO round 1 time                3,534 s       1,236 s
ECO round 2, before repair      -0.21 ns      -0.01 ns
==============================  ============  ============

The final stage of this build (``make final ROUTE_CORES=4``, started at
11:17 UTC beside the sign-off run of section 9) wrote its GDS at 12:36
UTC. Its second round read -0.01 ns (TNS -0.02 ns) before its repairs,
two diode rounds took 31 and then 1 antenna violation, and the check of
the whole database found 0 markers. The whole sign-off run was not made
on it. ``signoff run --only slack,electrical,crossings,faults -j 8``
(15:24 UTC on 30 December 2026, checkout at commit 745158b) gave:

- slack, 99 of 99: setup +0.054 ns; hold +0.0015 ns at the fast corner,
  ``u_core.u_trk.rec_dout[63]_reg/Q`` to ``rec_dout[62]_reg/SCD``, in
  every mode;
- electrical, 31 of 46: ``u_core.u_trk.u_rec_mem.u_ram/A_DOUT[49]`` drives
  153.4 fF at the slow corner against 64 fF, in every mode;
- crossings, 18 of 21, the same three items as in section 9;
- faults, 6 of 8: the build of ``reset_tied_off`` stopped (ODB-0373), since
  the first tie-high cell of this netlist drives a spare cell's dont-touch
  net, and the command of ``slow_clock_branch`` failed without its fault:
  the scan capture simulation (one ``clk`` pattern at the fast corner)
  read 329 of 4,970 bits wrong, 269 of them in chain 0.

``make own-scan_shift`` passed on it (878 cycles). Section 11 gives the
causes and the changes.

Crossings are counted from each build's ``route.guide`` over the macro's
box (a net with a TopMetal1 guide that spans the box in y). The column
count of 2 comes from guides whose box reaches into the column beside its
window; it was not traced further.

11. Leftovers of the last ECO round
===================================

Both failures of section 10 that the layout caused come from the last ECO
round, which judges the cells and nets that it changes on placement
estimates; nothing read its routes before sign-off.

- ``A_DOUT[49]`` of the record memory (pins on its north edge at y 684.15
  um) drove one load, the buffer ``wire24462`` that the round's
  ``repair_design`` had put at (871.2, 606.5) um, on the Steiner tree
  across the memory. The router ran the net 618 um round the memory's east
  end, since the column there has no TopMetal1 window. The round had
  read the net at 0.21 pF before its repairs and at its estimate after
  them.
- The scan capture simulation's unload of chain 0 matched the expected
  bits one place further up the chain from about 330 places before its
  tail (496 of 621 bits, against 352 in place): a bit was lost in shift
  at the fast corner. The round's clock slew repair had put the buffer
  ``clkslew_eco2_6`` on the clock of ``u_core.u_trk.rec_dout[62]_reg``,
  0.175 ns at the fast corner in sign-off, and shift hold from
  ``rec_dout[63]_reg`` into its SCD read 0.0015 ns there. The
  simulation's delays come from the flow's own extraction
  (``6_final.spef``), so a margin of this size can go either way in it.

The other two failures were the project's own: the crossing entry for the
scan chains' tails named registers of an earlier layout, and the
``reset_tied_off`` fault took the first tie cell of the netlist. The
crossing entry now names the tails by bit wildcards and stands ahead of the
FIFO entries, since chain 6 ends on an output FIFO word, and the fault
takes the first tie cell whose net may take a pin. ``signoff run --only
crossings,faults -j 4`` on the same database (16:30 UTC) then passed
crossings (21 of 21), and faults caught 7 of 8: ``reset_tied_off`` was
caught, and ``slow_clock_branch`` still failed without its fault, on this
database's scan capture miss.

The flow changes:

- In every ECO round, a net driven by an SRAM output gets a buffer
  beside the pin, on the pin's side of the memory, where its load is above
  nine tenths of the pin's limit or where the round changed its pins
  (``flow/macro_outputs.tcl``).
- After the last round, a leftovers pass (``flow/final_leftovers.tcl``)
  extracts the routes in a session of its own, times scan shift hold at
  both corners on them (``flow/shift_hold.tcl``, all clocks as one, which
  also covers the hold checks inside each domain) and puts delay cells
  ahead of each scan-in endpoint below 0.05 ns, and a functional one
  below zero; it buffers each pin over its load or slew limit, and each
  SRAM output above nine tenths of its load limit
  (``flow/load_report.tcl``). Its changes are placed and routed as a
  round's, with the antenna repair and the check of the whole database
  (``flow/route_changes.tcl``, moved out of ``flow/repair_routed.tcl``).

The pass was first run in a scratch session (3 threads, 15:52 to 16:24
UTC) on the final database of section 10, with the fillers removed. Shift
hold at the fast corner read 0.00 ns worst with 8 endpoints below 0.05
ns: delay cells went on ``rec_dout[62]_reg/SCD`` (0.002 ns) and
``rec_dout[41]_reg/SCD`` (0.047 ns), and 6 functional inputs between
0.008 and 0.049 ns were left. The load report listed ``A_DOUT[49]`` of the
record memory (0.15 pF against 0.06 pF) and the priority memory's
``A_DOUT[4]`` (61.7 fF) and ``A_DOUT[12]`` (58.6 fF) against 64 fF, and
the pins of the output pads, which are left to the pad budget. Five cells
were added and 10 nets rerouted; the detailed route went from 33 to 0
violations in three iterations, with no antenna violation and 0 markers in
the check of the whole database. The scan capture simulation on that
database (extracted as the final stage does; 2 patterns a clock at the
fast corner) read no wrong bit in 29,820 compared.

The build: checkout of commit 55bef5e over the build folder of section
10, so the databases through the route stage (``5_2_route.odb``) are those
of section 10, and ``make final`` (12 threads, from 15:45 UTC) built the
ECO rounds again. The first round read -1.47 ns (TNS -54.23 ns) before
its repairs, as in section 10, put a buffer beside 9 SRAM outputs (the
record memory's ``A_DOUT[49]`` at 91.0 fF, the priority memory's
``A_DOUT[4]`` and ``A_DOUT[12]`` above nine tenths of 64 fF, and 6 whose
nets the repair had changed), changed 513 cells, rerouted 1,118 nets and
ended at 0 markers. The second round read -0.25 ns (TNS -0.95 ns) before
its repairs, buffered no SRAM output, changed 49 cells and ended at 0
markers after two diode rounds (30, then 3 antenna violations). The
leftovers pass then stopped in that stage's session at its first timing
query (EST-0104, inconsistent parasitics state), after its extraction and
its shift hold sessions. It was moved ahead of the final report, in a
session that reads the density fill database afresh, as the scratch test
above did (commit 697874f). The density fill database was written from the
second round's routes that the stopped pass had saved (``eco_final.odb``),
with the fill cells placed in a scratch session as the stage places them,
and ``make final`` at 697874f (17:15 UTC) ran the final report with the
pass: shift hold at the fast corner read 0.01 ns worst, one delay cell
went on ``rec_dout[62]_reg/SCD`` (0.041 ns), 6 functional inputs between
0.006 and 0.049 ns were left, and the net into the record memory's
``A_BIST_REN`` (slew 0.60 ns there, at the pin's 0.60 ns limit) got a
buffer ahead of its 6 loads. Two cells
were added; the detailed route ended at 0 violations, with no antenna
violation and 0 markers in the check of the whole database. The GDS was
written at 17:42 UTC.

``make signoff-checks SIGNOFF_CORES=12 SIGNOFF_CAPTURE_JOBS=8`` on that
build (checkout at commit 697874f, 17:42 to 19:20 UTC) gave SIGNOFF PASS,
30 passed, with frozen, rebuilt, levels and record not applicable:

- slack, 99 of 99: setup +0.043 ns at the slow corner in func, mbist and
  jtag (``gen_slot[7]`` centre to ``u_core.u_assoc.claimed_error[5]_reg``),
  +6.72 ns in shift and capture; hold +0.0060 ns at the fast corner in
  shift (``u_core.u_vin.u_fifo.storage[17]_reg`` to
  ``u_core.stage0_sos_reg/D``, a functional input that the pass left at
  0.006 ns) and +0.043 ns in the other modes;
- electrical 46 of 46, clocks 46 of 46 (clock slew 94.4 ps of 150 at the
  typical corner), routing 6 of 6 (0 violations, opens or shorts),
  antenna (0 nets), crossings 21 of 21, faults 8 of 8;
- DRC (863 rules and density, 5,348 s) and LVS (2,719 s) pass;
- power 45.74 mW on the workload, static drop 0.192% VDD and 0.198% VSS;
  bench 17 of 17, gatesim 24 of 24, coverage 100% of lines and 99.2% of
  branches, mutants 28 of 30 and 18 of 20.

The own checks passed 8 of 8 (scan capture 96 patterns at both corners
with no wrong bit, 3,575 s; utilization 53.48%), and the MBIST power run
gave 26.08 mW with 0.194% VDD and 0.203% VSS. ``make release
SIGNOFF_CORES=12`` on the same build (checkout at commit 17999ef, which
changes records only, 19:22 to 20:15 UTC) gave SIGNOFF PASS, 31 passed,
record 20 of 20 within bounds. ``make handoff`` was not run on this build.

After that run, the procedures that the ECO rounds, the leftovers pass and
its load report share were moved into ``flow/eco_state.tcl``, with no
change of behaviour intended; the layout was not built again with it. The
leftovers pass of that flow ran in a scratch session on the signed-off
final database (19:23 UTC) and found nothing to mend: 6 shift hold
endpoints below 0.05 ns, all functional inputs at or above zero, and 42
load report lines, all on output pads. The ECO rounds' use of the moved
procedures has not been run.
