.. ===========================================================================
.. eco_leftovers.rst  Antenna ratios, supply markers and near-limit loads
.. ===========================================================================

=========================================================
Antenna ratios, supply markers and near-limit loads
=========================================================

This record holds three findings on the last ECO round, the changes of
commit 78ac2ef that answer them, their scratch trials, and the final stage
built again with them.

1. Findings
===========

1.1 A net that diodes do not repair
-----------------------------------

The final stage of commit ccf0962, built again on the routes of the
clean-checkout build of commit 07ae37d (run record *Strings of rebuffer
cells after the setup repairs*), ran four antenna rounds after the last
ECO round. Rounds one to four found 24, 2, 1 and 1 nets over the ratio and
inserted 57, 2, 1 and 1 diodes; the net left was the same from round two
on. The router's own report of it (``eco_antennas.log``):

.. code-block:: text

   Net: u_core.u_trk.rec_dout\[8\]
     Pin:   place17754/A (sg13g2_buf_2)
       Layer: Metal3
         Partial area ratio:  253.75
         Cumulative area ratio:  271.70
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net's driver, the record memory's ``A_DOUT[8]``, carries 0.988 um2 of
diffusion in the macro's abstract, and each round added a
``sg13g2_antennanp`` of 2.0154 um2. The kit's rule raises the cumulative
ratio to 3,200 from 0.16 um2 of diffusion on (``ANTENNACUMDIFFAREARATIO``
of the technology abstract), but the router's check still requires 200:
it does not take the diffusion into the cumulative ratio, so diodes cannot
repair this kind of violation here. The sign-off command's antenna check
is the same router check (*signoff help checks*), so the net would fail
it. What lowers the ratio is more gate area on the pin.

1.2 A marker against a supply that outlasts the reroutes
--------------------------------------------------------

From the second antenna round on the router left one marker, which both
reroutes of the marker round (net wires removed, global route, detailed
route) kept:

.. code-block:: text

   violation type: Short
     srcs: net:VDD net:net23636
     bbox = (676.2200, 655.9600) - (676.4200, 657.9600) on Layer Metal5

The spot lies over the record memory (396.84 to 1,181.32 um by 614.46 to
678.82 um), where a Metal5 strap of VDD runs. The global route of the net
is the same on each reroute, so the detailed router meets the same spot
each time. The stage stopped with ``Detailed routing after the ECO left
1 markers`` and wrote no database, so the net itself was not read.

1.3 A load that the ECO read below its limit
--------------------------------------------

Sign-off of the clean-checkout build of commit 07ae37d found one pin over a
limit: ``place19042/X`` (``sg13g2_buf_1``, limit 300 fF) with 310.1 fF at
the slow corner. The net ``net19041`` joins it to one ``sg13g2_inv_1``
817 um away (half-perimeter) on a route of 1,346.8 um before the last ECO
round and 1,345.2 um after it, with the same two pins. The last round's
own extraction (``eco_round_2_slow.spef``) gave it 0.2644 pF of wire at
``C_UNIT 1.12``, 298.9 fF with the pin, and sign-off's extraction of the
final database 0.2744 pF, 310.1 fF: the wire kept its length, but the
reroutes of that round changed its neighbours. The resizer's repair, with
its 20% margin, judges changed nets on Steiner estimates and did not take
it, and the detour buffers of the ECO (``flow/repair_detours.tcl``) took
only pins over their limit.

2. Changes
==========

All three are in the ECO rounds (``flow/repair_routed.tcl``,
``flow/eco_leftovers.tcl``, ``flow/repair_detours.tcl``):

- Antenna rounds: two rounds insert diodes as before, and up to two more
  raise the gate area of each pin still over its ratio: the cell becomes
  the smallest cell of its family whose input capacitance, taken as the
  measure of gate area, is larger by the ratio over its limit and a third
  more; a cell without such a sibling (a delay cell) gets a buffer of that
  size beside it, which takes the long route off its input. Only the
  changed cells are legalised, and their nets lose their wires and are
  routed again. The changes are made in the database itself, since the
  resizer's commands stop on the estimator's state once the session has
  routed (``[ERROR EST-0104] inconsistent parasitics state``, met in the
  first trial below).
- Marker rounds: a marker between a signal net and a supply shape closes
  its layer for that reroute by an obstruction over the marker and 2 um
  round it, unless a pin of the marker's nets lies within it, so that the
  global route takes the net another way. The obstructions are destroyed
  after the detailed route. A stage stopped by markers writes its database
  (``eco_round_N_markers.odb``) for the diagnosis.
- Detour buffers: besides the pins over their limit, every signal net
  loaded above nine tenths of its driver's capacitance limit at the slow
  corner, on the extracted routes, gets a buffer halfway to its loads.

3. Scratch trials
=================

Each ran in a session of its own on ``5_route.odb`` of the ccf0962 final
stage build, with the last round's extracted parasitics read back
(scratch scripts outside the repository):

