.. ===========================================================================
.. own_checks.rst  Reset and latency checks on netlists
.. ===========================================================================

====================================
Reset and latency checks on netlists
====================================

Two checks of the project simulate a netlist of ``irb_chip`` in Icarus
Verilog 13 with the kit's cell and pad models and plain SRAM models, whose
words and read data are X until written and read. The netlist is written by
``write_verilog`` from the newest of ``6_final.odb``, ``4_cts.odb`` and
``3_place.odb``, or from the database given with ``--odb``, or it is given
with ``--netlist``. Every register starts at X.

``make x-check`` holds ``rst_n`` low for 80 ns and ``trst_n`` for 50 ns,
the minimum lengths of the interface specification, section 6, with
``test_mode`` and ``scan_en`` low, SPI deselected and ``tms`` high. It runs
``clk`` at 8.51 ns, ``smp_clk`` at 20 ns and ``tck`` at 50 ns for 600
``clk`` cycles and samples every output once a cycle from cycle 200 on, which
covers the end of the fill and the start of the output stream.

``make latency`` waits out the fill and 60 more ``clk`` cycles, then sends a
word with ``vin_sos`` and 47 valid words. It counts ``clk`` cycles from each
read of the input FIFO (``u_core.u_vin.u_fifo.rd_accept``) to its write into
the output FIFO (``u_core.u_blank.out_write``) and needs exactly five, the
figure of the functional specification, section 2.2. Both nets keep their
RTL names through synthesis, placement and the clock tree.

1. Results
==========

Both checks passed on the clocked database and on the synthesized netlist,
and the latency check passed on the RTL. No routed database existed when
they were run. The results are listed below.

===========  ================  ======  =====================================  ========
Check        Netlist           Result  Figure                                 Time s
===========  ================  ======  =====================================  ========
x-check      ``4_cts.odb``     PASS    6 outputs known at 400 of 400 samples  11
x-check      ``1_2_yosys.v``   PASS    6 outputs known at 400 of 400 samples  12
latency      ``4_cts.odb``     PASS    5 cycles, 105 reads                    11
latency      ``1_2_yosys.v``   PASS    5 cycles, 105 reads                    9
latency      RTL (``--rtl``)   PASS    5 cycles, 105 reads                    1
===========  ================  ======  =====================================  ========

The lines of ``make x-check`` and ``make latency`` on ``4_cts.odb`` follow.

.. code-block:: text

   PASS control  vout_clk    known at all 400 samples, last value 0
   PASS control  vout_sos    known at all 400 samples, last value 0
   PASS control  vout_valid  known at all 400 samples, last value 0
   PASS control  spi_miso    known at all 400 samples, last value 0
   PASS control  tdo         known at all 400 samples, last value 0
   PASS data     vout_data   known at all 400 samples, last value 0000000000000000
   reset_x_check: PASS 5 control outputs and vout_data sampled on every clk cycle from 200 to 600 after reset (11 s)

   reads    108 (cycles 276 to 527), 84 after the stream began
   writes   105
   latency  5 to 5 clk cycles
   FIGURE latency_cycles 5
   latency_check: PASS 105 reads written after 5 clk cycles (11 s)

The fill ended at ``clk`` cycle 268, and the three reads without a write
came within the last five cycles of the run.

2. Reset check on a register without reset
==========================================

The reset pin of the output side's streaming flag was tied high in a copy of
the clocked netlist. Yosys named that register after ``fifo_rd_en``, which
equals the flag.

.. code-block:: sh

   perl -0pe 's/(\\u_core\.u_vout\.fifo_rd_en_reg .*?\.RESET_B\()[^)]*/${1}1\x27b1/s' \
     build/x_check/4_cts.v > build/own_checks_bad/streaming_no_reset.v
   python3 scripts/reset_x_check.py --netlist build/own_checks_bad/streaming_no_reset.v \
     --out build/own_checks_bad/x_check

The command exited with status 1.

.. code-block:: text

   PASS control  vout_clk    known at all 400 samples, last value 0
   FAIL control  vout_sos    unknown at 309 of 400 samples, first at 2476.4 ns, last value x
   FAIL control  vout_valid  unknown at 309 of 400 samples, first at 2476.4 ns, last value x
   PASS control  spi_miso    known at all 400 samples, last value 0
   PASS control  tdo         known at all 400 samples, last value 0
   FAIL data     vout_data   unknown at 309 of 400 samples, first at 2476.4 ns, last value xxxxxxxxxxxxxxxx
   reset_x_check: FAIL 3 outputs unknown, 5 control outputs and vout_data sampled on every clk cycle from 200 to 600 after reset (13 s)

