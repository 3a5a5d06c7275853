.. ===========================================================================
.. mbist_gate.rst  MBIST on the final netlist with slow-corner delays
.. ===========================================================================

==============================================
MBIST on the final netlist with slow delays
==============================================

The concurrent March C- of all ten macros was simulated on the final
netlist of flow variant ``main`` (``6_final.v``) with the delays of the
final layout at the slow corner and ``clk`` at 8.51 ns (117.5 MHz). The
runs use the chip bench's ``test=mbist`` and ``test=mbist_fault`` in Icarus
Verilog 13 and were made on the working tree of commit 9bb3aab with:

.. code-block:: sh

   make -f Makefile -f tb/mbist_gate.mk own-mbist_gate FLOW_VARIANT=main

The target writes everything to ``build/own_checks/6_final/mbist_gate`` and
ended with:

.. code-block:: text

   mbist_gate: PASS 6 of 6 MBIST runs on the final netlist with slow SDF at 8.51 ns (346 s)

1. Delays
=========

OpenSTA wrote the SDF from ``6_final.odb`` and ``6_final.spef`` with the
slow Liberty of the kit: ``sg13g2_stdcell_slow_1p08V_125C``,
``sg13g2_io_slow_1p08V_3p0V_125C`` and the five SRAM macros'
``*_slow_1p08V_125C``. The clocks, port drivers and loads are those of the
mbist mode, without its case analysis, because the simulation toggles the
MBIST mode bit, and without derates. The same session gave the worst setup
slacks below.

===============================  ==========  ========================================
Paths                            Slack ns    Endpoint
===============================  ==========  ========================================
within ``clk``                   -3.645      ``u_core.desc_peak[0]_reg/D``
through the macros' read data    +0.978      ``u_core.u_hist.memory_dout[65]_reg/D``
===============================  ==========  ========================================

The failing ``clk`` paths are functional ones, which stay idle while MBIST
holds the functional units in reset. The read-data paths of the macros are
the ones that the March times.

The SDF is not read by ``$sdf_annotate``. Icarus 13 finds each SDF instance
and each INTERCONNECT port by a linear search of its scope, and the netlist
is flat with 48,282 instances. The cell arcs alone had been read half way
after 6 minutes, and a full file with its 113,891 wires had not finished
after 30 minutes, in each run. Icarus also splits an escaped name at its
dots (``u_core\.u_hist...`` is looked for as module ``u_core``) and reads no
COND entry. The script therefore applies the same SDF values when the
design is built: each specify path of a copy of the kit's cell and pad
models takes its delay from a parameter, every instance gets its arcs as
parameter values, and every wire delay becomes a delayed copy of the net at
its load pin. The applied delays are listed below.

=============================================  ==========  ===================================
Item                                           Count       Treatment
=============================================  ==========  ===================================
cell and pad arcs                              96,498      applied, rise and fall
wires to cell pins                             111,382     applied, rise and fall
values of arcs with several conditions         769         largest condition taken, these
                                                           lie 0.1 to 1.27 ns below it
macro read (clock wire, DOUT arc, DOUT wire)   11 ports    on the DOUT of the macro shell,
                                                           5.04 to 6.46 ns
wires into macro inputs                        1,680       left out, at most 0.171 ns
wires between chip ports and pads              81          left out, at most 0.283 ns
wires to antenna diodes and bond pads          374         left out, not in the netlist
=============================================  ==========  ===================================

The ``tdo`` delay seen by the monitor, 6.26 to 6.97 ns after the falling
edge of ``tck``, confirms that the pad and clock tree delays were applied.

2. Results
==========

Every run passed. Each fault run planted one stuck-at cell in one macro of
a type, and the MBIST register, read on ``tdo`` through the TAP, reported
PASS 0 and exactly the FAIL bit of that macro in the interface
specification, section 5.2. The runs are listed below.

