.. ===========================================================================
.. integration.rst  Hand-off views and integration notes
.. ===========================================================================

=============================================
Lawton-IRB hand-off and integration notes
=============================================

1. Chip
=======

``irb_chip`` is one flat level in IHP SG13G2 on a square die of
2,412 x 2,412 um. It holds the core, ten SRAM macros and a ring of 72 pads
with the kit's seal ring and fill. The ports, registers and test data
registers are specified in the Lawton-IRB interface specification, and the
function in the functional specification.

The hand-off views are built from the final database of one flow variant by
``make handoff FLOW_VARIANT=...`` into ``build/handoff/VARIANT``. Nothing in
that folder is committed. ``MANIFEST.txt`` lists every file with its size
and SHA-256 sum, the commit of the tree that wrote the views, whether that
tree differed from the commit, and the date of the database. The commit is
that of the scripts, not necessarily the one that built the database.

2. Hand-off views
=================

2.1 Files
---------

The views are listed below. Each OpenROAD session reads the final database
afresh, and every timing view is written in a session of its own, because
with several corners loaded a view takes the slow corner's clock latencies.

===================================  ===============================================  ===========================================
File                                 Content                                          Made by
===================================  ===============================================  ===========================================
``irb_chip.gds``                     Layout with seal ring and fill                   Copy of the flow's sealed and filled GDS,
                                                                                      checked for the seal ring and fill cells
``irb_chip.lef``                     Abstract of the chip                             ``write_abstract_lef -bloat_occupied_layers``
``irb_chip_CORNER.lib``              Timing model of the func mode, one per corner    ``write_timing_model``, then
                                                                                      ``flow/model_ocv.py`` and
                                                                                      ``flow/forwarded_clock.py``
``irb_chip_shift_CORNER.lib``        Timing model of the shift mode, one per corner   As above, from the shift SDC
``irb_chip_CORNER.spef``             Parasitics, one per corner                       ``extract_parasitics`` with the kit's RC
                                                                                      rules, in that corner's session
``irb_chip.v``                       Netlist without supply pins                      ``write_verilog``
``irb_chip_pg.v``                    Netlist with supply pins                         ``write_verilog -include_pwr_gnd``
``irb_chip_MODE.sdc``                Constraints, one self-contained file per mode    ``write_sdc`` after the mode's SDC is read
                                                                                      on the final database
``irb_chip_clocks.csv``              Insertion delay and skew of each clock, for      ``scripts/clock_insertion.tcl``
                                     each mode and corner
``irb_chip_pinout.csv``              The 72 pads with edge, order, cell, signal and   ``scripts/pinout_table.py``
                                     bond pad centre
``MANIFEST.txt``                     Listing of the above                             The make target
===================================  ===============================================  ===========================================

The views are timed with the Liberty files that sign-off reads. The
standard cells are the files that ``flow/liberty.mk`` sets, and the pads
and SRAMs are the kit's. From release 2.0 on, that setting is the kit's
own ``sg13g2_stdcell`` files (revision 0.1.4). Release 1.2 (commit
9dd6dcb) was closed, signed off and written with the flow platform's
copies (revision 0.1.3), and with 0.1.4 its worst func setup slack at the
slow corner reads -0.163 ns instead of +0.057 ns. The integrator must use
the same files, which each corner's
``work/liberty_CORNER.txt`` lists. Before the listing is written, the views
are read back (section 2.3), and any failed step fails the target.

2.2 Timing models
-----------------

The func model is written from the func SDC with clocks propagated and
source latency zero, and the shift model from the shift SDC in the same
way, for the scan ports. Three changes are made to each SDC for the model.
The input driving cells are left out, because ``write_timing_model`` would
otherwise add the driver's delay at each clock port to every arc. The
generated clock ``vout_clk`` is left out too, because the model writer would
time the ``vout_clk`` output against ``vout_clk`` itself. The port delays
are left out, because the model writer sets them aside in any case.

``write_timing_model`` also sets the SDC's derates aside, so its arcs lack
the 5% on-chip variation that sign-off applies. The models are therefore
finished in two steps. ``flow/model_ocv.py`` writes into each setup and
hold arc the margin measured again in the same session with the derates in
force, as the model writer takes it: the data delay from the port, less the
capture clock's latency, plus the library check. Each clock-to-output table
and the greatest clock insertion delay are scaled by the late derate (1.05),
and the least insertion delay by the early derate (0.95), which is exact
because the derates apply alike to every cell and net. With the derates
taken out, the measured margins equal the model writer's to 0.01 ps.
``flow/forwarded_clock.py`` then replaces the two edge arcs that the model
writer gives the forwarded clock, each with one table measured against the
wrong edge, by one arc.

