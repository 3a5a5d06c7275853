.. ===========================================================================
.. scan_capture.rst  Scan capture simulation on the final netlist
.. ===========================================================================

=============================================
Scan capture simulation on the final netlist
=============================================

The own check ``scan_capture`` (``scripts/scan_capture.py``, target
``own-scan_capture`` in ``tb/capture.mk``) simulates the one-domain capture
of the functional specification, sections 5.1 and 7.1, on a netlist written
from the judged database, with the delays of the final layout at the slow
and the fast corner. It was run on flow variant ``main``, stage
``6_final``.

1. Protocol
===========

Every chain is loaded through ``vin_data[7:0]`` with ``test_mode`` and
``scan_en`` high and all three clocks pulsed together at 25 MHz. One capture
cycle follows with ``scan_en`` low, in which exactly one of ``clk``,
``smp_clk`` and ``tck`` is pulsed. The chains are then unloaded through
``vout_data[7:0]`` while the next pattern is loaded. Both resets are pulsed
once at the start of a run, with ``test_mode`` high, so that SCAN_CTRL holds
QUIET at 0. The cycle timing is listed below.

=============  ===========================================================
Time in cycle  Event
=============  ===========================================================
0 ns           strobe of ``vout_data[7:0]``, next scan input bits, and
               ``scan_en`` and the capture inputs in a capture cycle
10 ns          rising edge of the clocks pulsed in this cycle
30 ns          falling edge
40 ns          end of cycle
=============  ===========================================================

The capture edge therefore comes exactly one period after the last shift
edge, as the capture constraints assume. During capture ``rst_n``,
``trst_n`` and ``test_mode`` are held high. Every other input
(``vin_data[15:0]``, ``vin_sos``, ``vin_valid``, the SPI inputs, ``tms`` and
``tdi``) takes a random level for the whole capture cycle, and is held low
in shift, except ``spi_cs_n``, which is high. Each pattern loads a random
bit into every flip-flop. A run has 32 patterns for each clock, so 96 in
all, from seed 1.

2. Expected responses
=====================

The expected state of every flip-flop after capture comes from
``scripts/gate_eval.py``, not from the simulator. It reads the same
netlist, takes each cell's ``function``, ``ff``, ``latch`` and clock-gate
groups from the kit's Liberty and evaluates all 96 patterns at once in
three-valued logic. A flop is clocked when its ``clocked_on`` expression
rises, so the clock gates, the inverted TAP clock and the lockup latches
follow from the netlist. Falling-edge flops take their data after the
rising-edge flops have switched. Flops are matched to chain positions by
instance name from the database.

Two checks guard the evaluator. After one shift cycle every chain flop must
hold its predecessor's loaded value, which ties the chain order traced in
the database to the netlist, and the flop off the chains must keep its
reset value. A flop of a domain that is not pulsed must not be clocked in
any pattern.

The SRAM outputs are X in the evaluator and in the simulation (the kit's
macro ports with every output driven X). Any flop whose expected value is
X, or whose unloaded bit is X, fails the check. No flop is masked.

3. Timing
=========

``scripts/scan_capture_sdf.tcl`` writes the SDF in one OpenROAD session for
each corner, from ``6_final.odb`` with the corner's Liberty, the port
drivers and loads of the capture constraints (without their case analysis
and derates) and ``6_final.spef``. Icarus annotated this SDF with
``$sdf_annotate``, but a run of 1,863 cycles then took 1,210 s, most of it
in the annotation, against 132 s for the same cycles with the delays in the
netlist. The check therefore turns the SDF into delayed assigns in the
netlist and compiles the cells without their specify blocks. The model is
given below.

=========================  ==============================================================
Cell                       Delay in the simulation
=========================  ==============================================================
Single-input cell          its path plus the wire into its input, exact (buffers,
                           inverters, delay cells, pads)
Other combinational cells  slowest path and input wire at the slow corner, fastest at the
                           fast corner, on the output
Flop, latch, clock gate    clock-to-output path on the output, every input wire on its pin
SRAM                       none (outputs X)
=========================  ==============================================================

The slow corner takes the maximum field of the SDF triples and the fast
corner the minimum. The clock trees consist of buffers and clock gates, so
skew is kept as extracted. The flops sample exactly at the clock edge,
because Icarus runs no timing checks, so a path shows only when data
actually races the clock, and the library's setup and hold windows are not
applied.

4. Results
==========

The target was run as below, with the slow corner alone, since one run of
both corners with 96 patterns each takes about 100 minutes on three
threads.

.. code-block:: sh

   make -f Makefile -f tb/capture.mk own-scan_capture FLOW_VARIANT=main CAPTURE_CORNERS=slow

