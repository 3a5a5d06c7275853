.. ===========================================================================
.. release_1_1.rst  Release 1.1 from a clean checkout
.. ===========================================================================

==================================
Release 1.1 from a clean checkout
==================================

1. Run
======

Release 1.1 is the layout of the third clean-checkout ``make signoff``
(run record *make signoff from a clean checkout, flow variant chip*,
section 5): commit 237106e cloned into an empty folder with ``build/`` a
link to an empty cache folder, brought to commit e5f7705 during the
global route and to commit 7299988 before the ECO rounds were built again
from the same detailed routes. ``make signoff`` then ran the sign-off
command's whole run with ``--record``, the MBIST power run and the own
checks side by side, and gave SIGNOFF PASS (30 checks passed) from
21:42:04 to 23:12:19 UTC.

The release run (``make release``, that is ``signoff run
signoff/irb_chip.toml --release``, 12 cores) ran on the same build from a
clean checkout of commit dd2a1d2, which adds to 7299988 the record of this
layout (``runs/signoff.csv`` from that whole run), the pictures, the
README and the run records, and the hand-off extraction rules; it changes
no RTL, constraint or flow stage file. ``make handoff`` ran from the same
checkout beside it, at a lower priority (``runs/handoff.rst``, section 6).

2. Sign-off
===========

The release run ran from 23:15:03 to 23:56:00 UTC and ended:

.. code-block:: text

   PASS  slack        99 of 99 items passed, 475 s
   PASS  routing      6 of 6 items passed, 808 s
   PASS  lvs          28 of 28 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 2164 s
   PASS  faults       7 of 7 items passed, 284 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS irb_chip: 31 passed; not applicable: frozen, rebuilt, levels

Its DRC ran the main deck's 591 rules and density with no marker; the
sign-off command runs no extra rules in a release of over 10,000 cells,
and the extra rules (863 rules in all) passed in ``make signoff``'s whole
run. The record check found all 20 figures within their bounds of
``runs/signoff.csv``. Its figures equal those of that whole run (setup
+0.05663 ns, hold +0.046475 ns, power 45.30 mW).

3. Figures
==========

The figures of the release are those of the whole run of ``make signoff``
on the same database, given below. The record check found the release's
figures within their bounds of that record.

===========================  ===============================================
Figure                       Release 1.1
===========================  ===============================================
Setup, slow corner           +0.057 ns in func, mbist and jtag; shift and
                             capture +6.80 ns
Hold                         every mode and corner passes, worst +0.046 ns
Slew, capacitance, fanout    no pin over any limit
Clock slew                   94.5 ps at the typical corner, worst of 4,974
                             clock pins
Antenna, routing             0 nets over a ratio; 0 violations, opens and
                             shorts
DRC                          no marker: 591 rules of the main deck and
                             density in the release (2,164 s), 863 rules
                             of the main and extra decks and density in
                             ``make signoff`` (4,838 s)
LVS                          28 of 28 items pass
Power, video workload        45.30 mW (typical corner)
Static drop, video           0.185% VDD (2.22 mV), 0.178% VSS (2.13 mV)
Power, MBIST workload        25.89 mW (``make power-mbist``)
Static drop, MBIST           0.189% VDD (2.27 mV), 0.181% VSS (2.17 mV)
Utilization                  52.94% (cells 777,414 um2)
Coverage                     100% of lines, 99.2% of branches
Mutants                      26 of 30 and 15 of 20 caught
===========================  ===============================================

The seven own checks passed in ``make signoff`` (scan shift, scan capture
with 96 patterns at the slow and the fast corner, four-state reset,
latency, TM2.bR spacing, floorplan and utilization, and the six MBIST runs
with slow-corner delays), and the release run's faults check caught the
planted fault of each of them.

4. What went unchecked
======================

The SRAMs and pads are black boxes to DRC and LVS (976 markers inside
them, where a bond pad meets its I/O cell, are not counted by the
sign-off command), the antenna check has no gate area for the pad inputs
and bond pads, the static drop leaves out the pads' own current, and the
kit's RC rules are nominal only, so the slow and fast corners scale every
capacitance by 1.12 and 0.88. The bench misses four of the 30 mutants
(``u_core.u_mbist.pass`` and ``u_core.stage2_sos`` without reset, an
inverted ``A_BIST_CLK`` on ``u_hist.u_mem2``, and one stuck bit of a
slot's ``claim_error`` complement) and five of the 20 in control logic (an
inverted ``claim_active`` condition in the association array, an inverted
write-count bit in the video output, an inverted ``start_hit`` of a slot,
a stuck ``span`` compare in the predictor and a stuck ``drop`` term of a
slot's ``valid``); they stay as listed misses, and both bars are met. The hand-off read-back's setup figure
(-0.163 ns) does not match sign-off's and was not traced.