The models contain the following arcs:

- Each clock input (``clk``, ``smp_clk``, ``tck``) carries the least and the
  greatest insertion delay to its registers as clock tree path arcs.
- Each synchronous input has scalar setup and hold values against its clock,
  the worst over the registers that it reaches, for an ideal input edge.
- Each registered output has a clock-to-output table over loads of 2 to
  30 pF, with late values only.
- ``vout_clk`` has one combinational, positive-unate arc from ``smp_clk``,
  with the rise taken from the rising edge and the fall from the falling
  edge. In the shift model it also has a clock-to-output arc from ``tck``,
  since the SCAN_CTRL register gates it in test mode.
- In the shift model, the scan inputs ``vin_data[7:0]`` have setup and hold
  values against the clock of the register that each feeds, ``smp_clk``
  for bits 6 to 0 and the falling edge of ``tck`` for bit 7, and the scan
  outputs have clock-to-output tables from ``clk`` (``vout_data[3:0]``) and
  ``smp_clk`` (``vout_data[7:4]``). The tester runs the three clocks in
  phase, so the values add directly.

The models leave out every path inside the chip, so the clock domain
crossings (the video FIFOs and the MBIST control and status) and their
one-period bounds are not in them. The SPI inputs, ``rst_n`` and
``trst_n`` appear only as setup arcs against the clocks of the registers
that they reach, with no hold. These pins are asynchronous, and those arcs
must not be used as an interface budget. In the func model ``test_mode``
and ``scan_en`` have no arcs, since the func mode holds them low. Port
delays, loads and uncertainty of the SDC are not in the models, and the
output arcs have no early values, so hold at the receiving side is judged
from the netlist and SPEF. The supply ports appear as plain input pins
without ``pg_pin`` groups, and the cell area is the summed area of the
cells, not the die.

2.3 Read-back
-------------

``make handoff`` reads the views back in OpenSTA and fails on any of the
following:

- a warning while the netlist, the slow SPEF and the five SDC files are
  read together, such as a name that the netlist lacks, or while any model
  is loaded;
- a model that lacks a port or the one forwarded-clock arc;
- a worst setup or hold slack, of any mode at any corner, that differs by
  more than 10 ps from sign-off's figure in the report of the sign-off run
  (``build/signoff/irb_chip/report.json``), which must be of the same
  database by its SHA-256;
- a model check value or clock-to-output value that differs by more than
  10 ps from the flat timing of the same paths on the written netlist and
  SPEF, at each load point of the tables, or an arc on one side without a
  path on the other.

Both sides of each comparison time the same netlist, parasitics and
constraints, so they differ only by the rounding of written numbers, which
is below 1 ps. The tolerance of 10 ps is a fifth of the least slack that
sign-off reports for this layout and 0.12% of the ``clk`` period, so a view
that passes cannot turn a met check into a failed one by more than that.
Each check was seen to fail once on a bad input, with the fast SPEF read as
the slow one, with the models as ``write_timing_model`` writes them, and
with the report of another layout (run record *Hand-off views*,
section 7).

2.4 Parasitics
--------------

The SPEF files are extracted with ``IHP_rcx_patterns.rules``, the kit's
RC rules for OpenRCX that sign-off reads. They hold a single nominal
corner, and no minimum or maximum RC corner is available. Sign-off times the slow corner
with every extracted capacitance scaled by 1.12 and the fast corner by
0.88, and the flow's repairs use the same scales. The hand-off SPEF files
carry them in their capacitance unit (``*C_UNIT 1.12 PF`` in the slow file,
``1 PF`` in the typical, ``0.88 PF`` in the fast), which every SPEF reader
multiplies into each capacitance. The resistances are the same in all
three. Each corner's timing models are made with its own SPEF, so they
carry the same scale. Coupling capacitance below 0.1 fF is grounded.

2.5 Constraints
---------------

Each mode's SDC is read on the final database with the slow corner's
Liberty and written out again, so every sourced file is expanded and every
``all_registers`` list is resolved to the names of the final netlist. Clocks
are propagated. The files keep the board load of 10 pF on every output and
the ``sg13g2_buf_4`` driver on every input.

