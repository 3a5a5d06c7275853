.. ===========================================================================
.. handoff.rst  Hand-off views of the final layouts
.. ===========================================================================

==============
Hand-off views
==============

``make handoff`` (``flow/handoff.mk``) built the views of the final
database of flow variant ``main`` (``6_final.odb`` of 2026-12-25 19:56 UTC,
the layout of commit 087a95e) from a tree at commit 9bb3aab with
uncommitted work in it. The fragment is not yet included by the top
Makefile, so it ran as:

.. code-block:: sh

   make -f Makefile -f flow/handoff.mk handoff FLOW_VARIANT=main

Two builds from an empty folder took 5 min 1 s and 3 min 59 s, with one
OpenROAD session at a time on 4 threads. A corner's session took 55 to 73 s
(32 s of it extraction), a mode's 3 to 6 s, the abstract and netlists 13 s,
and the read-back in OpenSTA 24 to 28 s. A run on built views rebuilt
nothing and only rewrote the listing.

1. Views
========

The views built are listed below, with the sizes from ``MANIFEST.txt``.

================================  ============  ==============================================
File                              Bytes         Note
================================  ============  ==============================================
``irb_chip.gds``                  123,540,448   Copy of ``6_final.gds``, seal ring and 11 fill
                                                cells found
``irb_chip.lef``                  22,445        55 pins, one obstruction
``irb_chip.v``                    5,983,704     Without fill, pad fill, corners, bond pads
``irb_chip_pg.v``                 7,445,746     The same with supply pins
``irb_chip_pinout.csv``           4,851         72 pads
``irb_chip_slow_1p08V_125C.lib``  37,843        func mode
``irb_chip_typ_1p20V_25C.lib``    37,750        func mode
``irb_chip_fast_1p32V_m40C.lib``  37,753        func mode
``irb_chip_*.spef``               61,139,744    Each corner, the same RC
``irb_chip_func.sdc``             16,928
``irb_chip_shift.sdc``            15,572
``irb_chip_capture.sdc``          667,603       Register lists written out
``irb_chip_mbist.sdc``            16,928
``irb_chip_jtag.sdc``             16,859
================================  ============  ==============================================

The parasitics are extracted in each corner's session with
``extract_parasitics`` and the platform's ``rcx_patterns.rules``, rather
than read from the flow's SPEF. Apart from the date line, the three SPEF
files are identical to each other and to ``6_final.spef``, since the rules
hold one nominal corner.

The read-back in OpenSTA loaded the three models, the netlist, the slow
SPEF and all five SDC files without a warning:

.. code-block:: text

   handoff_check: func at slow_1p08V_125C, setup -4.394 ns, hold -0.025 ns
   handoff_check: PASS 3 models, netlist, SPEF and 5 modes

This slack comes from the kit's Liberty and the flow's extraction and was
not reconciled with the sign-off figure of -5.262 ns on the same layout.

The slow and typical models of the first build had other SHA-256 sums than
those of the second, at the same sizes. The second build, a rerun of the
slow session on 4 threads and one on 1 thread gave identical files. The
first files were overwritten before they were compared, so the cause,
probably the order of arcs in the written model, is not known.

2. Timing model
===============

The first model, written from the func SDC as it stands, had two faults.
The ``sg13g2_buf_4`` driver that the SDC puts on every input was counted
into every arc. With the generated clock ``vout_clk`` in the SDC, the model
gave the ``vout_clk`` output two arcs related to ``vout_clk`` itself. With
the generated clock taken out, the arcs came from ``smp_clk``, but the
rising-edge arc's fall and the falling-edge arc's rise were measured
against the wrong edge.

The model SDC is now the written func SDC without ``set_driving_cell`` and
without ``vout_clk``, and ``flow/forwarded_clock.py`` joins the two good
tables into one combinational arc from ``smp_clk``. The values at the slow
corner are given below, before with the drivers and the two edge arcs as
``write_timing_model`` wrote them, and after the change (outputs at 2 pF).
The drivers had added 0.25 to 0.30 ns to every clock insertion and
clock-to-output value.

