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
``irb_chip_CORNER.lib``              Timing model, one per corner                     ``write_timing_model`` in the func mode
``irb_chip_CORNER.spef``             Parasitics, one per corner                       ``extract_parasitics`` with the kit's RC
                                                                                      rules, in that corner's session
``irb_chip.v``                       Netlist without supply pins                      ``write_verilog``
``irb_chip_pg.v``                    Netlist with supply pins                         ``write_verilog -include_pwr_gnd``
``irb_chip_MODE.sdc``                Constraints, one self-contained file per mode    ``write_sdc`` after the mode's SDC is read
                                                                                      on the final database
``irb_chip_pinout.csv``              The 72 pads with edge, order, cell, signal and   ``scripts/pinout_table.py``
                                     bond pad centre
``MANIFEST.txt``                     Listing of the above                             The make target
===================================  ===============================================  ===========================================

Before the listing is written, OpenSTA reads the views back. Each timing
model must load and cover every port, the slow SPEF and all five SDC files
must resolve on ``irb_chip.v`` without a warning, and the func mode's worst
slack at the slow corner is printed. Any failed step fails the target.

2.2 Timing model
----------------

The timing model describes the func mode only. It is written from the
func SDC with clocks propagated and source latency zero. Two changes are
made to that SDC for the model. The input driving cells are left out,
because ``write_timing_model`` would otherwise add the driver's delay at
each clock port to every arc. The generated clock ``vout_clk`` is left out
too, because the model writer would time the ``vout_clk`` output against
``vout_clk`` itself.

The model contains the following arcs:

- Each clock input (``clk``, ``smp_clk``, ``tck``) carries the least and the
  greatest insertion delay to its registers as clock tree path arcs.
- Each synchronous input has scalar setup and hold values against its clock,
  the worst over the registers that it reaches, for an ideal input edge.
- Each registered output has a clock-to-output table over loads of 2 to
  30 pF, with late values only.
- ``vout_clk`` has one combinational, positive-unate arc from ``smp_clk``,
  with the rise taken from the rising edge and the fall from the falling
  edge.

``write_timing_model`` writes two edge arcs for a forwarded clock, each with
one table measured against the wrong edge. ``flow/forwarded_clock.py``
replaces them with the single arc above, so that a generated clock can be
defined on the model's ``vout_clk`` pin.

The model leaves out every path inside the chip, so the clock domain
crossings (the video FIFOs and the MBIST control and status) and their
one-period bounds are not in it. The SPI inputs, ``rst_n`` and ``trst_n``
appear only as setup arcs against the clocks of the registers that they
reach, with no hold. These pins are asynchronous, and those arcs must not be
used as an interface budget. ``test_mode`` and ``scan_en`` have no arcs, since
the func mode holds them low. Port delays, loads, derates and uncertainty
of the SDC are not in the model, and the output arcs have no early values,
so hold at the receiving side is judged from the netlist and SPEF. The
supply ports appear as plain input pins without ``pg_pin`` groups, and the
cell area is the summed area of the cells, not the die.

2.3 Parasitics
--------------

The SPEF files are extracted with ``IHP_rcx_patterns.rules``, the kit's
RC rules for OpenRCX that sign-off reads. They hold a single nominal
corner, and no minimum or maximum RC corner is available. Sign-off times the slow corner
with every extracted capacitance scaled by 1.12 and the fast corner by
0.88, and the flow's repairs use the same scales. The hand-off SPEF files
carry them in their capacitance unit (``*C_UNIT 1.12 PF`` in the slow file,
``1 PF`` in the typical, ``0.88 PF`` in the fast), which every SPEF reader
multiplies into each capacitance; the resistances are the same in all
three. Each corner's timing model is made with its own SPEF, so it carries
the same scale. Coupling capacitance below 0.1 fF is grounded.

2.4 Constraints
---------------

Each mode's SDC is read on the final database with the slow corner's
Liberty and written out again, so every sourced file is expanded and every
``all_registers`` list is resolved to the names of the final netlist. Clocks
are propagated. The files keep the board load of 10 pF on every output and
the ``sg13g2_buf_4`` driver on every input.

2.5 Layout views and netlists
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

6. Start-up and resets
======================

After power-up, ``rst_n`` must be held low for at least four cycles of the
slower of ``clk`` and ``smp_clk`` (80 ns with ``smp_clk`` at 50 MHz), with
both clocks running. ``trst_n`` must be held low for at least one ``tck``
cycle (50 ns at 20 MHz). After ``rst_n`` rises, the ``clk`` domain leaves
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
delays after the falling edge of ``spi_sclk``. It is driven low while
``spi_cs_n`` is high, so several slaves on one ``miso`` line need an
external multiplexer.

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
and the memory fill follows. The SPI port keeps working during MBIST, and
``STATUS.VOUT_UNF`` is set after every run that was entered without
``rst_n``.

10. Open items
==============

None. The layout of release 1.1, which ``make signoff`` built from a clean
checkout (flow of commit 7299988, flow variant ``chip``), passed the
sign-off command's whole run, and the project's pending list is empty.
What the checks leave out is listed below.

- The SRAMs and pads are black boxes to DRC and LVS.
- The antenna check has no gate area for the pad inputs and bond pads.
- The static drop leaves out the pads' own current.
- The kit's RC rules are nominal only, so the slow and fast corners scale
  every capacitance by 1.12 and 0.88.

The timing views of section 2 describe this layout. Their own read-back
gives the func mode's slack from the models and the hand-off SPEF, which
need not equal the sign-off figure (+0.057 ns at the slow corner).