The committed SDC files hold no ``set_multicycle_path``, ``set_min_delay``
or ``set_clock_groups``. The five modes read 17 path exceptions, 12
``set_case_analysis`` settings and one ``set_disable_timing``, the 30
exceptions that sign-off counts. ``irb_chip_flow.sdc`` adds eight more,
which only the flow's placement and repair read. The endpoints of each path
exception were counted on the final database of release 1.1 with the slow
Liberty and the sign-off SPEF, in one OpenSTA session for each mode, and
each count equals the one in the sign-off run's exception audit of the same
layout.

2.5.1 Path exceptions
~~~~~~~~~~~~~~~~~~~~~

The path exceptions of the sign-off modes and the endpoints that each
covers are given below. All bounds are 8.51 ns, one ``clk`` period, and
every ``set_max_delay`` has ``-ignore_clock_latency``.

=====  ======================  =======================  ==========================================  ===========
No.    File, line              Modes                    Command in short                            Endpoints
=====  ======================  =======================  ==========================================  ===========
E1     ``async`` 15            all five                 max delay from ``spi_sclk``, ``spi_cs_n``,  8
                                                        ``spi_mosi``
E2     ``async`` 17            all five                 false hold from the same inputs             8
E3     ``async`` 21            all five                 max delay to ``spi_miso``                   1
E4     ``async`` 23            all five                 false hold to ``spi_miso``                  1
E5     ``async`` 33            all five                 max delay from ``rst_n``, ``trst_n``        81, or 4,964
                                                                                                    in shift and
                                                                                                    capture
E6     ``async`` 35            all five                 false hold from the same resets             as E5
E7     ``crossings`` 12        func, mbist, jtag        max delay ``smp_clk`` to ``clk``            37
E8     ``crossings`` 14        func, mbist, jtag        false hold ``smp_clk`` to ``clk``           37
E9     ``crossings`` 17        func, mbist, jtag        max delay ``clk`` to ``smp_clk``            40
E10    ``crossings`` 19        func, mbist, jtag        false hold ``clk`` to ``smp_clk``           40
E11    ``crossings`` 25        func, mbist, jtag        max delay ``tck`` to ``clk``                3
E12    ``crossings`` 27        func, mbist, jtag        false hold ``tck`` to ``clk``               3
E13    ``crossings`` 31        func, mbist, jtag        max delay ``clk`` to ``tck``                12
E14    ``crossings`` 33        func, mbist, jtag        false hold ``clk`` to ``tck``               12
E15    ``capture`` 25          capture                  false hold ``clk`` to the registers of      434
                                                        ``smp_clk`` and ``tck``
E16    ``capture`` 27          capture                  false hold ``smp_clk`` to the registers     37
                                                        of ``clk`` and ``tck``
E17    ``capture`` 29          capture                  false hold ``tck`` to the registers of      3
                                                        ``clk`` and ``smp_clk``
=====  ======================  =======================  ==========================================  ===========

The file names are shortened from ``irb_chip_NAME.sdc``. E5 and E6 cover
more endpoints in shift and capture because test mode lets ``rst_n`` drive
every reset pin directly.

The reason of each exception, taken from its SDC comment, and the check
that stands behind it are given below. A bench check runs on the RTL
without delays unless the table says otherwise.

=====  ==========================================  ==========================================================
No.    Reason                                      Proof or assertion
=====  ==========================================  ==========================================================
E1     The SPI inputs are sampled by two-flop      None. Sign-off's crossing check finds the two-flop
       synchronizers on ``clk`` and carry no       synchronizers of the SPI inputs, but it checks
       clock, so only their wire delay to the      structure only, and no assertion covers the bound.
       first stage is bounded.
E2     An input without a launching clock has      None, as for E1.
       no hold relation.
E3     The master reads ``spi_miso`` several       The bench's SPI master samples ``spi_miso`` on the rising
       core cycles after it changes.               edge of ``spi_sclk`` and again five ``clk`` periods after
                                                   the falling edge before it, and fails the run when the two
                                                   samples differ (``test=spi``). Finding R14 of the design
                                                   review record names the same run.
E4     The late sampling leaves no hold risk.      As for E3.
E5     ``rst_n`` is asserted asynchronously and    Partly. Sign-off's crossing check finds the reset
       released through synchronizers, or          synchronizers of ``rst_n``. Its other crossings of
       directly in test mode.                      ``rst_n`` (4,888) and those of ``trst_n`` (74) are listed
                                                   with a reason. ``test=resets`` pulses both resets at several
                                                   phases. ``make proofs`` (run ``tap_reset``) covers the
                                                   ``trst_n`` release with ``tms`` high (section 2.5.5). In
                                                   shift and capture the tester holds both resets high.