=====================================  ======================  ===========
Arc                                    Before ns               After ns
=====================================  ======================  ===========
``clk`` insertion, least and greatest  1.640, 3.567            1.393, 3.266
``smp_clk`` insertion, greatest        2.296                   1.995
``tck`` insertion, least               0.936                   0.688
``vin_data[0]`` setup                  0.936                   0.888
``vout_data[0]`` from ``smp_clk``      8.916                   8.615
``tdo`` from ``tck`` fall              6.231                   5.871
``vout_clk`` rise and fall, rising     5.761, 30.732           5.459, 5.322
edge arc
``vout_clk`` rise and fall, falling    -9.710, 5.682           in the arc
edge arc                                                       above
=====================================  ======================  ===========

3. Checks seen to fail
======================

Each check was run once on a bad input. A copy of the final database
without the pad ``u_pad_tdi``, then one without its bond pad, a wrong count
and a document without the section gave:

.. code-block:: text

   pinout_table: FAIL 71 pads in the ring, expected 72
   pinout_table: FAIL pad u_pad_tdi has no bond pad
   pinout_table: FAIL 72 pads in the ring, expected 71
   pinout_table: FAIL /tmp/ho/interface_nosection.rst has 0 sections titled Pinout, expected 1

Each exited with status 1 and left the document untouched. The read-back
with the slow model as ``write_timing_model`` wrote it, and the GDS step on
the merged GDS before the seal ring, gave:

.. code-block:: text

   handoff_check: FAIL irb_chip_slow_1p08V_125C.lib: vout_clk has a Reg Clk to Q arc from smp_clk
   handoff_check: FAIL irb_chip_slow_1p08V_125C.lib: 0 combinational arcs from smp_clk to vout_clk, expected 1
   handoff_gds: FAIL irb_chip holds no sealring instance

``make handoff`` on a variant without a final database stopped with
``No rule to make target``. ``make pinout`` on the final database left the
interface specification unchanged.

4. Not built or not checked
===========================

No timing model was written for shift, capture, mbist or jtag, whose timing
is given by the netlist, SPEF and SDC only. No RC corner beyond the kit's
nominal one exists, so the SPEF files do not vary. The model has no
``pg_pin`` groups and no early output delays. The GDS was copied, not run
through DRC or LVS again, and the abstract and netlists were read only by
OpenSTA, not by a consumer's place-and-route or simulator. No CDL netlist
was written. The listed commit is that of a dirty tree, in which other
flow work was under way, and the database predates it. Timing is not
closed, so every timing view describes the current layout only.

5. Release layout
=================

``make handoff FLOW_VARIANT=closecr`` was run again from the clean checkout
of the release commit 27b3f41, on the final database that ``make signoff``
built from the clean checkout of commit 5ac3e7c (``6_final.odb`` of
2026-12-26 11:27 UTC, 101,646,665 bytes), beside the sign-off runs and at a
lower priority. The listing gives the commit as clean. The sizes differ
from section 1 as follows.

================================  ============
File                              Bytes
================================  ============
``irb_chip.gds``                  131,970,870
``irb_chip.v``                    6,063,402
``irb_chip_pg.v``                 7,551,754
``irb_chip_slow_1p08V_125C.lib``  37,836
``irb_chip_*.spef``               57,997,638
``irb_chip_capture.sdc``          667,687
================================  ============

The read-back in OpenSTA passed:

.. code-block:: text

   pinout_table: PASS 72 pads (north 19 east 21 south 11 west 21)
   handoff_check: func at slow_1p08V_125C, setup -0.823 ns, hold 0.115 ns
   handoff_check: PASS 3 models, netlist, SPEF and 5 modes

As in section 1, this slack comes from the kit's Liberty and the flow's
nominal extraction, and it is not the sign-off figure (-1.325 ns on the
same layout).

6. Release 1.1 layout
=====================

``make handoff`` was run from the clean checkout of commit dd2a1d2, on the
final database that ``make signoff`` built from the clean checkout of the
run record *make signoff from a clean checkout, flow variant chip*,
section 5 (``6_final.odb`` of 2026-12-27 21:33 UTC, 103,044,820 bytes),
beside the release run and at a lower priority. The listing gives the
commit as clean. A first run from the checkout of that build stopped at
the typical corner, where a scale of 1 left the SPEF text unchanged and
the scaling read it as a missing capacitance unit; commit 1316000 fixed
the test. From dd2a1d2 on, the SPEF files are extracted with
``IHP_rcx_patterns.rules``, the rules that sign-off reads, in place of the
platform's ``rcx_patterns.rules``. The sizes that differ from section 1
are given below.

