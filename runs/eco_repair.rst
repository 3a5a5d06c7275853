.. ===========================================================================
.. eco_repair.rst  Routed ECO without buffer removal
.. ===========================================================================

=================================
Routed ECO without buffer removal
=================================

1. Cause
========

The routed ECO of commit 9470253 on flow variant ``closecr`` ended with the
resizer at -0.531 ns on its own estimates, while the final report read
-2.076 ns on the extracted routes and sign-off read -2.848 ns. The worst
path of the final report runs through one net that the ECO made:

.. code-block:: text

       0.15    3.87    3.10    8.55 ^ _52778_/Y (sg13g2_nor4_1)
                                         _11961_ (net)
                  3.87    0.08    8.62 ^ _52779_/B (sg13g2_nand2_1)

Before the ECO, ``_11961_`` joined two pins 4 um apart. The setup repair
removed the buffer behind it (``RSZ-0059 Removed 10 buffers``), so the
nor4_1 took over a load 264 um away. The resizer judged the merged net on
its placement estimate, and the router then took 729 um to reach the load
around the association array. The comparison of every net of
``5_2_route.odb`` with the final database (a script in a scratch session)
found 1,479 nets whose routed length the ECO changed, 16 of them over twice their
half-perimeter. No changed cell moved more than 27 um, so the long nets
come from merged and new nets, not from legalisation.

2. Fix
======

``flow/repair_routed.tcl`` sets ``SKIP_BUFFER_REMOVAL`` for the setup
repair on the routed database. The ECO was run again on the routed database
of ``closecr`` as flow variant ``ecoskip`` (``5_2_route.odb`` copied, the
ECO, final stage and report, eight threads), then timed by
``signoff run signoff/irb_chip.toml --only slack,electrical,clocks
-D variant=ecoskip``. That variant had the antenna rounds of commit 5ac3e7c
but not the TopMetal2 keep-away, whose bands would have met wires routed
before them.

The table compares the two ECOs on the same routed database.

======================================  ====================  ====================
Figure                                  closecr (9470253)     ecoskip
======================================  ====================  ====================
Buffers removed / inserted              10 / 98               0 / 109
Cells resized up                        384                   507
Nets rerouted                           1,535                 1,633
Antenna nets after the ECO              1 (one round)         0 (two rounds)
Final report, setup, slow               -2.076 ns             -1.110 ns
Final report, TNS                       -285.4 ns             -29.3 ns
Sign-off, setup, slow, func             -2.848 ns, 323 ends   -1.801 ns, 289 ends
Sign-off, TNS                           -461.5 ns             -135.9 ns
Sign-off, slew pins over, slow          18 (4.32 ns)          15 (3.16 ns)
Sign-off, capacitance pins over, slow   19 (355.6 fF)         19 (358.1 fF)
Sign-off, clock slew, typical           377 ps, 22 pins       365 ps, 21 pins
Sign-off, output hold, fast, shift      -0.009 ns             -0.020 ns
======================================  ====================  ====================

3. Second round
===============

The ECO sizes each changed net on its placement estimate, and the router
then takes some of them around the array. A second round extracts the
routes of the first and repairs again. It was run as flow variant
``ecoskip2`` on the final routed database of ``ecoskip`` (fillers removed,
three threads), then timed the same way.

======================================  ====================  ====================
Figure                                  ecoskip (one round)   ecoskip2 (two)
======================================  ====================  ====================
Cells added or resized                  763                   136
Nets rerouted                           1,633                 393
Final report, setup, slow               -1.110 ns             -0.540 ns
Final report, TNS                       -29.3 ns              -9.7 ns
Sign-off, setup, slow, func             -1.801 ns, 289 ends   -1.131 ns, 262 ends
Sign-off, TNS                           -135.9 ns             -97.6 ns
Sign-off, slew pins over, slow          15 (3.16 ns)          13 (3.14 ns)
Sign-off, capacitance pins over, slow   19 (358.1 fF)         21 (358.4 fF)
Sign-off, clock slew, typical           365 ps, 21 pins       366 ps, 21 pins
Sign-off, output hold, fast, shift      -0.020 ns             -0.020 ns
======================================  ====================  ====================

The flow was then given rounds in one session (``flow/repair_rounds.tcl``,
``IRB_ECO_ROUNDS`` = 2): the database of each round is written for the
extraction of the next. Two such rounds ran as flow variant ``eco2r`` on
the routed database of release 1.0 (four threads, beside the sign-off
runs), and were timed by ``signoff run --only slack``. The first round
matched the release's own ECO (237 cells, 537 nets). The second did not
time the extracted routes: it read -1.39 ns before its repair, then the
resizer warned 396 times of missing routes (EST-0026) and reached
+0.014 ns with 8 cells sized and 2 buffers added, so it stopped early.
Even so, the layout improved.

======================================  ====================  ====================
Figure                                  release 1.0 (ECO of   eco2r (two rounds,
                                        5ac3e7c, one round)   no buffer removal)
======================================  ====================  ====================
Final report, setup, slow               -0.650 ns             -0.400 ns
Final report, TNS                       -30.0 ns              -4.4 ns
Sign-off, setup, slow, func             -1.325 ns, 262 ends   -0.900 ns, 218 ends
Sign-off, TNS                           -135.6 ns             -58.3 ns
Sign-off, hold, worst                   +0.053 ns             +0.047 ns
======================================  ====================  ====================

A second round in a session of its own would see the extracted routes, as
``ecoskip2`` did; that is the next change to the stage.

The same commit routes again the signal nets named in router markers that
outlast the ECO's detailed route, twice at most, before the stage stops.
The release's ECO, which has no such step, cleared the six markers that
detailed routing left without it, so the step has not been exercised.

4. What is left
===============

Sign-off reads setup about 0.7 ns worse than the flow's final report on
both layouts. Sign-off times the slow corner with the RC rules about 11%
over nominal, while the flow extracts at nominal: the worst path's nets
carry 0.182 pF in the flow and 0.203 pF in sign-off. The ECO can be given
that corner by scaling the extracted slow-corner parasitics; it has not
been run.

The new worst path (``gen_slot[3].pri[14]`` to ``gen_slot[3].centre[26]``)
has no detour. It stays inside one slot, but the slot's cells lie from
x = 557 um to x = 1,164 um, so ``place17113`` (buf_1) drives 10 pins over
904 um and a fanout buffer of the ECO drives 9 pins over 902 um. Both sit
within the slew and capacitance limits, so only the setup repair can size
them, and it stopped on the claim path to ``claimed_pri[21]`` first
(``RSZ-0062``). The clock tree adds 0.36 ns of skew against this path.
Keeping each slot together at placement is the next change at its cause.

The worst path after the second round is the claim path again
(``gen_slot[0].end_high[6]`` to ``claimed_pri[21]``, -1.131 ns). The slew
and capacitance misses at ``place14786``, ``_51889_``, ``_68023_`` and
``u_core.u_trk.rec_dout[31]_reg`` survive both rounds, and the clock slew
is untouched, since the ECO does not change clock nets.

Not run: the scaled slow corner in the ECO, a second round in a session of
its own inside the flow, electrical and clocks on ``eco2r``, a whole
sign-off run (DRC, LVS and the rest) on any of these variants.