E6     The resets have no launching clock.         As for E5.
E7     The input FIFO pointers cross as Gray       Sign-off's crossing check finds the pointer synchronizers
       codes through two-flop synchronizers and    (20 crossings) and the words qualified by them (288
       the words are qualified by them, so only    crossings). ``make proofs`` (run ``gray``) proves the Gray
       the skew between bits is bounded.           code of both pointers. The throughput and workload replays
                                                   pass the whole stream through the FIFO.
E8     Unrelated clocks have no hold relation at   As for E7.
       the synchronizers.
E9     The output FIFO pointers and words, and     The crossing check finds the output FIFO's synchronizers
       the fill done flag, cross as for E7.        (5), its qualified words (288) and the fill done
                                                   synchronizer (3). ``make proofs`` (run ``gray``) proves the
                                                   Gray code of the pointers and of the write count.
E10    As for E8.                                  As for E9.
E11    The MBIST mode bit and start level pass     The crossing check finds the mode bit's synchronizer (3
       two-flop synchronizers into ``clk``.        crossings). The six gate-level MBIST runs with slow-corner
                                                   delays pass on the release 1.1 netlist.
E12    As for E8.                                  As for E11.
E13    The MBIST status is read in ``tck`` only    The crossing check finds the status qualified by the done
       after a synchronized done flag, so it is    flag (11 crossings). ``test=mbist`` requires PASS and FAIL
       stable when captured.                       to read zero until DONE, and ``test=resets`` captures
                                                   the register while the TAP synchronizes DONE. The gate-level MBIST
                                                   runs read the result through ``tdo`` with slow-corner delays.
E14    Data held stable has no hold relation.      As for E13.
E15    The tester pulses the clock of one domain   The scan capture simulation on the final netlist passes
       only in each capture cycle, so the two      96 patterns, one pulsed clock each, at the slow and the
       ends of a path between domains never        fast corner with no wrong bit. Pulsing ``clk`` and
       pulse together.                             ``smp_clk`` together makes it fail on four pointer bits
                                                   (run record *Scan capture simulation on the final
                                                   netlist*, section 5).
E16    As for E15.                                 As for E15.
E17    As for E15.                                 As for E15.
=====  ==========================================  ==========================================================

2.5.2 Mode settings
~~~~~~~~~~~~~~~~~~~

The constants and the disabled arcs that set up each mode are given below.

=====  ===========================  =====================  =================================  ===================================
No.    File, line                   Modes                  Setting                            Reason
=====  ===========================  =====================  =================================  ===================================
M1     ``func`` 10, ``jtag`` 10,    func, jtag, mbist      ``test_mode`` 0                    Outside the scan modes.
       ``mbist`` 10
M2     ``func`` 12, ``jtag`` 12,    func, jtag, mbist      ``scan_en`` 0                      Outside the scan modes.
       ``mbist`` 12
M3     ``func`` 14                  func                   ``u_mbist_mode_buf/X`` 0           The synchronized MBIST mode bit is
                                                                                              clear in functional operation.
M4     ``mbist`` 14                 mbist                  ``u_mbist_mode_buf/X`` 1           The bit is set for the whole run.
M5     ``shift`` 10, 12             shift                  ``test_mode`` 1, ``scan_en`` 1     Scan enable selects the chains and
                                                                                              opens every clock gate.
M6     ``capture`` 10, 12           capture                ``test_mode`` 1, ``scan_en`` 0     Scan enable is low for the
                                                                                              capture pulse.
D1     ``scan_inputs`` 12           func, jtag, mbist,     arc A to X of the eight            The first flip-flop of a chain takes
                                    capture                ``u_scan_in_buf_*`` cells          its scan input only while
                                                                                              ``scan_en`` is high.
=====  ===========================  =====================  =================================  ===================================

``u_mbist_mode_buf`` sits in ``u_core.u_testctl``. The board must tie
``test_mode`` and ``scan_en`` low (section 9), which M1 and M2 rely on, and
the chip does not check it. D1 removes the paths into eight scan data pins,
``tdo_core_reg/SCD`` and ``u_core.u_vin.pad_word[0]_reg/SCD`` to
``pad_word[6]_reg/SCD``, so that ``vin_data[7]`` is not timed into the
falling-edge TDO flip-flop at the head of the TAP chain. Shift mode does
not read D1 and times these paths with all clocks in phase, and the scan
shift simulation on the final netlist passes 877 cycles through all eight
chains.