================  =======================  ==================  =====================  =====  ==========  ======
Run               Macro                    Type                Fault                  Bit    Read        Time s
================  =======================  ==================  =====================  =====  ==========  ======
pass              all ten                  all                 none                   none   PASS 1      230
fault_512x32      ``u_hist.u_mem3``        1P 512x32           word 300 bit 17 at 0   7      FAIL 0x008  140
fault_256x48      ``u_trk.u_desc_mem``     1P 256x48           word 129 bit 40 at 1   10     FAIL 0x040  140
fault_64x64       ``u_trk.u_rec_mem``      1P 64x64            word 63 bit 63 at 0    11     FAIL 0x080  145
fault_256x16      ``u_trk.u_pri_mem``      1P 256x16           word 0 bit 0 at 1      12     FAIL 0x100  130
fault_2p_256x16   ``u_pred.u_bitmap_mem``  2P 256x16           word 77 bit 9 at 0,    13     FAIL 0x200  125
                                                               port B reads only
================  =======================  ==================  =====================  =====  ==========  ======

The result is taken from the last capture with DONE set. In the pass run
that is the capture after leaving MBIST mode. In a fault run it is the
first capture with DONE set, which the interface specification, section
5.2, allows to carry the previous result, zero here, so a stale capture
could only fail the run. The pass run made two March runs, each with DONE
seen 177.0 us after START, and 54 checks. Each fault run made 25 checks. The runs took
346 s in all on four threads, 76 s of which went to the SDF, the netlist
and the build.

3. Check on bad inputs
======================

The check was run three times on inputs that must fail, each with its own
``MBIST_GATE_OUT``. An expected FAIL bit of 8 for ``u_hist.u_mem3``
(``--expect fault_512x32=8``) gave:

.. code-block:: text

   FAIL     fault_512x32      u_hist.u_mem3         PASS 0 FAIL 0x008 (7)     6.26-6.97      125
            PASS 0 and FAIL 0x008, expected PASS 0 and FAIL bit 8 alone (0x010)
   mbist_gate: FAIL 0 of 1 MBIST runs on the final netlist with slow SDF at 8.51 ns (191 s)

A fault in ``u_trk.u_rec_mem`` during the pass run
(``--plant pass=u_trk.u_rec_mem``) gave:

.. code-block:: text

   FAIL     pass              none                  PASS 0 FAIL 0x080 (11)    6.26-6.97      205
            bench verdict BENCH FAIL: 3 errors in test=mbist
            3 error lines, first: ERROR at 187131.50 ns: MBIST on fault-free memories: expected PASS 1 and FAIL 0, seen 0x0807 on tdo
   mbist_gate: FAIL 0 of 1 MBIST runs on the final netlist with slow SDF at 8.51 ns (264 s)

The pass run with ``clk`` at 6.0 ns (``--period-ns 6.0``), shorter than the
read path, found nine of the ten macros failing (FAIL 0x3bf), which shows
that the runs are sensitive to the delays. Its ``vout_clk`` errors come
from the allowance of 6.0 ns, which is shorter than that path.

A session started while ``scripts/write_slow_sdf.tcl`` was being edited
stopped with an STA error and ended in ``mbist_gate: FAIL openroad did not
write the SDF (status 1)``.

4. Changes to the bench
=======================

Icarus could not build ``tb/irb_chip_tb.sv``. The read-write register table
is now three arrays instead of an array of unpacked structs, the case list
of ``+case`` is one module-level queue filled by a task, and the remark of
``spi_expect`` is built before its message. The bench also takes
``+pad_ns``, which moves its two zero-delay sampling points of outputs
(``vout_clk`` against ``smp_clk`` and the settling of ``spi_miso``) later by
that time. The gate runs give it one ``clk`` period. ``make bench`` passed
all twelve Verilator runs with these changes.

5. Not covered
==============

- Timing checks are not evaluated. Icarus runs no ``$setuphold``, so a late
  or early input shows only as a wrong captured value, never as X.
- Only the slow corner was run, so hold at the fast corner is untested.
- The macros' input wires and their setup and hold checks are left out.
  The bench model samples its inputs at the clock edge.
- An arc with several conditions uses its largest delay.
- The ``+pad_ns`` allowance of one ``clk`` period loosens the bench's
  ``vout_clk`` and ``spi_miso`` timing checks in these runs. Output timing is
  left to STA.
- Only the MBIST tests were run. The other bench tests have no run with
  delays, and the functional paths that miss setup by up to 3.645 ns are
  not exercised.
- Every run starts from one state: flip-flops at X and macro contents
  from the bench models' fixed seed.
