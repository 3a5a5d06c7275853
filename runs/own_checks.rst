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
``3_place.odb``, or given with ``--netlist``. Every register starts at X.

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

5. Not checked
==============

The routed database was not simulated, since it did not exist yet. The
simulations have no cell delays apart from 100 ps on each register's Q, so
they show reset and sequence, not timing. The reset check drives the video
inputs idle, and judges no sample before ``clk`` cycle 200. The SRAM models
leave out the BIST ports, since neither check runs MBIST.