2.5.3 Flow constraints
~~~~~~~~~~~~~~~~~~~~~~

The exceptions that ``irb_chip_flow.sdc`` adds for placement and repair are
given below. That file leaves ``test_mode``, ``scan_en`` and the MBIST mode
bit free, and sign-off does not read it.

=====  ============  ===========================================  ===========  ====================================
No.    Line          Command in short                             Endpoints    Reason
=====  ============  ===========================================  ===========  ====================================
F1     21            max delay 8.51 ns from ``test_mode``,        10,199       A tester changes the pins between
                     ``scan_en`` to all registers                              clock pulses.
F2     24            false setup from the test pins to all        19           The pins only switch the output
                     outputs                                                   muxes between modes.
F3     26            false hold from the test pins                10,388       A static pin has no hold relation.
F4     34            false setup ``tck`` to ``vout_clk``          10           TAP registers reach the video outputs
                                                                               only through the test-mode muxes.
F5     45            max delay 20 ns from ``vin_data[7:0]`` to    1            Half the shift period for the TAP
                     ``tck``                                                   chain's scan input.
F6     47            false hold, same points                      1            Unrelated clocks at the chain head.
F7     58            max delay 40 ns ``clk`` to                   4            The shift period bounds chain ends
                     ``vout_data[7:0]``                                        in ``clk``.
F8     60            false hold, same points                      4            Unrelated clocks at the scan outputs.
=====  ============  ===========================================  ===========  ====================================

F2 was counted from the fanout of the test pins, since both of its sides
are false. In the flow's constraints E5 and E6 cover 4,964 endpoints, E9
and E10 cover 824 and E13 and E14 cover 91, because the pins are free
there. None of F1 to F8 has a proof or assertion. Each sign-off mode times
the same paths with the pins held, which is the argument the comments give.

2.5.4 Endpoint totals
~~~~~~~~~~~~~~~~~~~~~

The timed and excepted endpoints of each mode are given below. An endpoint
is counted once for each path exception that covers it.

=========  ==========  ==========  ==========
Mode       Timed       Excepted    Exceptions
=========  ==========  ==========  ==========
func       16,237      364         14
shift      16,220      9,946       6
capture    16,212      10,420      9
mbist      16,238      364         14
jtag       16,239      364         14
All        81,146      21,458
=========  ==========  ==========  ==========

The sums equal sign-off's figures of 81,146 timed and 21,458 excepted
endpoints.

2.5.5 Exceptions without a proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following exceptions within one clock have no proof or assertion, or
one that covers part of them only.

- E1 and E2 on the SPI inputs, which are timed against ``clk``. Only the
  synchronizer structure is checked.
- E5 and E6 on ``rst_n`` against ``clk`` and ``trst_n`` against ``tck``.
  The ``rst_n`` synchronizers are checked, and the direct test-mode resets
  are listed and not verified. For ``trst_n``, ``make proofs`` (run
  ``tap_reset``) shows that with ``tms`` high at every rising ``tck``
  edge from the release on, the TAP's state, instruction, shift and mode
  registers and ``tdo`` hold their reset values whatever the release's
  alignment to ``tck``, and that the done synchronizer's second stage and
  the result registers keep theirs at the first edge after it. With ``tms``
  low, the TAP rests instead on the release time that the interface
  specification asks of the board (section 6), which leaves more than E5's
  8.51 ns before the next rising edge, so no edge races the release. That
  bound on the skew between the TAP's flip-flops is not proven.
- F1 and F3 on the test pins into ``clk`` registers, in the flow's
  constraints only.

E3 and E4 rest on the bench's two-sample check of ``spi_miso``. The
crossing exceptions E7 to E14 and the capture exceptions E15 to E17 lie
between clocks, and their checks are those in the table above. The Gray
coding that E7 to E10 rely on is proven by ``make proofs`` (run ``gray``):
the write and read pointers of both FIFOs, and the output FIFO's write
count that crosses into ``smp_clk``, change by at most one bit per clock
of their own domain from reset, for any push and pop sequence. Each
domain is proven with its own clock alone and the other side's
synchronized pointer free.

2.6 Layout views and netlists
-----------------------------