================================  ============
File                              Bytes
================================  ============
``irb_chip.gds``                  132,271,364
``irb_chip.v``                    6,183,976
``irb_chip_pg.v``                 7,699,688
``irb_chip_slow_1p08V_125C.lib``  37,853
``irb_chip_*.spef``               58,235,575 (typical 58,235,572)
``irb_chip_capture.sdc``          667,687
================================  ============

The read-back in OpenSTA passed:

.. code-block:: text

   pinout_table: PASS 72 pads (north 19 east 21 south 11 west 21)
   handoff_check: func at slow_1p08V_125C, setup -0.163 ns, hold 0.047 ns
   handoff_check: PASS 3 models, netlist, SPEF and 5 modes

The read-back's setup figure was -0.163 ns with either rules file, while
sign-off reads +0.057 ns on the same layout. The read-back times the
written func SDC on the hand-off netlist and slow SPEF alone, and the
cause of the difference was not traced, so its figure is no timing
sign-off of the views. The pad table is the same file as before (same
SHA-256), so the pinout section of the interface document is unchanged.

7. Read-back against sign-off
=============================

The read-back of section 6 printed -0.163 ns of func setup slack at the
slow corner, against +0.057 ns from sign-off on the same database. Its
worst endpoint, ``u_core.u_assoc.gen_slot[4].u_slot.centre[27]_reg/D``
from ``gen_slot[0].u_slot.claim_arrival[2]_reg``, was timed again with
each input of the read-back exchanged in turn for sign-off's. The hand-off
slow SPEF equals sign-off's slow SPEF apart from the date line, the clocks,
uncertainty, derates, driving cells and loads of the written func SDC
equal those of sign-off's effective SDC, and the netlist is written from
the same database. The Liberty files differ. Sign-off reads the flow
platform's ``sg13g2_stdcell`` files (revision 0.1.3, dated June 2025), the
files that the flow closed the layout with, while the hand-off took the
kit's ``libs.ref`` copy (revision 0.1.4, dated November 2025). The SRAM
files that sign-off reads are the kit's, content for content, and the
pads are the kit's in both.

The same path with the two Liberty sets is compared below (slow corner,
read-back views).

===============================  ============  ============  ==========
Item                             Kit 0.1.4     Flow 0.1.3    Difference
===============================  ============  ============  ==========
Launch clock at the start pin    4.6539 ns     4.6288 ns     +0.025 ns
Data path, 40 stages             6.6234 ns     6.3886 ns     +0.235 ns
Clock reconvergence pessimism    0.2420 ns     0.2294 ns     +0.013 ns
Library setup time               0.3342 ns     0.3334 ns     +0.001 ns
Slack                            -0.1634 ns    +0.1058 ns    -0.269 ns
===============================  ============  ============  ==========

No stage stands out. The nand3_1, nand3b_1 and xor2_1 stages are 11 to
15 ps slower each in the later revision, and its pin capacitances are
given as ranges, which add about 1 fF to some nets. With the sign-off
Liberty set the read-back's worst func setup slack at the slow corner
became +0.0566 ns, equal to sign-off's figure.

The timing models had a second fault of their own. ``write_timing_model``
sets the SDC's derates aside while it measures, so every arc lacked the
5% on-chip variation that sign-off applies. Against the flat timing of the
same paths, the models as written were short by up to 276 ps on the setup
and hold values and 586 ps on the clock-to-output tables. For
``spi_miso`` the flat comparison must also drop the port's
``set_max_delay -ignore_clock_latency``, which leaves the launching clock's
latency out of the arrival that the model's arc holds.

7.1 Changes
-----------

- ``flow/corner_liberty.tcl`` gives every hand-off session the Liberty set
  that sign-off reads, and ``scripts/clock_insertion.tcl`` uses it too.
- ``flow/model_ocv.py`` writes into each model the setup and hold margins
  measured with the derates in force in the model's session, and scales
  the clock-to-output tables and the insertion delays by the derates.
- A timing model of the shift mode is written for each corner, for the
  scan ports.