The outputs stayed low while the output FIFO was empty, because both values
of the unknown flag then load zeros. They turned X at 2476 ns, once words
arrived after the fill. The same cut on ``u_core.func_vout_valid_reg``, the
register behind ``vout_valid``, passed. That register loads zero on every
``smp_clk`` edge while the output side waits, so it does not stay X.

3. Latency check on a short pipeline
====================================

In a copy of the clocked netlist the write register took
``u_core.stage2_strobe`` in place of ``u_core.stage3_strobe``, which removes
one stage from the write enable.

.. code-block:: sh

   perl -0pe 's/(\\u_core\.u_blank\.out_write_reg .*?\.D\(\\u_core\.)stage3_strobe/${1}stage2_strobe/s' \
     build/latency/4_cts.v > build/own_checks_bad/write_from_stage2.v
   python3 scripts/latency_check.py --netlist build/own_checks_bad/write_from_stage2.v \
     --out build/own_checks_bad/latency

The command exited with status 1. Its first lines of detail were cut below.

.. code-block:: text

   latency  4 to 4 clk cycles
   FIGURE latency_cycles 4
   MISMATCH read at cycle 276 written 4 cycles later
   MISMATCH read at cycle 278 written 4 cycles later
   ...
   latency_check: FAIL 105 of 105 reads not written after 5 clk cycles

The intact netlist run with ``--expect 4`` failed in the same way, with 105
of 105 reads written after 5 cycles. A copy in which the net
``u_core.u_blank.out_write`` was renamed stopped before simulation:

.. code-block:: text

   latency_check: FAIL net u_core.u_blank.out_write not found in build/own_checks_bad/write_renamed.v

4. Summary
==========

Every planted fault was reported, and the intact netlists passed. The
results are compared below.

=========================================  ======  ======
Check                                      Intact  Broken
=========================================  ======  ======
Outputs known after reset (x-check)        PASS    FAIL
Five cycles from read to write (latency)   PASS    FAIL
Enable nets found by name (latency)        PASS    FAIL
=========================================  ======  ======

The copies under ``build/own_checks_bad/`` are not kept.

Icarus 12 (``/usr/bin/iverilog``) leaves the delayed nets of the cells'
timing checks undriven, so every register stays X. A run with it failed on
every output except ``vout_clk``, and the check now stops on that compiler's
warning instead.

5. Checks on the final database
===============================

``make own-checks`` runs the project's own checks on ``6_final.odb``, or on
the stage that ``OWN_STAGE`` names, and is meant to follow the final stage
in sign-off. Every check runs even after another has failed, and leaves its
log and a line in ``summary.txt`` under ``build/own_checks/<stage>/``. A
check passes only when it exits with status 0 and prints its own PASS line,
so a missing database, a crash or a cut-off log fails. The target exits
with status 2 when any check fails. The checks are listed below.

===============  =========================  ==============================================
Check            Script                     Judges
===============  =========================  ==============================================
``scan_shift``   ``scan_shift_sim.py``      Shift through the eight chains, 256 bits past
                                            the longest
``reset_x``      ``reset_x_check.py``       Outputs known after reset (section 2)
``latency``      ``latency_check.py``       Five ``clk`` cycles from read to write
                                            (section 3)
``tm2_spacing``  ``check_tm2_spacing.py``   Rule TM2.bR on every TopMetal2 shape
``floorplan``    ``check_floorplan.py``     Utilization, keep-out, pads, macros, layers
                                            and chains
===============  =========================  ==============================================

The three simulations each write their netlist from the database. Row fill,
pad fillers, corners and bond pads carry no signal and are left out of it.

Utilization is the area of the row cells and macros over the core less the
keep-out square, and must lie within 1% of 53% from the clock tree on. Row
fill and decaps (LEF class CORE SPACER) are not counted. Antenna diodes are
counted, and so would taps be, but the kit needs none and the flow places
none.

Rule TM2.bR of the SG13G2 layout rules, section 5.25, needs 5 um of space
beside a TopMetal2 line wider than 5 um where the two run side by side for
more than 50 um. ``check_tm2_spacing.py`` reads the special and regular
wires of every net, the TopMetal2 of their vias, and the pins and
obstructions of every placed cell. The shapes are merged, the parts wider
than 5 um are found by shrinking and growing by 2.5 um, and each pair of
edges closer than 5 um that faces such a part over more than 50 um is a
marker. The check is run with shielding off, because otherwise two wide
lines side by side hide each other and pass. The bond pads are cells of
the flow's platform and are counted with the wires. The pad cells, corners
and pad fillers are kit cells, and their abstracts' TopMetal2 is kept as a
neighbour, not excluded.

5.1 Results on the global route
-------------------------------