In the abstract, the signal pins are the 70 um bond pads on TopMetal2. The
supply pins hold their bond pads, and ``VDD`` and ``VSS`` also the core ring
and straps on TopMetal1 and TopMetal2. One obstruction covers the die inside
the seal ring (70 to 2,342 um) on Metal1 to TopMetal2.

Both netlists are flat, with the hierarchy kept in escaped names, and leave
out the core fill, pad fill, corner and bond pad cells, which have no
function. The antenna diodes stay, because the SPEF holds their pins.

3. Corners and modes
====================

The corners are those of the kit, with the pad ring's and the SRAMs'
Liberty at the same corner, as given below. The SRAMs have no fast view at
-40 C, so their -55 C view stands in. Setup targets are taken at the slow
corner and hold targets at every corner.

=================  ========  ==========  ============
Corner             Core      IO supply   Temperature
=================  ========  ==========  ============
slow_1p08V_125C    1.08 V    3.0 V       125 C
typ_1p20V_25C      1.20 V    3.3 V       25 C
fast_1p32V_m40C    1.32 V    3.6 V       -40 C
=================  ========  ==========  ============

The modes and their clock periods are given below.

=========  ===========  =========  ============  ========  ==========  ========
Mode       test_mode    scan_en    MBIST mode    clk       smp_clk     tck
=========  ===========  =========  ============  ========  ==========  ========
func       0            0          0             8.51 ns   20 ns       50 ns
jtag       0            0          free          8.51 ns   20 ns       50 ns
mbist      0            0          1             8.51 ns   20 ns       50 ns
shift      1            1          free          40 ns     40 ns       40 ns
capture    1            0          free          40 ns     40 ns       40 ns
=========  ===========  =========  ============  ========  ==========  ========

``vout_clk`` is ``smp_clk`` forwarded and has its period in every mode.

4. Supplies and pads
====================

The core runs from 1.2 V (1.08 V at the slow corner) on six ``VDD`` and six
``VSS`` pads, three of each on the north and south edges. The IO ring runs
from 3.3 V on nine IO supply pads. On the east edge, ``IOVDD`` stands at the
north end and ``IOVSS`` at the south end, next to the 19 video outputs,
which each drive 10 pF. Every output pad is ``sg13g2_IOPadOut30mA`` and
every input pad ``sg13g2_IOPadIn``. Video in is on the west edge, video out
on the east, SPI, JTAG and the test pins on the north, and the core clock
and reset on the south. The pad order and the bond pad centres are tabled
in the interface specification, section 7.

5. Clocks
=========

``clk`` must run at 117.5 MHz or below. ``smp_clk`` may run at any rate up to
50 MHz, and the core keeps up with a sample clock of up to 58.75 MHz. ``tck``
runs at 20 MHz or below. The three clocks need no phase relation. The display
processor takes ``vout_data``, ``vout_sos`` and ``vout_valid`` on the rising
edge of ``vout_clk``, with an output delay of 0 to 8 ns into 10 pF. Video in
is sampled on the rising edge of ``smp_clk`` with an input delay of 0 to
9 ns.

The insertion delay of each clock and its skew to its registers are given
below for the func mode. They were measured by ``scripts/clock_insertion.tcl``
on the final database of release 1.2 (that of release 1.1) with the
hand-off SPEF in ``make handoff`` of commit 9dd6dcb, without
derates, as the late arrival at each register's active clock edge (the
opening edge of a latch). The skew is the greatest less the least latency
over the clock's registers, and the SRAM clock pins are given apart. The
other modes give the same figures, since their case analysis leaves the
clock trees alone. ``vout_clk`` clocks no register, so its figure is the
delay from ``smp_clk`` to its port. ``irb_chip_clocks.csv`` holds every mode
with the pins at each end.

=========  ======================  ======  ================  ================  ================
Clock      Sinks                   Pins    Slow (ns)         Typical (ns)      Fast (ns)
                                           least / greatest  least / greatest  least / greatest
                                           / skew            / skew            / skew
=========  ======================  ======  ================  ================  ================
clk        registers               4,508   2.322 / 4.794     1.438 / 3.024     0.939 / 2.023
                                           / 2.471           / 1.587           / 1.084
clk        SRAM clock pins         11      1.997 / 2.742     1.233 / 1.734     0.801 / 1.154
                                           / 0.745           / 0.502           / 0.353