- The report reader, on the router's report of finding 1.1, gave
  ``place17754/A`` at 1.36 and ``place17753/A`` at 1.27 times the limit;
  ``sg13g2_buf_2`` and ``sg13g2_buf_1`` were each given ``sg13g2_buf_8``
  as the sibling, and a planted ``sg13g2_dlygate4sd3_1`` pin at 1.25 got a
  ``sg13g2_buf_2`` beside it. The three cells legalised with 6.9 um of
  displacement in all. A global route of the whole chip ran before and
  after, and a timing report through ``place17754/A`` ran after, with no
  error.
- The reader stopped with ``Antenna report bad.log: a violated ratio
  outside a pin`` on a report whose violated line has no pin above it.
- The marker reader, on the report of finding 1.2, made a Metal5
  obstruction from (674.22, 653.96) to (678.42, 659.96) um.
- The load margin found 20 signal nets above nine tenths of their limit,
  ``net19041`` among them at 298.94 fF against 300 fF, and the detour
  script buffered them with the two SRAM outputs over their limit, 22 in
  all. The reader of the load check stopped with ``Load check not read``
  on a text without its figures.

4. Final stage built again
==========================

The first build with a first version of these changes, which used the
resizer's ``insert_buffer``, stopped in the third antenna round, when it
met ``[ERROR EST-0104] inconsistent parasitics state`` on the buffer for
``hold23639/A`` (``sg13g2_dlygate4sd3_1``, 1.38 times the limit, the one
net left after two diode rounds). With the cells changed in the database
(commit 78ac2ef), the stage was built again on the same routes, at 12
threads as before, so that it met the same state:

.. code-block:: text

   Antenna round 3: gate area
   Antenna gate area: hold23639/A sg13g2_dlygate4sd3_1 gets sg13g2_buf_4 antenna_buffer_45573_0 (ratio 1.38 of its limit)
   Cells changed for gate area: 1
   [INFO ANT-0002] Found 0 net violations.
   Antenna rounds after the ECO: 3
   Marker round 1: 1 markers, 1 nets routed again
   Marker at   bbox = (676.2200, 655.9600) - (676.4200, 657.9600) on Layer Metal5: Metal5 closed for the reroute
   Marker round 2: 1 markers, 1 nets routed again
   Error: density_fill.tcl, 18 Detailed routing after the ECO left 1 markers

The antenna net was repaired; the marker stayed through both reroutes with
Metal5 closed round it. The database that the stage now writes on a stop
was read:

- ``net23636`` is a scan net from ``rebuffer23637/X`` north of the record
  memory to ``u_core.u_hist.u_mem3.u_port.compare_q2_reg/SCD`` south of
  it. After the second reroute it ran west round the spot and crossed the
  memory on TopMetal1 at x = 546.38 um.
- At the marker the database holds the Metal5 strap of VDD (401.10 to
  1,177.06 um by 655.96 to 657.96 um) and its TopVia1 stacks at x = 670.86
  to 673.67 and 682.10 to 684.91 um. No signal net has a shape on Metal5
  within 0.5 um of the marker; the nearest signal shapes are ``net20277``
  on TopMetal1 and ``net22796`` on TopMetal2.
- A detailed route of that database in a fresh session (4 threads, one
  iteration, nothing left to route) found 0 violations on its checking
  pass.

The marker therefore lay only in the router's view within the session,
which the reroutes could not clear. The marker rounds now end with a look
at the database (commit 32b39fa): a marker is taken as carried
when a shape of one of its signal nets on its layer touches its box, and
only such markers stop the stage; the others are listed in the log, and
the sign-off DRC of the final layout, a separate tool on the GDS, judges
the spot. On this database the look found the marker not carried, and on
a planted marker over the net's own Metal5 segment at (600.0, 594.2) um it
found it carried. The look reads the wire's paths and vias; a patch
rectangle that the router adds outside a path is not read, which is a
weakness, left to the sign-off DRC.

The Metal5 obstruction did not move the marker, since the net's own route
had already left the spot; it stays in the flow for markers that the
database carries.

5. The clean-checkout build
===========================

The clean-checkout build of section 4 of *make signoff from a clean
checkout, flow variant chip* ran its last ECO round with the ECO of
commit 78ac2ef, before the look at the database was added. Its antenna
rounds found 32, 3 and 1 nets; the third round gave
``u_core.u_hist.memory_dout[82]_reg/SCD`` (``sg13g2_sdfrbpq_1``, whose
sibling has the same gate area, 1.39 times the limit) a ``sg13g2_buf_8``
beside it, and no net was left. Five markers then outlasted both marker
rounds, all Metal5 shorts to the VDD and VSS straps over the record memory
at x = 669.5 to 670.66 um, on ``net22796``, ``net23668`` and
``net20277``, and the stage stopped. On the database it wrote, the look
found none of the five carried (no shape of those nets on Metal5 touches
any of them), and a detailed route of that database in a fresh session (4
threads, one iteration) found 0 violations. The stage was then built again
with commit 32b39fa (section 4 of that record).