It passed in 2,939 s, of which 52 s went to the netlist, the evaluator and
the SDF. Each simulation ran 20,525 cycles. The lines of the run follow.

.. code-block:: text

   chains   [620, 620, 620, 620, 620, 620, 620, 621] flops, 1 flop off the chains (u_core.scan_quiet_reg)
   evaluator 47926 gates, 4962 flops, 201 latches, 10 SRAM outputs X, 96 patterns (11 s)
   sdf      slow (max): 96850 cell paths and their wires as 72791 delayed assigns, 1753 SRAM and bond pad wires left out (52 s)
   scan_capture: PASS 96 patterns (32 clk, 32 smp_clk, 32 tck) at slow, 4961 flops each, 2939 s

The flops compared for each pulsed clock are listed below. Every one of the
4,961 chain flops is compared in every pattern. "Never" counts the flops of
the pulsed domain whose clock gate stayed closed in all 32 patterns, so
they were compared only as holding. "Changed" counts the compared bits that
differ from the loaded value.

=========  ========  =========  =========  =====  ======  =======  =====  ===  =======
Clock      Patterns  Compared   In domain  Never  Held    Changed  Wrong  X    Time s
=========  ========  =========  =========  =====  ======  =======  =====  ===  =======
clk        32        158,752    4,504      384    457     31,742   0      0    2,849
smp_clk    32        158,752    384        108    4,577   1,369    0      0    2,887
tck        32        158,752    73         0      4,888   789      0      0    2,886
=========  ========  =========  =========  =====  ======  =======  =====  ===  =======

No flop outside the pulsed domain was clocked, and no expected or unloaded
bit was X, so the test bypass keeps the SRAM outputs out of every chain.

4.1 Fast corner
---------------

At the fast corner the check fails. A run with two patterns for each clock
(``CAPTURE_CORNERS=fast CAPTURE_PATTERNS=2``) gave the lines below.

.. code-block:: text

   corner  clocks        patterns   compared  in domain  never   held  changed   wrong      X  time s
   fast    clk                  2       9922       4504   1599    457     1947    2225      0     132
   fast    smp_clk              2       9922        384    266   4577      102    1811      0     132
   fast    tck                  2       9922         73      0   4888       48    1838      0     138
   FAIL fast clk: 2225 of 9922 bits wrong, 0 X
   FAIL fast smp_clk: 1811 of 9922 bits wrong, 0 X
   FAIL fast tck: 1838 of 9922 bits wrong, 0 X
   scan_capture: FAIL 3 of 3 runs, 6 patterns (2 clk, 2 smp_clk, 2 tck) at fast, 4961 flops each, 314 s

The shift alone fails at this corner. The shift bench of
``scan_shift_sim.py`` on the fast netlist of the check loses one bit in
chain 7, at position 508, where ``u_core.spawn_width[3]_reg`` takes the new
value of ``u_core.mean[0]_reg`` on the same edge. That scan input has the
worst scan-path hold slack of the shift mode at the fast corner, -0.20 ns
with the derates and the 50 ps uncertainty of the constraints, which is
the open hold item of the sign-off. The other errors, the first of them in
chain 0 on ``u_trk.write_count`` bits, which shift correctly, were not
traced. They may be hold races on ``D`` within ``clk`` in the capture
cycle, or come from the fastest-pin delay of the multi-input gates in the
model.

An earlier model that put each wire's largest delay on its driver lost
bits at the slow corner as well, through the spread of wire delays on the
clock buffers' nets. The exact wires into buffers, inverters and register
pins were adopted for that reason.

5. Failing on bad input
=======================

Two inputs were given to make the check fail.

In the first, three expected bits of the slow run were inverted and the
unloads judged again without simulation:

.. code-block:: sh

   openroad -python -exit -no_init -threads 1 scripts/scan_capture.py --odb build/flow/results/ihp-sg13g2/irb_chip/main/6_final.odb \
     --vars build/flow/objects/ihp-sg13g2/irb_chip/main/vars.tcl --out build/own_checks/6_final/scan_capture \
     --corners slow --judge-only --flip-expected 3

.. code-block:: text

   MISMATCH slow pattern 7 (clk) chain 1 cycle 489 u_core.u_assoc.gen_slot[15].u_slot.centre[9]_reg (clk): expected 0, got 1
   MISMATCH slow pattern 10 (clk) chain 4 cycle 142 u_core.drop_count[4]_reg (clk): expected 1, got 0
   MISMATCH slow pattern 21 (clk) chain 4 cycle 575 u_core.u_vin.u_fifo.storage[100]_reg (smp_clk): expected 1, got 0
   FAIL slow clk: 3 of 158752 bits wrong, 0 X
   scan_capture: FAIL 1 of 3 runs, 96 patterns (32 clk, 32 smp_clk, 32 tck) at slow, 4961 flops each, 35 s