smp_clk    registers               391     1.891 / 3.069     1.172 / 1.922     0.763 / 1.255
                                           / 1.178           / 0.751           / 0.492
tck        registers               75      1.268 / 2.293     0.791 / 1.434     0.516 / 0.935
                                           / 1.025           / 0.643           / 0.419
vout_clk   port                    1       7.139             4.399             2.996
=========  ======================  ======  ================  ================  ================

Sign-off's own ``clock_skew_ns`` figure for the slow corner is the same
2.471 ns. Its clocks check holds only the registers on port paths, which
stand within 300 ps of their mean arrival.

6. Start-up and resets
======================

After power-up, ``rst_n`` must be held low for at least four cycles of the
slower of ``clk`` and ``smp_clk`` (80 ns with ``smp_clk`` at 50 MHz), with
both clocks running. ``trst_n`` must be held low for at least one ``tck``
cycle (50 ns at 20 MHz) and released as the interface specification,
section 6, requires. After ``rst_n`` rises, the ``clk`` domain leaves
reset on the second rising edge of ``clk``, and the chip then zero-fills its
bitmap, histogram and record memories in about 260 core cycles before it
takes video. Processing starts with the third sweep, once two whole sweeps
are in the history. The registers can be written through SPI from the first
``clk`` cycle after the ``clk`` domain leaves reset. Thresholds, tolerances
and the time base preset should be written while ``CTRL.TRK_EN`` is 0.

7. SPI
======

The SPI port is a mode 0 slave with 24-bit frames. ``spi_sclk`` must stay
below one sixteenth of the ``clk`` frequency, which is 7.34 MHz at
117.5 MHz. ``spi_miso`` is valid at most five ``clk`` cycles plus the pad
delays after the falling edge of ``spi_sclk``. It is also driven low between
frames, so several slaves on one ``miso`` line need an external multiplexer.
The timing of ``spi_cs_n``, ``spi_sclk`` and ``spi_miso`` against ``clk`` is
given in the interface specification, section 3.1.

8. Power
========

Both heavy workloads were run on the final netlist of release 1.1 with
extracted parasitics at the typical corner, the video in
the func mode in the whole sign-off run and the March in the mbist mode in
its own run (``make power-mbist``). Their power and static drop are given
below. The drop is fed from the three ``VDD`` and three ``VSS`` core pads
on each of the north and south edges. The limit is 2% per rail at 1.25
times the heavier workload's power, so 1.6% at its own power.

=============================================  ========  ========  ========
Workload                                       Power     VDD drop  VSS drop
=============================================  ========  ========  ========
Dense-interference video                       45.30 mW  0.185%    0.178%
Concurrent MBIST, first 140 us of the March    25.89 mW  0.189%    0.181%
=============================================  ========  ========  ========

9. Test
=======

``test_mode`` and ``scan_en`` must be tied low on the board. The tester
drives the protocols below.

9.1 Scan shift
--------------

Shift runs with ``test_mode`` and ``scan_en`` high. The tester drives
``clk``, ``smp_clk`` and ``tck`` at 25 MHz and in phase. The eight scan
inputs are ``vin_data[7:0]`` and the eight scan outputs ``vout_data[7:0]``,
each with a quarter period (10 ns) outside the chip. On the final database
of release 1.1, seven chains hold 620 flip-flops and one holds 621, so a
load takes 621 shift cycles. Lockup latches stand where a chain passes from
one clock domain to another and add no cycle. In test mode ``rst_n`` drives
the resets directly, without its synchronizers, and ``trst_n`` resets the
TAP's flip-flops, which are on the chains, so both are held high through
shift and capture.

Writing QUIET in the TAP's SCAN_CTRL register, with ``test_mode`` still low,
holds ``vout_clk``, ``vout_sos``, ``vout_valid``, ``vout_data[15:8]`` and
``spi_miso`` low during scan. The register is not on a chain, so it holds
its value through scan.

9.2 Scan capture
----------------

Capture runs with ``test_mode`` high and ``scan_en`` low. In each capture
cycle the tester pulses the clock of one domain only (``clk``, ``smp_clk``
or ``tck``), a full 40 ns period after the last shift edge. A path between
two domains is then launched by the shift edge and captured by the one
pulsed clock, so no path between domains is captured in the cycle that
launches it. ``scan_en`` changes between clock pulses. In test mode each
SRAM's read-data register takes the macro's data input instead of its
output, so no unknown value from a memory enters a chain. Scan leaves every
register in an arbitrary state, the TAP's included, so both resets are
applied before functional use.