The final database did not exist yet, so the target ran on
``5_1_grt.odb`` with ``make own-checks OWN_STAGE=5_1_grt``, in 1 min 25 s
on one thread. The results are listed below.

===============  ======  =================================================  ========
Check            Result  Figure                                             Time s
===============  ======  =================================================  ========
``scan_shift``   PASS    Chains of 620 flops (one of 621), 877 cycles       49
``reset_x``      PASS    6 outputs known at 400 of 400 samples              13
``latency``      PASS    5 cycles, 105 reads                                13
``tm2_spacing``  PASS    No marker among 3559 shapes                        7
``floorplan``    FAIL    Utilization 53.33%, synchronizer ends chain 0      3
===============  ======  =================================================  ========

The floorplan check failed on the scan chains alone. This database was
stitched before the stitcher kept synchronizer first stages off the ends of
a domain's run, and the rule added with that change flags it:

.. code-block:: text

   PASS utilization 53.33% (cells 788306 um2, macros 685306 um2, core 1685.76 x 1685.88 um less keep-out 280.96 um), final target 53.0 +- 1%
   FAIL no chain or domain run ends on a synchronizer's first stage (0: u_core.u_rst.u_smp_sync.sync_q1_reg ahead of scan_lockup_0_0)
   check_floorplan: FAIL (1 of the checks above)

The TopMetal2 shapes were 208 wire pieces, 1533 via pieces, 144 bond pad
pins and obstructions and 1674 pieces of kit cells. A copy of the database
with row fill placed (106824 cells of ``sg13g2_fill_1`` to ``_8``) gave the
same utilization, with 1137692 um2 of fill not counted, and the three
simulations passed on it with the fill left out of their netlists.

Before routing had finished, ``make own-checks`` on the missing
``6_final.odb`` failed every check:

.. code-block:: text

   FAIL  scan_shift      0 s  no verdict, status 2: make[1]: *** No rule to make target 'build/flow/results/ihp-sg13g2/irb_chip/base/6_final.odb', needed by 'own-scan_shift'.  Stop.
   ...
   own-checks: FAIL 5 of 5 checks on 6_final

5.2 TopMetal2 check on moved straps
-----------------------------------

In a copy of ``5_1_grt.odb`` the horizontal VSS strap at y = 1295.08 um
was moved to y = 1432.28 um, 4 um below the VDD strap at 1446.28 um, for
the whole 1691.8 um of both. The vias of its old place were left as they
were.

.. code-block:: sh

   openroad -exit -no_init build/own_checks/bad/move_strap.tcl
   make own-checks OWN_STAGE=bad_strap OWN_ODB=build/own_checks/bad/5_1_grt_strap_moved.odb

The script moves the strap with these commands:

.. code-block:: tcl

   foreach swire [[$block findNet VSS] getSWires] {
     foreach box [$swire getWires] {
       if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] == 1295080 } {
         odb::dbSBox_create $swire $layer [$box xMin] 1432280 [$box xMax] 1442280 STRIPE
         odb::dbSBox_destroy $box
       }
     }
   }

The target exited with status 2. The TopMetal2 check failed with one
marker, the simulations passed and the floorplan check failed on the
chains as in section 5.1:

.. code-block:: text

   FAIL  tm2_spacing     9 s  check_tm2_spacing: FAIL 1 marker, 3559 TopMetal2 shapes, 5 um beside lines wider than 5 um over runs above 50 um
         MARKER 4.00 um over 1691.8 um between (359.88, 1442.28)-(2051.64, 1442.28) and (2051.64, 1446.28)-(359.88, 1446.28): VSS (wire) | VDD (wire)
   own-checks: FAIL 2 of 5 checks on bad_strap

With shielding left on, the same copy gave no marker, since each strap
shielded the other. In a small test, two 10 um lines 4.99 um apart over
60 um gave a marker, and lines 5 um apart, or 4 um apart over 50 um, gave
none. The copies under ``build/own_checks/bad/`` are not kept.

6. Not checked
==============

The final database was not checked, since it did not exist yet. The
simulations have no cell delays apart from 100 ps on each register's Q, so
they show reset and sequence, not timing. The reset check drives the video
inputs idle, and judges no sample before ``clk`` cycle 200. The SRAM models
leave out the BIST ports, since neither check runs MBIST.

The TopMetal2 check judges the database, not the GDS, so the seal ring and
the fill that are added to the GDS alone are not in it. Kit cells enter by
their LEF abstracts. No signal is routed on TopMetal2, so the reading of
regular wires found nothing to judge. The constraints set no clock slew
limit (no ``set_max_transition -clock_path``), so no own check of clock
slew exists.
