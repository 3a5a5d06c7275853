.. ===========================================================================
.. corner_rc.rst  Corner capacitance, detours and clock slew
.. ===========================================================================

=============================================
Corner capacitance, detours and clock slew
=============================================

1. Cause
========

The flow's final report on the layout of release 1.0 read -0.65 ns of
setup, and sign-off read -1.325 ns. Both extract with the same rules file
and the same via resistances, so the difference was looked for in the
parasitics themselves. The sign-off run's SPEF files of that layout differ
only in their capacitance unit:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

Sign-off therefore times the slow corner with every extracted capacitance
12% up and the fast corner with it 12% down. The flow estimated and
extracted nominal capacitance at both of its corners. One OpenSTA session
with the slow libraries and the func constraints, on sign-off's own copy of
the release database, shows the effect on the worst path (ideal clocks):

.. code-block:: text

   flow SPEF (nominal)       -0.62 ns   _51281_/Y (sg13g2_nand4_1) 0.159 pF, 2.276 ns
   sign-off SPEF (x1.12)     -1.22 ns   _51281_/Y (sg13g2_nand4_1) 0.178 pF, 2.543 ns

Extracting the same database in a scratch session, scaling the SPEF's
capacitance unit to 1.12 and timing func at the slow corner with clocks
propagated gave -1.32 ns and TNS -135.59 ns, which matches sign-off's
-1.325 ns and -135.6 ns. That script is used below to time layouts without
a whole sign-off run.

2. Fix
======

The changes below are in commit 0d1d76c.

``flow/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) sources the platform's
wire values and sets them again for each corner with the capacitance scaled
by ``IRB_RC_SLOW_SCALE`` (1.12) and ``IRB_RC_FAST_SCALE`` (0.88), so every
repair from floorplan to global route sizes for sign-off's corners. The
detailed placement stage sources the platform file again, so its hook
restores the corner values. ``flow/extract_routed.tcl`` writes a SPEF for
each corner with its capacitance unit scaled, and the routed ECO reads them
with ``read_spef -corner``.

The same change carries two more:

- ``flow/repair_clock_slew.tcl`` moves register clock pins over 0.15 ns at
  the slow corner (about 0.12 ns typical) behind a new ``sg13g2_buf_8``
  halfway between the leaf net's driver and each group of such pins within
  60 um. It runs three rounds after the clock tree and once in each ECO
  round.
- The ECO runs one round ahead of the filler cells, and its last round in
  the density fill stage, a session of its own (``flow/repair_filled.tcl``),
  because a second round in one session loses the extracted parasitics
  after its first change (``eco_repair.rst``).

A first ECO round with the scaled capacitance on the routed database of
release 1.0 (flow variant ``eco3``, below) showed why the repair still
fell short:

- The worst path still ran through ``_51281_/Y`` (``sg13g2_nand4_1``), whose
  only load ``_51315_`` lies 310 um away, on 0.184 pF of routed wire and
  with 3.27 ns of slew against 2.51 ns. ``repair_design`` on the extracted
  routes reports the pin and leaves the net alone, because it buffers a net
  along its Steiner tree, on which this net is short.
  ``flow/repair_detours.tcl`` now gives each signal net still over its
  slew or load limit after ``repair_design`` a ``sg13g2_buf_8`` halfway
  between its driver and its loads. In a scratch session on that database
  it buffered 8 nets, among them ``_10464_`` and the net of
  ``u_core.u_pred.u_bitmap_mem.u_ram/B_ADDR[3]``, and left no pin over a
  limit on the estimates.
- The SRAM address input ``B_ADDR[3]`` of the bitmap memory read 0.85 ns of
  slew at the slow corner against 0.60 ns, on the same kind of net, and
  is among the nets that the new step buffers.

3. Runs
=======

Flow variant ``eco3`` is the routed database of release 1.0
(``5_2_route.odb`` copied) given one ECO round with the scaled capacitance
and without the two steps above, six threads. It was stopped when the
round's database was written, and that database was timed with the
scratch script of section 1. Its first-round figures sit beside those of
flow variant ``eco2r``, whose first round ran on the same database with
nominal capacitance:

==================================  ================  ================
Figure                              eco2r, round 1    eco3, round 1
==================================  ================  ================
Before the ECO, slow setup          -1.56 ns          -2.26 ns
Setup endpoints found               271               517
Slew / capacitance pins found       61 / 44           110 / 116
Cells added or resized              237               454
Nets routed again                   537               1,110
After the round, slow setup         -1.325 ns (a)     -1.31 ns (b)
After the round, TNS                -135.6 ns (a)     -122.8 ns (b)
==================================  ================  ================

(a) Sign-off on release 1.0, whose ECO was this round. (b) The scratch
script, which matches sign-off to 0.005 ns on release 1.0.

The scaled capacitance made the round see and repair twice as much, but
the worst path barely moved, because it runs through ``_10464_``, which
no step of the round could buffer.

Flow variant ``eco3b`` took the database of that round as its routed
database and ran the last round of commit 0d1d76c in the density fill
stage, a session of its own, four threads. The session read -1.31 ns and
TNS -124.86 ns before its repair, the same as the scratch script on that
database, where the second round in ``eco2r``'s one session had lost the
extracted parasitics after its first change. The round then moved 42
groups of register clock pins behind local buffers, buffered the 8 nets
over their limits, and started its setup repair at -0.802 ns on 203
endpoints. The resizer ended at -0.014 ns with 58 cells resized and 60
buffers added, and 192 cells and 415 nets went to the router. Its detailed
route reached no marker, and its first antenna round then found 10 nets,
whose reroute was still in the router's late passes with 11 markers when
this record was written, so this round has no figure on its own routes.

Flow variant ``cornerrc`` is a new build from the RTL with every change of
this record, six threads up to the clock tree and twelve from global
route, sharing the machine with the runs above. The table compares its
stages with those of release 1.0 (variant ``closecr``, nominal
capacitance), so the slow-corner figures of ``cornerrc`` carry the 12%.

==================================  ================  ================
Figure                              closecr           cornerrc
==================================  ================  ================
Placed, func, slow, ideal clocks    -0.018 ns         -0.037 ns
Buffers added at placement          227               163
Clock tree, setup, slow             +0.097 ns         +0.205 ns
Clock tree, hold, fast              +0.050 ns         +0.050 ns
Clock buffers added for slew        none              85 in 3 rounds
Global route overflow               0                 0
Global route wirelength             5,848,624 um      5,948,157 um
Global route, setup, slow           -0.57 ns          -0.98 ns
Global route, TNS                   -6.29 ns          -42.26 ns
Detailed route                      2,266 s, 0 left   11,327 s, 21 left
Antenna violations after it         114               144
==================================  ================  ================

The clock slew step left 23 pins over 0.15 ns after its third round at the
clock tree, on the estimates. The detailed router's last markers lie east
of ``u_core.u_trk.u_rec_mem.u_ram`` around x 680 to 950 um, y 620 to
660 um, on TopMetal1 and Metal5, the same place where release 1.0's router
needed its stubborn-tile passes.

4. What is left
===============

- ``cornerrc`` had not reached the ECO and ``eco3b`` had not finished its
  antenna rounds when this record was written, so no figure on routes
  exists yet for the detour and clock slew steps, and no sign-off figure
  for the changed flow. The 21 router markers of ``cornerrc`` are left to
  the ECO's router.
- The hand-off SPEF and Liberty views of ``make handoff`` are still
  extracted with nominal capacitance at every corner, unlike sign-off.
- An ECO round takes over an hour on this layout, most of it in the
  detailed router's passes over the same spot east of the track record
  memory and in the antenna rounds.