9.3 MBIST through the TAP
-------------------------

MBIST runs with ``test_mode`` and ``scan_en`` low, ``clk`` at 117.5 MHz and
``tck`` at up to 20 MHz. The tester loads the MBIST instruction (0011) and
writes the 14-bit MBIST register least significant bit first, first with
MODE 1 and START 0, then with MODE 1 and START 1. March C- then runs on all
ten macros at once. A run takes about 20,500 core cycles, so the tester
waits about 180 us and then captures the register until DONE reads 1. The
result is taken from one more capture after that, because PASS and FAIL
follow DONE by one ``tck`` cycle and the first capture with DONE set can
still hold the previous run's result. PASS is 1 for a clean run, and the
FAIL bits name the failing macros. A new
run needs START to go low and high again. Writing MODE 0 ends MBIST mode,
and the memory fill follows. The SPI port keeps working during MBIST. The
register values in MBIST mode, ``STATUS.VOUT_UNF`` included, are given in the
interface specification, sections 3.2 and 6.

10. Open items
==============

The layout of release 1.2, which ``make signoff`` built from a clean
checkout of commit 9dd6dcb and which equals the final database of release
1.1, passed the sign-off command's whole run and its release run, and the
project's pending list is empty. The hand-off views of section 2 time as
signed off (section 2.3). What stays open or unchecked is listed below.

- The SRAMs and pads are black boxes to DRC and LVS.
- The antenna check has no gate area for the pad inputs and bond pads.
- The static drop leaves out the pads' own current.
- The kit's RC rules are nominal only, so the slow and fast corners scale
  every capacitance by 1.12 and 0.88.
- The views of release 1.2 are timed with the flow platform's standard
  cell Liberty (revision 0.1.3), as its sign-off is. The kit's revision
  0.1.4 gives -0.163 ns at the slow corner on the same layout. The flow on
  main reads 0.1.4, and release 2.0, built with it, is not yet signed off:
  its detailed routes leave markers over the record memory, which closes
  784 um of the south history row's pin channel (run record *Detailed
  routing over the inner SRAMs at Liberty 0.1.4*).
- Release 1.2 (RTL of commit 1d9e9d5) has three faults that the RTL on
  main repairs (run record *Three RTL faults at the ports and repairs*).
  A TIME_LO read ended early by ``spi_cs_n`` still loads the TIME_HI
  latch. A stale drop can remove a track that was claimed one cycle
  before it. A record readout that races a claim or spawn of its slot can
  join the record word before it with the slot's bits 63:54 after it.
  With release 1.2 a host should read TIME_LO with whole frames only, and
  load a record twice and compare the two reads.
- E1, E2 and the ``rst_n`` part of E5 and E6, and the flow-only F1 and
  F3 have no proof or assertion (section 2.5.5). The ``trst_n`` proof
  needs ``tms`` high at the release, and with ``tms`` low the TAP rests on
  the release time of the interface specification, section 6, and on E5's
  unproven bound.
- The ECO rounds of the flow timed shift-mode hold on parasitics written
  before their clock slew repair added local clock buffers, so 28 shift
  hold delay cells of release 1.2 were sized on stale clock nets. Sign-off
  extracts afresh and passes shift hold at every corner (run record *Stale
  parasitics in the ECO rounds*). The flow on main reads every SPEF onto
  the netlist it was extracted from (run record *ECO rounds on matching
  parasitics*).
- The bench misses two mutants of the sign-off draw, a stuck bit of a
  slot's ``claim_error`` complement and a stuck ``drop`` term of a slot's
  ``valid``, and two more are shown equivalent by proofs that the sign-off
  command does not read (run record *Bench checks for the surviving
  mutants*). A slot proof of ``make proofs`` fails on the first, and the
  whole-core proof for the second was undecided after 1,200 s.
- A shift hold delay cell of 0.633 ns at the slow corner sits on the
  functional D path of ``claim_pri_new[1]_reg`` in release 1.2, for 3 ps
  of shift hold. The flow on main puts shift hold delay on the scan-in
  branch and on a functional input only below zero.
- Release 2.0 carries 24 spare cell groups (run record *Spare cells for
  metal-only changes*). ``make own-spares`` writes the list of every spare
  cell's instance, cell and location from the final database
  (``build/own_checks/6_final/spare_cells.csv``). The list of release 2.0
  comes with its build.