In the second, ``clk`` and ``smp_clk`` were pulsed together in the capture
cycle, which the capture constraints exclude by a false hold path between
the domains. The write pointer of the input FIFO is launched by
``smp_clk`` at 1.91 ns and reaches the first synchronizer stage
(``u_vin.u_fifo.g_pointer_sync[0].u_wr_to_rd.sync_q1_reg``) at 2.28 ns,
before its ``clk`` edge at 2.42 ns in the simulation, so the stage takes
the new pointer bit:

.. code-block:: sh

   openroad -python -exit -no_init -threads 1 scripts/scan_capture.py --odb build/flow/results/ihp-sg13g2/irb_chip/main/6_final.odb \
     --vars build/flow/objects/ihp-sg13g2/irb_chip/main/vars.tcl --out build/own_checks/capture_bad/two_domains \
     --patterns 1 --corners slow --pulse clk+smp_clk --jobs 1

.. code-block:: text

   corner  clocks        patterns   compared  in domain  never   held  changed   wrong      X  time s
   slow    clk+smp_clk          1       4961       4888   2563     73     1135       4      0      95
   MISMATCH slow pattern 0 (clk+smp_clk) chain 5 cycle 586 u_core.u_vin.u_fifo.g_pointer_sync[0].u_wr_to_rd.sync_q1_reg (clk): expected 0, got 1
   MISMATCH slow pattern 0 (clk+smp_clk) chain 5 cycle 587 u_core.u_vin.u_fifo.g_pointer_sync[3].u_wr_to_rd.sync_q1_reg (clk): expected 0, got 1
   MISMATCH slow pattern 0 (clk+smp_clk) chain 5 cycle 588 u_core.u_vin.u_fifo.g_pointer_sync[2].u_wr_to_rd.sync_q1_reg (clk): expected 0, got 1
   MISMATCH slow pattern 0 (clk+smp_clk) chain 5 cycle 590 u_core.u_vin.u_fifo.g_pointer_sync[1].u_wr_to_rd.sync_q1_reg (clk): expected 0, got 1
   FAIL slow clk+smp_clk: 4 of 4961 bits wrong, 0 X
   scan_capture: FAIL 1 of 1 runs, 1 patterns (1 clk+smp_clk) at slow, 4961 flops each, 143 s

Both commands exited with status 1. The flips are the only wrong bits of
the first run, and the four pointer bits the only ones of the second.

The same run with ``clk`` and ``tck`` passed. The path from
``u_core.mbist_mode_tck_reg`` to ``u_testctl.u_mode_sync.sync_q1_reg``
races in the same way (1.45 ns against 2.14 ns), but the MBIST mode bit
did not change in that pattern.

6. Not covered
==============

The following are not covered:

- the fast corner with 32 patterns for each clock, which was not run for
  lack of time, and which fails already in the shift;
- the SRAM macros, whose outputs are X and whose contents are not
  modelled, so no read path is captured;
- SCAN_CTRL (``u_core.scan_quiet_reg``), which is on no chain. It is reset
  to 0 at the start of a run, and the evaluator confirms that it holds in
  shift;
- the outputs other than ``vout_data[7:0]``, which are not strobed;
- the resets in capture, which are held released;
- the setup and hold windows of the cells, since the flops sample exactly at
  the clock edge;
- parasitics of each corner, since the one extraction (``6_final.spef``)
  serves both.

The check can be run on another flow variant with ``FLOW_VARIANT``, and on
another database with ``OWN_ODB``. The work folder holds the netlist, the
SDF of each corner, the timed netlist, the stimulus and the unloads.

7. Final layout
===============

``make own-checks`` on flow variant ``closecr`` (flow of commit 9470253),
whose routed ECO gave delay cells to the shift hold misses between
domains, ran both corners with 32 patterns a clock, six simulations at a
time, in 2,844 s:

.. code-block:: text

   corner  clocks   patterns  compared  in domain  never  held  changed  wrong  X
   slow    clk            32    158752       4504    394   457    32409      0  0
   slow    smp_clk        32    158752        384     72  4577     1487      0  0
   slow    tck            32    158752         73      0  4888      818      0  0
   fast    clk            32    158752       4504    394   457    32409      0  0
   fast    smp_clk        32    158752        384     72  4577     1487      0  0
   fast    tck            32    158752         73      0  4888      818      0  0
   scan_capture: PASS 96 patterns (32 clk, 32 smp_clk, 32 tck) at slow, fast, 4961 flops each, 2844 s

The fast-corner miss of section 4 does not recur there. The points of
section 6 other than the first still hold.