- ``flow/handoff_timing.tcl`` times every mode at every corner on the
  written views, and the port paths of each model flat, in one OpenSTA
  session each. ``flow/handoff_compare.py`` holds the slacks to the
  sign-off report of the same database (checked by SHA-256) and the models
  to the flat timing, within 10 ps (integration notes, section 2.3).
- ``irb_chip_clocks.csv`` gives the insertion delay and skew of each clock
  in each mode at each corner.

7.2 Result on the release 1.1 layout
------------------------------------

The changed ``make -f flow/handoff.mk handoff FLOW_VARIANT=chip`` ran on
the final database of release 1.1 (``6_final.odb``, SHA-256 bf7dfaf8...)
with the sign-off report of that build, from a scratch copy of the working
tree that was then committed as the scripts above. The read-back passed:

.. code-block:: text

   handoff_check: PASS 6 models, netlist, SPEF and 5 modes
   handoff_compare: 30 slacks against sign-off, 876 model arcs against flat timing, worst model difference 0.01 ps checks, 0.01 ps outputs
   handoff_compare: PASS within 10 ps

Each of the 30 slacks equalled sign-off's to 0.1 ps. Those of the slow
corner are given below, and the other corners are in the run's
``check.log``.

=========  ===========  ===========
Mode       Setup        Hold
=========  ===========  ===========
func       +0.0566 ns   +0.0810 ns
shift      +1.4650 ns   +0.0746 ns
capture    +1.4650 ns   +0.0810 ns
mbist      +0.0566 ns   +0.0810 ns
jtag       +0.0566 ns   +0.0810 ns
=========  ===========  ===========

The clock table equalled the one measured with sign-off's own SPEF files.
The 15 clock sessions took 6 min 46 s with one session at a time.

7.3 Checks seen to fail
-----------------------

Each check was run once on a bad input: the fast SPEF read as the slow
one, the func model as ``write_timing_model`` writes it (the forwarded
clock arc added), and the report of the release 1.0 layout.

.. code-block:: text

   handoff_compare: FAIL setup slack of func at slow_1p08V_125C: hand-off 0.5555 ns, sign-off 0.0566 ns
   handoff_compare: FAIL hold slack of func at slow_1p08V_125C: hand-off 0.0298 ns, sign-off 0.0810 ns
   handoff_compare: FAIL irb_chip_slow_1p08V_125C: rst_n clk ^ setup rise model -1.6659 ns, flat -1.5013 ns
   handoff_compare: FAIL 342 differences over 10 ps or missing
   handoff_compare: FAIL sign-off report /var/cache/irb_release/signoff/irb_chip/report.json is of another database (build/flow/results/ihp-sg13g2/irb_chip/chip/6_final.odb None, hand-off bf7dfaf8...)

Each exited with status 1.

7.4 Not checked
---------------

The comparison of the models takes each path's data delay, capture
latency and library check from the flat session, the same form in which
the model writer and ``flow/model_ocv.py`` take them, so it checks the
written models against a fresh reading of the views and not the form
itself. The models are still read only by OpenSTA. The kit's later
standard cell revision was not closed against, and its effect on the
other paths was not measured beyond the worst func path.

8. Release 1.2 layout
=====================

``make handoff`` ran from the clean checkout of commit 9dd6dcb on the final
database that ``make signoff`` built from it (run record *Release 1.2 from
a clean checkout*), the database of release 1.1 by its SHA-1. The views
were built first at a low priority beside the sign-off run, from 08:44 to
09:20 UTC, and the read-back followed the sign-off report at 10:15 UTC.
The listing gives the commit as clean. The sizes equal those of section 6,
and the new views are given below.

======================================  ============
File                                    Bytes
======================================  ============
``irb_chip_slow_1p08V_125C.lib``        37,886
``irb_chip_shift_slow_1p08V_125C.lib``  49,028
``irb_chip_clocks.csv``                 9,558
======================================  ============

The read-back passed with every slack equal to sign-off's to 0.1 ps, as in
section 7.2:

.. code-block:: text

   handoff_check: PASS 6 models, netlist, SPEF and 5 modes
   handoff_compare: 30 slacks against sign-off, 876 model arcs against flat timing, worst model difference 0.01 ps checks, 0.01 ps outputs
   handoff_compare: PASS within 10 ps

The pad table and the clock table are the files of section 7.
